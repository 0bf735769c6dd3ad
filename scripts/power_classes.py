#!/usr/bin/env python3
"""Break the workload power of a routed layout down by class of cell."""

import argparse
import os
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from hold_buffers import CLASS_ORDER, LayoutError, inputs_of, outputs_of, read_lef, read_netlist

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_64x64.lef",
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV)")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_PIN = "CLK"
CLONE = re.compile(r"^(clone_\d+_)+")
UNIT = re.compile(r"(?:^|[._])(u_[a-z0-9]+(?:_[a-z0-9]+)?)")
UNNAMED = "unnamed (repair buffers, top-level logic)"
DECLARATION = re.compile(r"(module|input|output|inout|wire)\b")
INSTANCE = re.compile(r"[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\.\w+\s*\([^()]*\)\s*,?)*\s*\)", re.S)

CLASSES = ["SRAMs", "clock buffers", "clock gates and copies", "registers", "hold cells",
           "logic by unit", "fill and taps"]
CLOCK_NETWORK = ("clock buffers", "clock gates and copies")
PARTS = {
    "clock buffers": ["free-running", "behind a clock gate"],
    "clock gates and copies": ["driving SRAM clocks", "driving registers", "driving no register"],
    "registers": ["clocked free-running", "behind a clock gate", "clock not traced"],
    "logic by unit": ["u_", "port buffers, inputs", "port buffers, outputs", UNNAMED],
}
SHOWN = {
    "clock buffers": ["free-running", "behind a clock gate"],
    "clock gates and copies": ["driving registers"],
    "registers": ["clocked free-running", "behind a clock gate"],
    "logic by unit": [UNNAMED],
}


