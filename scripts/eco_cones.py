#!/usr/bin/env python3
"""Functional ECO patch of a routed database, cut at the ports of one kept module.

The frozen and the patched RTL are synthesized with the module kept. Database nets that
carry an output of the frozen module (found by simulating all netlists from the same random
register values) hand their loads to the patched module's output, and the registers of the
module take their next state from it. The patched logic is copied in, cut wherever the
database already has a net of the same value. Every state point of the patched database is
then checked against the flat synthesis of the patched RTL on other random values, and a
point that differs takes its cone from that netlist. The result is a Tcl script of odb edits.

With --copy-cones the patch is wider: every state point whose value moves between the
database and the flat synthesis of the patched RTL takes its whole fan-in cone from that
synthesis, reading only registers and inputs, and nothing standing is reused in between.
The logic that those cones replace is then left without loads, for the layout's sweep.
In both modes every state point that reads the module's registers is proved equal to the
flat synthesis before the script is written.
"""

import argparse
import collections
import glob
import json
import multiprocessing
import os
import random
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

# liberty: pin directions and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in open(path):
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {"pins": {}, "state": False})
            match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
            if match and cell is not None:
                pin = match.group(2)
                pin_depth = depth
            match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
            if match and cell is not None and pin is not None:
                cells[cell]["pins"][pin] = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if match and cell is not None and pin is not None:
                cells[cell].setdefault("functions", {})[pin] = match.group(1)
            if cell is not None and re.match(r'(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell|memory)\b', stripped):
                cells[cell]["state"] = True
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
    return cells


# structural netlist, flattened, with the ports of kept modules recorded