# input files
def check_statements(path):
    """Count the instance statements, failing on any statement of another form."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(encoding="utf-8", errors="replace"),
                  flags=re.S)
    instances = 0
    modules = 0
    offset = 0
    for statement in text.split(";"):
        start = offset + len(statement) - len(statement.lstrip())
        offset += len(statement) + 1
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if DECLARATION.match(statement):
            modules += statement.startswith("module")
            continue
        if not INSTANCE.fullmatch(statement):
            line = text.count("\n", 0, start) + 1
            raise LayoutError(f"{path}:{line}: cannot read the statement {statement[:60]!r}")
        instances += 1
    if modules != 1:
        raise LayoutError(f"{path}: {modules} modules, a flat netlist has one")
    return instances


def read_instances(path):
    rows = {}
    with open(path, encoding="utf-8") as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise LayoutError(f"{path}: header is {' '.join(header)}, not {' '.join(COLUMNS)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise LayoutError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            name, cell = fields[:2]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise LayoutError(f"{path}:{number}: {name} has a total that is not the sum of its parts")
            if name in rows:
                raise LayoutError(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, (internal, switching, leakage, total))
    if not rows:
        raise LayoutError(f"{path}: no instances")
    return rows


def read_hold_cells(path, netlist):
    classes = {}
    for number, line in enumerate(Path(path).read_text(encoding="utf-8").splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise LayoutError(f"{path}:{number}: {len(fields)} fields, hold_buffers.py --cells writes six")
        name, master, label = fields[0], fields[1], fields[3]
        if name in classes:
            raise LayoutError(f"{path}:{number}: {name} is listed twice")
        if name not in netlist.cells:
            raise LayoutError(f"{path}:{number}: hold cell {name} is not in the netlist")
        if netlist.cells[name][0] != master:
            raise LayoutError(f"{path}:{number}: {name} is {netlist.cells[name][0]} in the netlist, not {master}")
        classes[name] = label
    if not classes:
        raise LayoutError(f"{path}: no hold cells")
    return classes


def read_extras(items, netlist, masters):
    extras = {}
    for item in items:
        name, _, value = item.partition("=")
        if not value:
            raise LayoutError(f"--macro-extra-mw {item}: give NAME=MW")
        if name not in masters or not masters[name]["block"]:
            raise LayoutError(f"--macro-extra-mw {item}: {name} is no macro of the LEF files")
        count = sum(1 for master, _ in netlist.cells.values() if master == name)
        if not count:
            raise LayoutError(f"--macro-extra-mw {item}: no instance of {name} in the netlist")
        extras[name] = (count, float(value))
    return extras


def check_coverage(arguments, netlist, table, hold_classes):
    pattern = re.compile(arguments.hold_cell)
    unlisted = sorted(name for name in netlist.cells if pattern.match(name) and name not in hold_classes)
    if unlisted:
        raise LayoutError(f"{arguments.hold_cells}: {len(unlisted)} hold cells of the netlist are missing, "
                          f"{unlisted[0]} first")
    untabled = sorted(name for name in netlist.cells if name not in table)
    if untabled:
        raise LayoutError(f"{arguments.instances}: {len(untabled)} instances of the netlist are missing, "
                          f"{untabled[0]} first")
    for name, (cell, values) in table.items():
        if name in netlist.cells:
            if netlist.cells[name][0] != cell:
                raise LayoutError(f"{name} is {cell} in the table, {netlist.cells[name][0]} in the netlist")
        elif not FILL.match(cell) or any(values):
            raise LayoutError(f"{arguments.instances}: {name} ({cell}) is not in the netlist")


# clock tree walk
def trace_clocks(netlist, masters, ports):
    """Map each clock net to whether a clock gate lies between it and its port."""
    gated = {}
    queue = deque((port, False) for port in ports)
    while queue:
        net, behind_gate = queue.popleft()
        if net in gated:
            continue
        gated[net] = behind_gate
        for instance, pin in netlist.loads.get(net, []):
            if instance == "<port>":
                continue
            master = netlist.cells[instance][0]
            if PASS_THROUGH.match(master):
                queue.extend((output, behind_gate) for output in outputs_of(netlist, masters, instance))
            elif CLOCK_GATE.match(master) and pin == CLOCK_PIN:
                queue.extend((output, True) for output in outputs_of(netlist, masters, instance))
    return gated


def gate_sinks(netlist, masters, instance):
    """Clock pins behind a clock gate, through buffers and inverters."""
    sinks = set()
    stack = outputs_of(netlist, masters, instance)
    seen = set(stack)
    while stack:
        net = stack.pop()
        for load, pin in netlist.loads.get(net, []):
            if load == "<port>":
                sinks.add(("port", pin))
                continue
            master = netlist.cells[load][0]
            if PASS_THROUGH.match(master):
                following = [output for output in outputs_of(netlist, masters, load) if output not in seen]
                seen.update(following)
                stack.extend(following)
            elif masters[master]["block"]:
                sinks.add(("macro", re.sub(r"\[\d+\]$", "", pin)))
            elif CLOCK_GATE.match(master):
                sinks.add(("gate", pin))
            else:
                sinks.add(("register", pin))
    return sinks


# port buffers
def port_side(netlist, masters, hold_classes, instance):
    """Which port a buffer serves, looking past hold cells on the way."""
    master, pins = netlist.cells[instance]
    for pin, net in pins.items():
        direction = masters[master]["pins"].get(pin)
        if direction == "input":
            source = netlist.driver.get(net, (None,))[0]
            while source in hold_classes:
                inputs = inputs_of(netlist, masters, source)
                source = netlist.driver.get(inputs[0], (None,))[0] if inputs else None
            if source == "<port>":
                return "inputs"
        elif direction == "output":
            nets = [net]
            while nets:
                current = nets.pop()
                for load, _ in netlist.loads.get(current, []):
                    if load == "<port>":
                        return "outputs"
                    if load in hold_classes:
                        nets.extend(outputs_of(netlist, masters, load))
    return None


# unit names
def unit_of(name, units):
    name = CLONE.sub("", name)
    match = units.search(name) if units else None
    if match:
        return match.group(1)
    match = UNIT.search(name)
    return match.group(1) if match else None


def known_units(netlist):
    names = {name.split(".")[0] for name in netlist.cells if "." in name and name.startswith("u_")}
    if not names:
        return None
    choices = "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
    return re.compile(rf"(?:^|[._])({choices})(?=[._\[]|$)")


def is_storage(master, masters):
    return bool(SEQUENTIAL.match(master) or CLOCK_GATE.match(master)) or masters[master]["block"]


def feeding_units(netlist, masters, units):
    """Map each logic cell to the units whose registers, clock gates or SRAMs it feeds."""
    owners = defaultdict(list)
    for name, (master, _) in netlist.cells.items():
        if is_storage(master, masters):
            owners[unit_of(name, units) or "top level"].append(name)
    # the walk stops at storage, so a cell belongs to the registers its cone ends in
    fed = defaultdict(set)
    for unit, cells in owners.items():
        stack = [net for cell in cells for net in inputs_of(netlist, masters, cell)]
        seen = set()
        while stack:
            source = netlist.driver.get(stack.pop(), ("<port>",))[0]
            if source == "<port>" or source in seen or is_storage(netlist.cells[source][0], masters):
                continue
            seen.add(source)
            fed[source].add(unit)
            stack.extend(inputs_of(netlist, masters, source))
    return fed


def fed_part(units):
    if not units:
        return "feeding no register"
    if len(units) > 1:
        return "several units"
    return next(iter(units))


# cell classes
def fill_kind(master):
    return re.sub(r"(x\w+)?_ASAP7.*", "", master)


def classify(netlist, masters, clocks, hold_classes, units, instance):
    master, pins = netlist.cells[instance]
    if FILL.match(master):
        return "fill and taps", fill_kind(master)
    if masters[master]["block"]:
        return "SRAMs", f"{master}, from the table"
    # a buffer is a clock buffer only if all its outputs are clock nets, which is how
    # the power check draws its clock group too
    outputs = outputs_of(netlist, masters, instance)
    if PASS_THROUGH.match(master) and outputs and all(net in clocks for net in outputs):
        return "clock buffers", "behind a clock gate" if clocks[outputs[0]] else "free-running"
    if CLOCK_GATE.match(master) and pins.get(CLOCK_PIN) in clocks:
        sinks = gate_sinks(netlist, masters, instance)
        macro_pins = sorted(pin for kind, pin in sinks if kind == "macro")
        if macro_pins:
            return "clock gates and copies", f"driving SRAM clocks ({', '.join(macro_pins)})"
        if any(kind == "register" for kind, _ in sinks):
            return "clock gates and copies", "driving registers"
        return "clock gates and copies", "driving no register"
    if SEQUENTIAL.match(master):
        clock = pins.get(CLOCK_PIN)
        if clock not in clocks:
            return "registers", "clock not traced to a clock port"
        return "registers", "behind a clock gate" if clocks[clock] else "clocked free-running"
    if instance in hold_classes:
        return "hold cells", hold_classes[instance]
    if PASS_THROUGH.match(master):
        side = port_side(netlist, masters, hold_classes, instance)
        if side:
            return "logic by unit", f"port buffers, {side}"
    return "logic by unit", unit_of(instance, units) or UNNAMED


def part_order(group, part):
    if group == "hold cells":
        return (CLASS_ORDER.index(part) if part in CLASS_ORDER else len(CLASS_ORDER), part)
    prefixes = PARTS.get(group, [])
    for index, prefix in enumerate(prefixes):
        if part.startswith(prefix):
            return (index, part)
    return (len(prefixes), part)


# table rows
def add(into, values):
    for index, value in enumerate(values):
        into[index] += value


def table_rows(sums, counts, extras):
    rows = []
    grand = [0.0] * 4
    for group in CLASSES:
        parts = {part for part_group, part in sums if part_group == group} | set(SHOWN.get(group, []))
        subtotal = [0.0] * 4
        cells = 0
        first = len(rows)
        for part in sorted(parts, key=lambda part: part_order(group, part)):
            values = sums.get((group, part), [0.0] * 4)
            rows.append((group, part, f"{counts[group, part]:,}", *values))
            add(subtotal, values)
            cells += counts[group, part]
        if group == "SRAMs":
            for master, (count, each) in extras.items():
                rows.append((group, f"{master}, fixed {each:g} mW each", f"({count})", None, None, None,
                             count * each))
                subtotal[3] += count * each
        if len(rows) - first > 1:
            rows.append((group, "all", f"{cells:,}", *subtotal))
        add(grand, subtotal)
    rows.append(("total", "", f"{sum(counts.values()):,}", *grand))
    return rows, grand[3]


def number(value):
    return "" if value is None else f"{value:.3f}"


def signed(value):
    return f"{round(value, 3) + 0.0:+.3f}"


def plain_table(rows):
    header = ("class", "part", "cells", "internal", "switching", "leakage", "total")
    lines = [f"{header[0]:<24} {header[1]:<42} {header[2]:>7} {header[3]:>9} {header[4]:>9} "
             f"{header[5]:>9} {header[6]:>9}"]
    previous = None
    for group, part, cells, *values in rows:
        shown = group if group != previous else ""
        previous = group
        lines.append(f"{shown:<24} {part:<42} {cells:>7} " + " ".join(f"{number(value):>9}" for value in values))
    return lines


def rst_table(rows, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 20 34 8 9 9 9 9", ""]
    table = [["class", "part", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]]
    previous = None
    for group, part, cells, *values in rows:
        table.append([group if group != previous else "", part, cells] + [number(value) for value in values])
        previous = group
    for row in table:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {field}".rstrip() for field in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True, help="instance table of the power check, TSV in W")
    parser.add_argument("--hold-cells", required=True, help="the --cells file of hold_buffers.py")
    parser.add_argument("--macro-extra-mw", action="append", default=[],
                        help="NAME=MW, what the power check adds per instance of macro NAME")
    parser.add_argument("--total-mw", type=float, help="the signed-off total")
    parser.add_argument("--clock-mw", type=float, help="the signed-off clock network power")
    parser.add_argument("--tolerance-mw", type=float, default=0.05)
    parser.add_argument("--lef", action="append", help="default: the ASAP7 cells and fakeregfile_64x64")
    parser.add_argument("--clock-port", action="append", help="default: clk and ring_clk")
    parser.add_argument("--hold-cell", default=r"^hold\d+$")
    parser.add_argument("--output", required=True, help="RST file for the list-table")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef or [os.path.join(PLATFORM, lef) for lef in LEFS])
        statements = check_statements(arguments.netlist)
        netlist = read_netlist(arguments.netlist, masters)
        if statements != len(netlist.cells):
            raise LayoutError(f"{arguments.netlist}: {statements} instance statements "
                              f"but {len(netlist.cells)} instance names")
        table = read_instances(arguments.instances)
        hold_classes = read_hold_cells(arguments.hold_cells, netlist)
        extras = read_extras(arguments.macro_extra_mw, netlist, masters)
        ports = arguments.clock_port or ["clk", "ring_clk"]
        for port in ports:
            if netlist.ports.get(port) != "input":
                raise LayoutError(f"{arguments.netlist}: no input port {port}")
        check_coverage(arguments, netlist, table, hold_classes)
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"power_classes: FAIL, {error}", file=sys.stderr)
        return 2

    clocks = trace_clocks(netlist, masters, ports)
    units = known_units(netlist)
    fed = feeding_units(netlist, masters, units)
    sums = defaultdict(lambda: [0.0] * 4)
    counts = defaultdict(int)
    unnamed = defaultdict(lambda: [0.0] * 4)
    unnamed_counts = defaultdict(int)
    elsewhere = defaultdict(int)
    for name, (cell, values) in table.items():
        if name in netlist.cells:
            key = classify(netlist, masters, clocks, hold_classes, units, name)
        else:
            key = ("fill and taps", fill_kind(cell))
        add(sums[key], values)
        counts[key] += 1
        if name in hold_classes and key[0] != "hold cells":
            elsewhere[key[0]] += 1
        if key == ("logic by unit", UNNAMED):
            part = ("unnamed logic by fan-out", fed_part(fed.get(name, set())))
            add(unnamed[part], values)
            unnamed_counts[part] += 1

    rows, total = table_rows(sums, counts, extras)
    fan_out = []
    for part in sorted(unnamed, key=lambda part: (not part[1].startswith("u_"), part[1])):
        fan_out.append((*part, f"{unnamed_counts[part]:,}", *unnamed[part]))
    clock = sum(values[3] for (group, _), values in sums.items() if group in CLOCK_NETWORK)

    # notes under the table
    notes = []
    for master, (count, each) in extras.items():
        notes.append(f"The SRAMs hold {count} x {each:g} mW = {count * each:.3f} mW for {master}, which the "
                     f"power check adds on top of its table; it is in their total column only.")
    if elsewhere:
        notes.append(f"{sum(elsewhere.values())} hold cells are counted in another class: "
                     + ", ".join(f"{count} {group}" for group, count in sorted(elsewhere.items())) + ".")
    notes.append("For registers, internal holds the clock pin and the flop itself, switching the Q or QN net.")
    notes.append("Most logic carries synthesis names without a unit. The second table gives the unnamed logic "
                 "by the unit whose registers, clock gates or SRAMs it feeds; it is part of the first table.")
    line = f"clock network (clock buffers and clock gates) {clock:.3f} mW"
    if arguments.clock_mw is not None:
        line += f", sign-off {arguments.clock_mw:.3f} mW, difference {signed(clock - arguments.clock_mw)} mW"
    notes.append(line)
    line = f"total {total:.3f} mW"
    failed = None
    if arguments.total_mw is not None:
        difference = total - arguments.total_mw
        line += f", sign-off {arguments.total_mw:.3f} mW, difference {signed(difference)} mW"
        if abs(difference) > arguments.tolerance_mw:
            failed = (f"power_classes: FAIL, the total {total:.3f} mW is {signed(difference)} mW off "
                      f"the sign-off {arguments.total_mw:.3f} mW, more than {arguments.tolerance_mw} mW")
    notes.append(line)

    # printout and RST file
    lines = [f"netlist {arguments.netlist}", f"instances {arguments.instances}", ""]
    lines += plain_table(rows) + [""] + plain_table(fan_out) + [""] + notes
    sys.stdout.write("\n".join(lines) + "\n")
    if failed:
        print(failed, file=sys.stderr)
        return 1
    text = rst_table(rows, f"Workload power by class, ``{arguments.netlist}``")
    text += [""] + rst_table(fan_out, "Unnamed logic by the unit it feeds") + [""]
    text += [note + "\n" for note in notes]
    Path(arguments.output).write_text("\n".join(text), encoding="utf-8")
    return 0


if __name__ == "__main__":
    sys.exit(main())