def parse_modules(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        order = []
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                for port in (Netlist.unescape(item) for item in declaration.group(5).split(",")):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        step = -1 if high >= low else 1
                        bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
                    else:
                        bits = [port]
                    ports[port] = (declaration.group(1), bits)
                    order.append(port)
                continue
            if re.match(r"wire\b", statement):
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                sys.exit(f"eco_cones: unparsed statement in {path}: {statement[:120]}")
            connections = []
            for pin, value in re.findall(r"\.(\\\S+|\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", instance.group(3), re.S):
                connections.append((Netlist.unescape(pin), value.strip()))
            instances.append((instance.group(1), Netlist.unescape(instance.group(2)), connections))
        modules[name] = (ports, order, instances)
    return modules


class Netlist:
    def __init__(self, path, liberty, top="trunkfish_rtr"):
        self.liberty = liberty
        self.instances = {}
        self.kept = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.modules = parse_modules(path)
        if top not in self.modules:
            sys.exit(f"eco_cones: no module {top} in {path}")
        ports, order, instances = self.modules[top]
        for port, (direction, bits) in ports.items():
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.flatten(top, "", {}, path)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    if net in self.drivers:
                        sys.exit(f"eco_cones: net {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def bits(self, module, pin, value, outer):
        """Bits of one connection, pin bit to outer net, for a liberty cell or a module."""
        if value.startswith("{"):
            parts = [part.strip() for part in value[1:-1].split(",")]
        else:
            parts = [value] if value else []
        parts = [outer.get(self.unescape(part), outer_name(outer, part)) for part in parts]
        if module is not None:
            direction, pin_bits = self.modules[module][0][pin]
            if len(parts) == 1 and len(pin_bits) > 1:
                parts = [f"{parts[0]}[{bit.rsplit('[', 1)[1]}" for bit in pin_bits]
            return dict(zip(pin_bits, parts)), direction
        if len(parts) == 1 and not value.startswith("{"):
            return {pin: parts[0]}, None
        width = len(parts)
        return {f"{pin}[{width - 1 - position}]": part for position, part in enumerate(parts)}, None

    def flatten(self, module, prefix, outer, path):
        ports, order, instances = self.modules[module]
        for cell, name, connections in instances:
            full = prefix + name
            if cell in self.modules:
                inner = {}
                directions = {}
                for pin, value in connections:
                    mapping, direction = self.bits(cell, pin, value, outer)
                    inner.update(mapping)
                    for bit in mapping:
                        directions[bit] = direction
                self.kept[full] = {bit: (directions[bit], net) for bit, net in inner.items()}
                self.flatten(cell, full + ".", {**{bit: net for bit, net in inner.items()}, "__prefix__": full + "/"}, path)
                continue
            if cell not in self.liberty and not connections:
                continue
            pins = {}
            for pin, value in connections:
                mapping, direction = self.bits(None, pin, value, outer)
                pins.update({key: net for key, net in mapping.items() if net})
            self.instances[full] = (cell, pins)

    @staticmethod
    def unescape(name):
        name = name.strip()
        if name.startswith("\\"):
            return name[1:]
        return name

    def direction(self, cell, pin):
        info = self.liberty.get(cell)
        if info is None:
            sys.exit(f"eco_cones: no liberty view of cell {cell}")
        base = pin.split("[")[0]
        if base not in info["pins"]:
            sys.exit(f"eco_cones: cell {cell} has no pin {pin}")
        return info["pins"][base]

    def is_state(self, name):
        return self.liberty[self.instances[name][0]]["state"]

    def state_points(self):
        """Input pins of state-holding cells and output ports: (kind, owner, pin, net)."""
        points = []
        for name, (cell, pins) in self.instances.items():
            if not self.is_state(name):
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) == "input":
                    points.append((name, pin, net))
        for port in self.outputs:
            points.append(("port", port, port))
        return points

    def cone(self, net, memo):
        """Combinational cells behind a net and the leaves (state outputs, inputs) that it reads."""
        if net in memo:
            return memo[net]
        cells = set()
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                leaves.add(("input", current))
                continue
            name, pin = driver
            if self.is_state(name):
                leaves.add(("state", name, pin))
                continue
            cells.add(name)
            cell, pins = self.instances[name]
            for other_pin, other_net in pins.items():
                if self.direction(cell, other_pin) == "input":
                    stack.append(other_net)
        memo[net] = (cells, leaves)
        return memo[net]


def outer_name(outer, net):
    """A net of a flattened module: its own name under the instance's prefix."""
    net = Netlist.unescape(net)
    prefix = outer.get("__prefix__", "")
    return prefix + net if prefix else net


def rtl_name(name):
    """An instance's name from the RTL: without the copies of the clock tree, and without the
    register kind that synthesis appends, which follows the register's logic."""
    return re.sub(r"\$.*$", "", re.sub(r"_copy\d+$", "", name))


def compile_function(text, inputs):
    """A liberty function as a Python expression on integers of patterns."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - set(inputs)
    if unknown:
        sys.exit(f"eco_cones: function '{text}' names {sorted(unknown)}")
    return compile(expression, "<liberty>", "eval")


def simulate(netlist, leaf_value, mask):
    """Values of every net over the patterns, from the values of the state outputs and inputs."""
    values = {}
    cell_inputs = {}
    waiting = {}
    ready = []
    users = collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        if netlist.is_state(name):
            for pin, net in pins.items():
                if netlist.direction(cell, pin) == "output":
                    values[net] = leaf_value(("state", rtl_name(name), pin))
            continue
        inputs = [net for pin, net in pins.items() if netlist.direction(cell, pin) != "output"]
        cell_inputs[name] = inputs
        waiting[name] = len(set(inputs))
        for net in set(inputs):
            users[net].append(name)
    for net in list(netlist.loads) + list(netlist.drivers):
        if net not in netlist.drivers and net not in values:
            values[net] = leaf_value(("input", net))
    for name, count in waiting.items():
        pending = sum(1 for net in set(cell_inputs[name]) if net not in values)
        waiting[name] = pending
        if pending == 0:
            ready.append(name)
    functions = {}
    while ready:
        name = ready.pop()
        cell, pins = netlist.instances[name]
        info = netlist.liberty[cell]
        arguments = {pin: values[net] for pin, net in pins.items() if netlist.direction(cell, pin) != "output"}
        for pin, net in pins.items():
            if netlist.direction(cell, pin) != "output":
                continue
            key = (cell, pin)
            if key not in functions:
                text = info.get("functions", {}).get(pin)
                if text is None:
                    sys.exit(f"eco_cones: output {pin} of {cell} has no function")
                functions[key] = compile_function(text, [p for p in info["pins"] if info["pins"][p] != "output"])
            values[net] = eval(functions[key], {}, arguments) & mask
            for user in users[net]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        sys.exit(f"eco_cones: {len(stuck)} cells sit on a combinational loop, such as {stuck[:3]}")
    return values


# the SAT solver's command line, which the make include of the equivalence checker
# exports; it reads a DIMACS file and exits 10 or 20
SAT_COMMAND = os.environ.get("ECO_SAT_COMMAND", "").split()


class Prover:
    """Proves two nets equal over their cones by a miter and the SAT solver of the equivalence
    checker. Register outputs and inputs of the same name are the same variable on both sides."""

    def __init__(self, folder, budget):
        if not SAT_COMMAND:
            sys.exit("eco_cones: ECO_SAT_COMMAND is not set, so no proof can run")
        self.folder = folder
        self.budget = budget
        self.tables = {}
        self.calls = 0
        self.undecided = 0
        os.makedirs(folder, exist_ok=True)

    def table(self, netlist, cell, pin):
        key = (cell, pin)
        if key not in self.tables:
            info = netlist.liberty[cell]
            inputs = sorted(p for p in info["pins"] if info["pins"][p] != "output")
            code = compile_function(info["functions"][pin], inputs)
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> k) & 1 for k, name in enumerate(inputs)}
                rows.append(eval(code, {}, values) & 1)
            self.tables[key] = (inputs, rows)
        return self.tables[key]

    def encode(self, netlist, net, variables, clauses, leaf_variables, side):
        stack = [net]
        while stack:
            current = stack.pop()
            if (side, current) in variables:
                continue
            driver = netlist.drivers.get(current)
            if driver is None or netlist.is_state(driver[0]):
                key = ("input", current) if driver is None else ("state", rtl_name(driver[0]), driver[1])
                if key not in leaf_variables:
                    self.count += 1
                    leaf_variables[key] = self.count
                variables[(side, current)] = leaf_variables[key]
                continue
            name, pin = driver
            cell, pins = netlist.instances[name]
            inputs, rows = self.table(netlist, cell, pin)
            missing = [pins[p] for p in inputs if (side, pins[p]) not in variables]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            self.count += 1
            output = self.count
            variables[(side, current)] = output
            literals = [variables[(side, pins[p])] for p in inputs]
            for row, value in enumerate(rows):
                clause = [(-literal if (row >> k) & 1 else literal) for k, literal in enumerate(literals)]
                clause.append(output if value else -output)
                clauses.append(clause)

    def equal(self, first, first_net, second, second_net, inverted=False):
        """True if proved equal (or complementary), False if a difference exists, None if undecided."""
        variables = {}
        clauses = []
        leaf_variables = {}
        self.count = 0
        self.encode(first, first_net, variables, clauses, leaf_variables, 0)
        self.encode(second, second_net, variables, clauses, leaf_variables, 1)
        a = variables[(0, first_net)]
        b = variables[(1, second_net)]
        if inverted:
            clauses += [[a, -b], [-a, b]]
        else:
            clauses += [[a, b], [-a, -b]]
        count = self.count
        path = os.path.join(self.folder, f"miter_{os.getpid()}.cnf")
        with open(path, "w") as handle:
            handle.write(f"p cnf {count} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        self.calls += 1
        try:
            result = subprocess.run(SAT_COMMAND + [path, path + ".lrat"], capture_output=True,
                                    timeout=self.budget)
        except subprocess.TimeoutExpired:
            self.undecided += 1
            return None
        if result.returncode == 20:
            return True
        if result.returncode == 10:
            return False
        self.undecided += 1
        return None


PROOF_CONTEXT = {}


def prove_point(key):
    """One state point of the patched netlist against the flat synthesis, in a worker."""
    context = PROOF_CONTEXT
    nets = context["nets"].get(key, [])
    if not nets:
        return False
    return all(context["prover"].equal(context["patched"], net, context["new"], context["flat"][key])
               for net in nets)


def patterns(key, seed, blocks, width):
    """Random patterns of one leaf, in blocks of mixed bias so that wide conditions occur."""
    generator = random.Random(f"{seed}:{key}")
    value = 0
    for block in range(blocks):
        bias = generator.choice((0.5, 0.5, 0.125, 0.875, 0.03, 0.97))
        bits = 0
        for position in range(width):
            if generator.random() < bias:
                bits |= 1 << position
        value |= bits << (block * width)
    return value


def tcl_name(name):
    return "{" + name + "}"


class Patch:
    """Edits of the database netlist, applied to a copy for checking and written as Tcl."""

    def __init__(self, old, prefix):
        self.old = old
        self.prefix = prefix
        self.nets = []
        self.cells = []
        self.registers = []
        self.moves = []
        self.net_of = {}
        self.clock_peers = {}

    def new_net(self, key, name=None):
        if key not in self.net_of:
            name = re.sub(r"\W", "_", name) if name else f"{self.prefix}n{len(self.nets)}"
            self.nets.append(name)
            self.net_of[key] = name
        return self.net_of[key]

    def apply(self):
        """The patched netlist as a new Netlist-like object sharing the liberty."""
        patched = Netlist.__new__(Netlist)
        patched.liberty = self.old.liberty
        patched.modules = {}
        patched.kept = {}
        patched.inputs = set(self.old.inputs)
        patched.outputs = set(self.old.outputs)
        patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in self.old.instances.items()}
        for master, name, pins in self.cells + self.registers:
            patched.instances[name] = (master, dict(pins))
        for inst, pin, net in self.moves:
            patched.instances[inst][1][pin] = net
        patched.drivers = {}
        patched.loads = collections.defaultdict(list)
        for name, (cell, pins) in patched.instances.items():
            for pin, net in pins.items():
                if patched.direction(cell, pin) == "output":
                    if net in patched.drivers:
                        sys.exit(f"eco_cones: patched net {net} has two drivers")
                    patched.drivers[net] = (name, pin)
                else:
                    patched.loads[net].append((name, pin))
        return patched

    def write_tcl(self, path, scan_enable):
        lines = ["# generated by scripts/eco_cones.py: odb edits of the functional ECO",
                 "set eco_db [ord::get_db]",
                 "set eco_block [ord::get_db_block]",
                 "set eco_new_cells {}",
                 "set eco_new_registers {}",
                 "set eco_clock_peers [dict create]",
                 "proc eco_net {name} {",
                 "  set net [$::eco_block findNet $name]",
                 "  if {$net eq \"NULL\"} { set net [$::eco_block findNet [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] }",
                 "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
                 "  return $net",
                 "}",
                 "proc eco_connect {inst pin net} {",
                 "  set iterm [$inst findITerm $pin]",
                 "  if {$iterm eq \"NULL\"} { error \"eco: [$inst getName] has no pin $pin\" }",
                 "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
                 "  $iterm connect [eco_net $net]",
                 "}",
                 "proc eco_create {master name} {",
                 "  set cell [$::eco_db findMaster $master]",
                 "  if {$cell eq \"NULL\"} { error \"eco: no master $master\" }",
                 "  return [odb::dbInst_create $::eco_block $cell $name]",
                 "}"]
        for net in self.nets:
            lines.append(f"odb::dbNet_create $eco_block {tcl_name(net)}")
        for master, name, pins in self.cells:
            lines.append(f"set inst [eco_create {master} {tcl_name(name)}]")
            lines.append("lappend eco_new_cells $inst")
            for pin, net in sorted(pins.items()):
                lines.append(f"eco_connect $inst {pin} {tcl_name(net)}")
        for master, name, pins in self.registers:
            name = name.replace("[", "\\[").replace("]", "\\]")
            lines.append(f"set inst [eco_create {master} {tcl_name(name)}]")
            lines.append("lappend eco_new_registers $inst")
            for pin, net in sorted(pins.items()):
                lines.append(f"eco_connect $inst {pin} {tcl_name(net)}")
            lines.append(f"[$inst findITerm SE] connect [[$eco_block findBTerm {scan_enable}] getNet]")
            original = name.replace("\\[", "[").replace("\\]", "]")
            peers = " ".join(tcl_name(peer) for peer in self.clock_peers.get(original, []))
            lines.append(f"dict set eco_clock_peers [$inst getName] [list {peers}]")
        for inst, pin, net in self.moves:
            lines.append(f"eco_connect [$eco_block findInst {tcl_name(inst)}] {pin} {tcl_name(net)}")
        open(path, "w").write("\n".join(lines) + "\n")


def state_values(netlist, values):
    """Value at every state point, keyed by the RTL name of its owner and the pin. The scan
    inputs of the flops and the scan outputs, which only the database has, are left out."""
    points = {}
    for owner, pin, net in netlist.state_points():
        if owner != "port" and netlist.instances[owner][0].startswith("SDF") and pin in ("SI", "SE"):
            continue
        if owner == "port" and pin.startswith("scan_out"):
            continue
        key = ("port", pin) if owner == "port" else (rtl_name(owner), pin)
        points.setdefault(key, set()).add(values.get(net))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database-netlist", required=True)
    parser.add_argument("--new-netlist", required=True, help="flat synthesis of the patched RTL")
    parser.add_argument("--old-kept", required=True, help="synthesis of the frozen RTL with the module kept")
    parser.add_argument("--new-kept", required=True, help="synthesis of the patched RTL with the module kept")
    parser.add_argument("--instance", required=True, help="the kept module's instance")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--blocks", type=int, default=32, help="blocks of 64 random patterns")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns that find equal nets")
    parser.add_argument("--check-seeds", type=int, nargs="+", default=[2, 3],
                        help="seeds of the patterns that check the patched netlist")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--work", required=True, help="folder for the proofs' files")
    parser.add_argument("--proof-seconds", type=float, default=120)
    parser.add_argument("--proof-jobs", type=int, default=8)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--share-duplicates", action="store_true",
                        help="with --copy-cones, move the loads of standing nets that equal a patch net onto it")
    parser.add_argument("--copy-cones", action="store_true",
                        help="copy the whole fan-in cone of every state point that moves, reusing only "
                             "registers and inputs, in place of the cut at the module's ports")
    arguments = parser.parse_args()

    libraries = []
    for pattern in arguments.liberty:
        libraries.extend(sorted(glob.glob(pattern)))
    liberty = read_liberty(libraries)
    old = Netlist(arguments.database_netlist, liberty)
    new = Netlist(arguments.new_netlist, liberty)
    old_kept = Netlist(arguments.old_kept, liberty)
    new_kept = Netlist(arguments.new_kept, liberty)
    for netlist, label in ((old_kept, "--old-kept"), (new_kept, "--new-kept")):
        if arguments.instance not in netlist.kept:
            sys.exit(f"eco_cones: {label} does not keep {arguments.instance}")

    width = 64
    mask = (1 << (width * arguments.blocks)) - 1

    def leaves_of(seed):
        cache = {}

        def leaf_value(key):
            if key not in cache:
                cache[key] = patterns(key, seed, arguments.blocks, width)
            return cache[key]
        return leaf_value

    leaf_value = leaves_of(arguments.seed)

    # A value that is almost always 0 or 1 over the patterns says little about the function,
    # and nets are never taken as equal by such a value.
    least = max(16, width * arguments.blocks // 200)

    def telling(value):
        ones = bin(value).count("1")
        return least <= ones <= width * arguments.blocks - least
    old_values = simulate(old, leaf_value, mask)
    new_values = simulate(new, leaf_value, mask)
    old_kept_values = simulate(old_kept, leaf_value, mask)
    new_kept_values = simulate(new_kept, leaf_value, mask)

    # outputs of the module whose value moved, and the database nets that carry the old value
    by_value = collections.defaultdict(list)
    for net, value in old_values.items():
        by_value[value].append(net)
    old_ports = old_kept.kept[arguments.instance]
    new_ports = new_kept.kept[arguments.instance]
    moved_outputs = {}
    unmatched = []
    for bit, (direction, net) in new_ports.items():
        if direction != "output":
            continue
        if bit not in old_ports:
            sys.exit(f"eco_cones: output {bit} of {arguments.instance} is new")
        old_value = old_kept_values[old_ports[bit][1]]
        new_value = new_kept_values[net]
        if old_value == new_value:
            continue
        carriers = []
        if telling(old_value):
            carriers = [(target, False) for target in by_value.get(old_value, [])]
            carriers += [(target, True) for target in by_value.get(~old_value & mask, [])]
        if not carriers:
            unmatched.append(bit)
        moved_outputs[bit] = (net, carriers)

    # only the first net of a chain of carriers is moved; the buffers behind it follow
    carrier_nets = {target for net, carriers in moved_outputs.values() for target, inverted in carriers}
    targets = []
    for bit, (net, carriers) in sorted(moved_outputs.items()):
        for target, inverted in carriers:
            driver = old.drivers.get(target)
            if driver is None:
                continue
            cell, pins = old.instances[driver[0]]
            upstream = [n for p, n in pins.items() if old.direction(cell, p) != "output"]
            if any(n in carrier_nets for n in upstream):
                continue
            targets.append((bit, net, target, inverted))

    # every carrier is proved to carry the old output, or its complement
    prover = Prover(arguments.work, arguments.proof_seconds)
    proved_targets = []
    for bit, net, target, inverted in targets:
        if prover.equal(old, target, old_kept, old_ports[bit][1], inverted):
            proved_targets.append((bit, net, target, inverted))
    print(f"eco_cones: {len(proved_targets)} of {len(targets)} carriers proved")
    targets = proved_targets

    # database nets downstream of the moved carriers change value, so the patch never reads them
    tainted = set()
    stack = [target for bit, net, target, inverted in targets]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for inst, pin in old.loads.get(net, []):
            if old.is_state(inst):
                continue
            cell, pins = old.instances[inst]
            for other_pin, other_net in pins.items():
                if old.direction(cell, other_pin) == "output":
                    stack.append(other_net)

    flat_by_value = {}
    for net, value in new_values.items():
        if net in new.drivers and not new.is_state(new.drivers[net][0]):
            flat_by_value.setdefault(value, net)

    # One attempt builds the patch, reusing database nets by their value but for those
    # excluded, and checks it. Nets that the check shows to differ from the ones they stood
    # for are excluded in the next attempt.
    proofs = {}
    refused = set()
    sources = [None]

    def source_point(net, strict):
        return sources[0](new, new_values, net, strict=strict)

    def attempt(excluded, allow_strict):
        reuse_side = [old]
        reusable = {}
        for net, value in old_values.items():
            if net in tainted or net in excluded or net not in old.drivers:
                continue
            inst = old.drivers[net][0]
            cell = old.instances[inst][0]
            if cell.startswith(("ICG", "TAPCELL")) or net.startswith("clknet"):
                continue
            if old.is_state(inst) and old.drivers[net][1] != "QN" and not cell.startswith("fakeregfile"):
                continue
            reusable.setdefault(value, net)

        patch = Patch(old, arguments.prefix)
        old_by_rtl = collections.defaultdict(list)
        for name in old.instances:
            old_by_rtl[rtl_name(name)].append(name)
        copied = {}

        def source(netlist, values, net, strict=False):
            """Database net that carries a net of a new netlist, copying its driver where none does.
            A strict copy reuses no net by its value, only registers and inputs."""
            key = ("strict" if strict else netlist is new_kept, net)
            if key in patch.net_of:
                return patch.net_of[key]
            driver = netlist.drivers.get(net)
            if driver is None:
                if net in netlist.inputs:
                    patch.net_of[key] = net
                    return net
                sys.exit(f"eco_cones: net {net} has no driver")
            name, pin = driver
            if netlist.is_state(name):
                matches = old_by_rtl.get(rtl_name(name))
                if matches:
                    qn = old.instances[matches[0]][1].get(pin)
                    if qn is None:
                        sys.exit(f"eco_cones: {matches[0]}/{pin} has no net in the database")
                    patch.net_of[key] = qn
                    return qn
                if rtl_name(name) in register_outputs:
                    patch.net_of[key] = register_outputs[rtl_name(name)]
                    return patch.net_of[key]
                register_outputs[rtl_name(name)] = patch.new_net(key, f"{name}_{pin}")
                new_register(netlist, values, name, patch.net_of[key], strict)
                return patch.net_of[key]
            if not strict and values[net] in reusable and telling(values[net]):
                candidate = reusable[values[net]]
                proof_key = (key, candidate, id(reuse_side[0]))
                if proof_key not in proofs:
                    proofs[proof_key] = prover.equal(netlist, net, reuse_side[0], candidate)
                if proofs[proof_key]:
                    patch.net_of[key] = candidate
                    return patch.net_of[key]
                refused.add(candidate)
            cell, pins = netlist.instances[name]
            for other_pin, other_net in pins.items():
                if netlist.direction(cell, other_pin) == "output":
                    patch.new_net((key[0], other_net))
            entry = (cell, f"{arguments.prefix}g{len(patch.cells)}", {})
            patch.cells.append(entry)
            for other_pin, other_net in pins.items():
                if netlist.direction(cell, other_pin) == "output":
                    entry[2][other_pin] = patch.net_of[(key[0], other_net)]
                else:
                    entry[2][other_pin] = source(netlist, values, other_net, strict)
            return patch.net_of[key]

        registers_made = set()
        register_outputs = {}

        def new_register(netlist, values, name, output, strict=False):
            if name in registers_made:
                return
            registers_made.add(name)
            cell, pins = netlist.instances[name]
            match = re.match(r"DFFHQNx([123])_(ASAP7_75t_[RL])$", cell)
            if not match:
                sys.exit(f"eco_cones: new register {name} is a {cell}, which has no scan twin here")
            entry = [f"SDFHx{match.group(1)}_{match.group(2)}", name, {}]
            patch.registers.append(entry)
            entry[2]["QN"] = output
            entry[2]["D"] = source(netlist, values, pins["D"], strict)
            votes = collections.Counter()
            cells, leaves = netlist.cone(pins["D"], {})
            for leaf in leaves:
                if leaf[0] == "state" and netlist.instances[leaf[1]][1].get("CLK") == pins["CLK"] \
                        and old_by_rtl.get(rtl_name(leaf[1])):
                    votes[old_by_rtl[rtl_name(leaf[1])][0]] += 1
            if not votes:
                sys.exit(f"eco_cones: no register of the same clock among the leaves of {name}")
            reference = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            entry[2]["CLK"] = old.instances[reference][1]["CLK"]
            # registers of its module on the same clock, of which the layout takes the nearest
            module = rtl_name(name).split(".")[0] + "."
            peers = sorted(old_by_rtl[rtl_name(other)][0] for other, (other_cell, other_pins) in netlist.instances.items()
                           if other_pins.get("CLK") == pins["CLK"] and rtl_name(other).startswith(module)
                           and netlist.is_state(other) and old_by_rtl.get(rtl_name(other)))
            patch.clock_peers[name] = peers

        if arguments.copy_cones:
            # The fan-in cone of every state point whose function moves is copied whole from
            # the flat synthesis, reading only registers and inputs, and the point's pins move
            # onto it. The old cones are left to the sweep of dead logic in the layout.
            for key in changed_points:
                owner, pin = key
                net = source(new, new_values, flat_points_net[key], strict=True)
                for name in old_by_rtl.get(owner, []):
                    if pin in old.instances[name][1]:
                        patch.moves.append((name, pin, net))
        else:
            # the module's outputs onto the moved carriers' loads
            inverters = {}
            for bit, net, target, inverted in targets:
                # the flat synthesis's own net of the output, where it has one, is built in its
                # context and times better than the kept module's
                value = new_kept_values[net]
                if telling(value) and value in flat_by_value:
                    patched_net = source(new, new_values, flat_by_value[value])
                else:
                    patched_net = source(new_kept, new_kept_values, net)
                if inverted:
                    if patched_net not in inverters:
                        name = f"{arguments.prefix}i{len(inverters)}"
                        output = patch.new_net(("inverter", patched_net), f"{name}_y")
                        patch.cells.append(("INVx1_ASAP7_75t_R", name, {"A": patched_net, "Y": output}))
                        inverters[patched_net] = output
                    patched_net = inverters[patched_net]
                for inst, pin in old.loads.get(target, []):
                    patch.moves.append((inst, pin, patched_net))
                if target in old.outputs:
                    sys.exit(f"eco_cones: carrier {target} is an output port")

            # registers of the module take their next state from the new module
            module_prefix = arguments.instance + "."
            for name, (cell, pins) in new_kept.instances.items():
                if not name.startswith(module_prefix) or not new_kept.is_state(name):
                    continue
                if not old_by_rtl.get(rtl_name(name)):
                    source(new_kept, new_kept_values, pins["QN"])
                    continue
                for pin, net in pins.items():
                    if new_kept.direction(cell, pin) == "output" or pin in ("CLK",):
                        continue
                    for old_name in old_by_rtl[rtl_name(name)]:
                        if old_values.get(old.instances[old_name][1].get(pin)) != new_kept_values[net]:
                            patch.moves.append((old_name, pin, source(new_kept, new_kept_values, net)))

            # the new module's outputs that no database net carries are made all the same, so
            # that the cones copied below can read them
            for bit in unmatched:
                source(new_kept, new_kept_values, moved_outputs[bit][0])

        # check: every state point of the patched database against the flat synthesis of the patched
        # RTL. A point that differs takes its cone from the flat netlist, cut where the patched
        # database has a net of equal value, and the check runs again.
        new_points_net = {}
        for owner, pin, net in new.state_points():
            if owner != "port" and new.instances[owner][0].startswith("SDF") and pin in ("SI", "SE"):
                continue
            new_points_net[("port", pin) if owner == "port" else (rtl_name(owner), pin)] = net
        fallback_points = []
        false_pairs = set()
        for round_index in range(3 if allow_strict else 2):
            patched = patch.apply()
            mismatches = []
            for seed in arguments.check_seeds:
                check_leaf = leaves_of(seed)
                patched_points = state_values(patched, simulate(patched, check_leaf, mask))
                new_points = state_values(new, simulate(new, check_leaf, mask))
                for key, values in new_points.items():
                    if key not in patched_points:
                        mismatches.append((seed, key, "missing"))
                    elif patched_points[key] != values:
                        mismatches.append((seed, key, "differs"))
                for key in patched_points:
                    if key not in new_points:
                        mismatches.append((seed, key, "extra"))
            print(f"eco_cones: check {round_index}: {len(mismatches)} state points differ")
            if mismatches:
                for seed in arguments.check_seeds:
                    check_leaf = leaves_of(seed)
                    patched_check = simulate(patched, check_leaf, mask)
                    kept_check = simulate(new_kept, check_leaf, mask)
                    flat_check = simulate(new, check_leaf, mask)
                    for (tag, n), m in patch.net_of.items():
                        reference = kept_check if tag is True else flat_check if tag is False else None
                        if reference is None or n not in reference or m not in patched_check:
                            continue
                        if reference[n] != patched_check[m] and not m.startswith(arguments.prefix):
                            false_pairs.add(m)
            if not mismatches or round_index == (2 if allow_strict else 1):
                break
            patched_values = simulate(patched, leaf_value, mask)
            reuse_side[0] = patched
            reusable.clear()
            for net, value in patched_values.items():
                if net not in patched.drivers or net in excluded:
                    continue
                inst = patched.drivers[net][0]
                cell = patched.instances[inst][0]
                if cell.startswith(("ICG", "TAPCELL")) or net.startswith("clknet"):
                    continue
                if patched.is_state(inst) and patched.drivers[net][1] != "QN" and not cell.startswith("fakeregfile"):
                    continue
                reusable.setdefault(value, net)
            for key in sorted({key for seed, key, kind in mismatches if kind == "differs"}):
                owner, pin = key
                if owner == "port":
                    sys.exit(f"eco_cones: output port {pin} differs after the patch")
                net = source(new, new_values, new_points_net[key], strict=round_index >= 2)
                fallback_points.append(f"{owner}/{pin}")
                for name, (cell, pins) in patched.instances.items():
                    if rtl_name(name) == owner and pin in pins:
                        patch.moves.append((name, pin, net))
        sources[0] = source
        return patch, mismatches, fallback_points, false_pairs

    # state points whose value moves between the database and the flat synthesis of the
    # patched RTL; with --copy-cones each of them takes its whole cone from that synthesis
    flat_points_net = {}
    for owner, pin, net in new.state_points():
        if owner != "port" and new.instances[owner][0].startswith("SDF") and pin in ("SI", "SE"):
            continue
        flat_points_net[("port", pin) if owner == "port" else (rtl_name(owner), pin)] = net
    changed_points = []
    if arguments.copy_cones:
        old_points = state_values(old, old_values)
        new_points = state_values(new, new_values)
        for key in sorted(new_points):
            if key in old_points and old_points[key] != new_points[key]:
                if key[0] == "port":
                    sys.exit(f"eco_cones: output port {key[1]} moves, which --copy-cones does not patch")
                changed_points.append(key)
        print(f"eco_cones: {len(changed_points)} state points move; their cones are copied whole")

    excluded = set()
    for attempt_index in range(8):
        last = attempt_index == 7
        patch, mismatches, fallback_points, false_pairs = attempt(excluded, last)
        print(f"eco_cones: attempt {attempt_index}: {len(mismatches)} state points differ, "
              f"{len(false_pairs)} nets taken as equal by their value are not")
        if not mismatches:
            break
        if not false_pairs - excluded:
            if last:
                break
            patch, mismatches, fallback_points, false_pairs = attempt(excluded, True)
            break
        excluded |= false_pairs

    # With --copy-cones, standing logic that still drives other state can duplicate nets of
    # the copied cones. With --share-duplicates, a standing net that a patch net equals (same
    # polarity, proved) hands its loads to the patch net, so that the standing cone is left
    # to the sweep. A load inside the patch net's own cone keeps its net.
    shared = 0
    if arguments.copy_cones and arguments.share_duplicates:
        patched = patch.apply()
        patched_values = simulate(patched, leaf_value, mask)
        patch_by_value = {}
        for net, value in sorted(patched_values.items()):
            driver = patched.drivers.get(net)
            if driver and driver[0].startswith(arguments.prefix) and telling(value):
                patch_by_value.setdefault(value, net)
        memo = {}
        for net, value in sorted(patched_values.items()):
            driver = patched.drivers.get(net)
            if driver is None or driver[0] not in old.instances or patched.is_state(driver[0]):
                continue
            cell = patched.instances[driver[0]][0]
            if cell.startswith(("ICG", "TAPCELL")) or net.startswith("clknet") or net in old.outputs:
                continue
            if not telling(value) or value not in patch_by_value or not patched.loads.get(net):
                continue
            twin = patch_by_value[value]
            cone_cells, leaves = patched.cone(twin, memo)
            loads = [(inst, pin) for inst, pin in patched.loads[net] if inst not in cone_cells]
            if not loads or not prover.equal(patched, net, patched, twin):
                continue
            for inst, pin in loads:
                patch.moves.append((inst, pin, twin))
            shared += 1
        print(f"eco_cones: {shared} standing nets hand their loads to equal nets of the patch")

    # proof of every state point that reads the allocator's state, against the flat synthesis
    # of the patched RTL; a point that is not proved takes its cone from that netlist with no
    # net reused, and is proved again
    flat_points_net = {}
    for owner, pin, net in new.state_points():
        if owner != "port" and new.instances[owner][0].startswith("SDF") and pin in ("SI", "SE"):
            continue
        flat_points_net[("port", pin) if owner == "port" else (rtl_name(owner), pin)] = net
    # the points to prove: those whose cone reads a register of the module, in the database or in
    # the flat synthesis of the patched RTL
    candidates = set()
    module_prefix = arguments.instance + "."
    for netlist in (old, new):
        memo = {}
        for owner, pin, net in netlist.state_points():
            if owner != "port" and netlist.instances[owner][0].startswith("SDF") and pin in ("SI", "SE"):
                continue
            if owner == "port" and pin.startswith("scan_out"):
                continue
            cells, leaves = netlist.cone(net, memo)
            if any(leaf[0] == "state" and leaf[1].startswith(module_prefix) for leaf in leaves):
                candidates.add(("port", pin) if owner == "port" else (rtl_name(owner), pin))
    # and, where standing loads were handed to patch nets, every point whose cone reads one
    if shared:
        patched = patch.apply()
        memo = {}
        for owner, pin, net in patched.state_points():
            if owner != "port" and patched.instances[owner][0].startswith("SDF") and pin in ("SI", "SE"):
                continue
            if owner == "port" and pin.startswith("scan_out"):
                continue
            cells, leaves = patched.cone(net, memo)
            if any(cell.startswith(arguments.prefix) for cell in cells):
                candidates.add(("port", pin) if owner == "port" else (rtl_name(owner), pin))
    unproved = []
    for round_index in range(3):
        patched = patch.apply()
        patched_points_net = {}
        for owner, pin, net in patched.state_points():
            patched_points_net.setdefault(("port", pin) if owner == "port" else (rtl_name(owner), pin), []).append(net)
        jobs = sorted(candidates)
        PROOF_CONTEXT.update(prover=prover, patched=patched, new=new, nets=patched_points_net,
                             flat=flat_points_net)
        with multiprocessing.get_context("fork").Pool(arguments.proof_jobs) as pool:
            results = pool.map(prove_point, jobs, chunksize=8)
        unproved = [key for key, result in zip(jobs, results) if not result]
        print(f"eco_cones: proof {round_index}: {len(candidates) - len(unproved)} of {len(candidates)} "
              f"state points proved equal to the new netlist")
        if not unproved:
            break
        # A point that is not proved takes its cone from the flat netlist, first reusing nets
        # that proofs accept and then, in the last round, none.
        for key in unproved:
            owner, pin = key
            if owner == "port":
                sys.exit(f"eco_cones: output port {pin} is not proved")
            strict_net = source_point(flat_points_net[key], round_index >= 1)
            for name, (cell, pins) in patched.instances.items():
                if rtl_name(name) == owner and pin in pins:
                    patch.moves.append((name, pin, strict_net))
    if unproved:
        sys.exit(f"eco_cones: {len(unproved)} state points are not proved, such as {unproved[:3]}")
    patch.write_tcl(arguments.tcl, arguments.scan_enable)
    report = {
        "copy_cones": arguments.copy_cones,
        "changed_points": len(changed_points),
        "shared_duplicates": shared,
        "moved_outputs": len(moved_outputs),
        "unmatched_outputs": unmatched,
        "moved_carriers": len(targets),
        "moved_pins": len(patch.moves),
        "cells": len(patch.cells),
        "registers": [entry[1] for entry in patch.registers],
        "mismatches": [f"{seed} {key[0]}/{key[1]} {kind}" for seed, key, kind in mismatches],
        "fallback_points": fallback_points,
        "proofs_in_this_process": prover.calls,
        "undecided_proofs": prover.undecided,
        "reuses_refused_by_proof": len(refused),
        "cells_by_master": collections.Counter(cell for cell, name, pins in patch.cells).most_common(),
    }
    json.dump(report, open(arguments.report, "w"), indent=1)
    print(f"eco_cones: {len(moved_outputs)} outputs of {arguments.instance} move, {len(unmatched)} without a carrier; "
          f"{len(targets)} carriers, {len(patch.moves)} pins moved, {len(patch.cells)} cells and "
          f"{len(patch.registers)} registers added; {len(mismatches)} state points differ from the new netlist")
    if mismatches:
        sys.exit(1)


if __name__ == "__main__":
    main()
