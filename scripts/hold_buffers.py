#!/usr/bin/env python3
"""Count the hold cells of a routed layout by the class of endpoint they serve."""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]|\S")

# input ports by the class of the paths they start
PORT_CLASSES = [
    ("link inputs", re.compile(r"^rx_")),
    ("local inject", re.compile(r"^inj_")),
    ("credit inputs", re.compile(r"^crd_in_")),
    ("ring inputs", re.compile(r"^(ring_in_|ring_rst_n)")),
    ("core reset", re.compile(r"^rst_n$")),
    ("scan enable", re.compile(r"^scan_en$")),
    ("scan inputs", re.compile(r"^scan_in")),
]

CLASS_ORDER = [
    "link inputs", "local inject", "credit inputs", "ring inputs", "core reset", "scan enable",
    "scan inputs", "scan chains", "between registers", "SRAM pins", "output ports", "other",
]


# A hold cell on a net that reaches several endpoints is counted once, for the
# endpoint kind that asks most: the SRAM's write pins have a 50 ps hold time.
RANK = [
    "scan chains", "SRAM pins", "link inputs", "local inject", "credit inputs", "ring inputs", "core reset",
    "scan enable", "scan inputs", "output ports", "between registers", "other",
]


class LayoutError(Exception):
    pass


# cell views
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(encoding="utf-8", errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"area": 0.0, "pins": {}, "block": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        raise LayoutError("no MACRO in the LEF files")
    return masters


# netlist
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def bit_name(base, index):
    return f"{base}[{index}]"


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)


def read_netlist(path, masters):
    text = Path(path).read_text(encoding="utf-8", errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LayoutError(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        start = position
        depth = 0
        while True:
            word = take()
            if word == "endmodule" and position - 1 == start:
                return []
            if word in "([{" and len(word) == 1:
                depth += 1
            elif word in ")]}" and len(word) == 1:
                depth -= 1
            elif word == ";" and depth == 0:
                return tokens[start:position - 1]

    def expand(words):
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in "{},":
                index += 1
                continue
            if re.match(r"\d+'", word):
                width = int(word.split("'")[0])
                bits.extend(["<const>"] * width)
                index += 1
                continue
            name = unescape(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(bit_name(name, i) for i in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(bit_name(name, int(words[index + 2])))
                    index += 4
                continue
            if name in netlist.ranges:
                high, low = netlist.ranges[name]
                step = -1 if high >= low else 1
                bits.extend(bit_name(name, i) for i in range(high, low + step, step))
            else:
                bits.append(name)
            index += 1
        return bits

    while position < len(tokens):
        words = statement()
        if not words:
            continue
        head = words[0]
        if head == "module":
            continue
        if head in ("input", "output", "inout", "wire"):
            names = words[1:]
            bounds = None
            if names and names[0] == "[":
                bounds = (int(names[1]), int(names[3]))
                names = names[5:]
            for word in names:
                if word == ",":
                    continue
                name = unescape(word)
                if bounds:
                    netlist.ranges[name] = bounds
                if head == "wire":
                    continue
                if bounds:
                    high, low = bounds
                    step = -1 if high >= low else 1
                    for i in range(high, low + step, step):
                        netlist.ports[bit_name(name, i)] = head
                else:
                    netlist.ports[name] = head
            continue
        if head == "assign":
            raise LayoutError(f"{path}: assign statements are not read")
        master, instance = head, unescape(words[1])
        if master not in masters:
            raise LayoutError(f"{path}: instance {instance} of {master}, which no LEF holds")
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = expand(words[index + 3:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[bit_name(pin, len(bits) - 1 - offset)] = bit
                index = end + 1
            else:
                index += 1
        netlist.cells[instance] = (master, pins)

    for name, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[name] = ("<port>", name)
        else:
            netlist.loads[name].append(("<port>", name))
    for instance, (master, pins) in netlist.cells.items():
        directions = masters[master]["pins"]
        for pin, net in pins.items():
            if net == "<const>":
                continue
            if directions.get(pin) == "output":
                netlist.driver[net] = (instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    return netlist


# endpoints and sources
def is_sequential(master, masters):
    return bool(SEQUENTIAL.match(master)) or masters[master]["block"]


def outputs_of(netlist, masters, instance):
    master, pins = netlist.cells[instance]
    return [net for pin, net in pins.items() if masters[master]["pins"].get(pin) == "output"]


def inputs_of(netlist, masters, instance):
    master, pins = netlist.cells[instance]
    return [net for pin, net in pins.items()
            if masters[master]["pins"].get(pin) == "input" and net != "<const>"]


def served_endpoints(netlist, masters, hold_cells, start, depth_limit=12):
    """Endpoints reached from a hold cell, through other hold cells and logic."""
    found = set()
    queue = deque([(start, 0)])
    seen = {start}
    while queue:
        instance, depth = queue.popleft()
        for net in outputs_of(netlist, masters, instance):
            for load, pin in netlist.loads.get(net, []):
                if load == "<port>":
                    found.add(("<port>", pin))
                    continue
                master = netlist.cells[load][0]
                if is_sequential(master, masters):
                    found.add((load, pin))
                elif load not in seen and (load in hold_cells or depth < depth_limit):
                    seen.add(load)
                    queue.append((load, depth if load in hold_cells else depth + 1))
    return found


def nearest_sources(netlist, masters, hold_cells, instance, depth_limit=12):
    """Startpoints at the fewest logic levels behind the hold chain of a cell."""
    frontier = [instance]
    seen = {instance}
    levels = 0
    while frontier and levels <= depth_limit:
        found = set()
        following = []
        for cell in frontier:
            for net in inputs_of(netlist, masters, cell):
                driver = netlist.driver.get(net)
                if driver is None:
                    continue
                source, pin = driver
                if source == "<port>":
                    found.add(("port", pin))
                    continue
                master = netlist.cells[source][0]
                if is_sequential(master, masters):
                    found.add(("macro" if masters[master]["block"] else "register", source))
                elif source not in seen:
                    seen.add(source)
                    following.append(source)
        if found:
            return found, levels
        frontier = following
        levels += 1
    return set(), levels


def read_scan_chains(path):
    chains = {}
    for line in Path(path).read_text(encoding="utf-8").splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        chains[fields[2].replace("\\", "")] = int(fields[0])
    if not chains:
        raise LayoutError(f"{path}: no scan flops")
    return chains


def port_class(name):
    for label, pattern in PORT_CLASSES:
        if pattern.match(name):
            return label
    return "other"


def classify(netlist, masters, hold_cells, chains, instance):
    endpoints = served_endpoints(netlist, masters, hold_cells, instance)
    if not endpoints:
        return "other", "no endpoint", endpoints
    labels = []
    kinds = []
    for cell, pin in sorted(endpoints):
        kinds.append((cell, pin))
        if cell == "<port>":
            labels.append(("output ports", re.sub(r"\[\d+\]$", "", pin)))
            continue
        master = netlist.cells[cell][0]
        if masters[master]["block"]:
            labels.append(("SRAM pins", re.sub(r"\[\d+\]$", "", pin)))
        elif pin == "SI":
            labels.append(("scan chains", f"chain {chains.get(cell, '?')}"))
        elif pin == "SE":
            labels.append(("scan enable", "SE"))
        elif pin == "D":
            sources, _ = nearest_sources(netlist, masters, hold_cells, instance)
            ports = sorted(name for kind, name in sources if kind == "port")
            if ports:
                label = port_class(ports[0])
                labels.append((label, re.sub(r"\[\d+\]$", "", ports[0])))
            elif any(kind == "macro" for kind, _ in sources):
                labels.append(("between registers", "from SRAM read data"))
            elif sources:
                labels.append(("between registers", "D"))
            else:
                labels.append(("other", "D without source"))
        else:
            labels.append(("other", f"{master} {pin}"))
    ranked = sorted(labels, key=lambda item: RANK.index(item[0]))
    label, sub = ranked[0]
    others = sorted({other for other, _ in ranked[1:] if other != label})
    if others:
        sub += ", also " + ", ".join(others)
    own = {end for end, (kind, _) in zip(kinds, labels) if kind == label}
    return label, sub, own


# delay cells
def liberty_cells(path):
    text = Path(path).read_text(encoding="utf-8", errors="replace")
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        yield match.group(1), text, match.end()


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("}", index)
        opening = text.find("{", index)
        if opening != -1 and opening < brace:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = brace + 1
    return index


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def table(body, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{", body)
    if not match:
        return None
    block = body[match.end():block_end(body, match.end())]
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", block).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", block).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", block, re.S).group(1))
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return index_1, index_2, rows


def interpolate(axis, value):
    for i in range(len(axis) - 1):
        if value <= axis[i + 1] or i == len(axis) - 2:
            return i, (value - axis[i]) / (axis[i + 1] - axis[i])
    return 0, 0.0


def lookup(lut, slew, load):
    index_1, index_2, rows = lut
    i, u = interpolate(index_1, slew)
    j, v = interpolate(index_2, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def delay_cells(liberty_paths, dont_use, slew, wire_load, load_cell, pattern):
    cells = {}
    for path in liberty_paths:
        for name, text, start in liberty_cells(path):
            if not re.match(pattern, name) or any(fnmatch.fnmatch(name, rule) for rule in dont_use):
                continue
            body = text[start:block_end(text, start)]
            area = float(re.search(r"\barea\s*:\s*([\d.]+)", body).group(1))
            pin_a = re.search(r"pin\s*\(\s*\"?A\"?\s*\)\s*\{", body)
            capacitance = float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", body[pin_a.end():]).group(1))
            rise = table(body, "cell_rise")
            fall = table(body, "cell_fall")
            cells[name] = {"area": area, "capacitance": capacitance, "rise": rise, "fall": fall}
    if not cells:
        raise LayoutError("no delay cell left in the Liberty files")
    if load_cell not in cells:
        raise LayoutError(f"the load cell {load_cell} is not among the delay cells")
    load = cells[load_cell]["capacitance"] + wire_load
    rows = []
    for name, cell in cells.items():
        delay = (lookup(cell["rise"], slew, load) + lookup(cell["fall"], slew, load)) / 2
        rows.append((name, cell["area"], delay, delay / cell["area"]))
    return sorted(rows, key=lambda row: -row[3]), load


def read_dont_use(settings):
    text = Path(settings).read_text(encoding="utf-8")
    match = re.search(r"set dont_use_cells \{(.*?)\}", text, re.S)
    if not match:
        raise LayoutError(f"{settings}: no dont_use_cells")
    return match.group(1).split()


def stage_names(path):
    text = Path(path).read_text(encoding="utf-8", errors="replace")
    if path.endswith(".def"):
        return set(re.findall(r"^\s*-\s+(\S+)\s+\S+", text, re.M))
    return set(re.findall(r"^\s*\S+\s+(\S+)\s*\(", text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--stage", action="append", default=[],
                        help="NAME=FILE, a DEF or netlist of an earlier stage, in flow order")
    parser.add_argument("--hold-cell", default=r"^hold\d+$")
    parser.add_argument("--slew", type=float, default=10.0, help="input slew of the delay table, ps")
    parser.add_argument("--wire-load", type=float, default=0.5, help="wire load beside one cell input, fF")
    parser.add_argument("--load-cell", default="BUFx2_ASAP7_75t_R", help="the cell whose input each delay cell drives")
    parser.add_argument("--output")
    parser.add_argument("--cells", help="file that gets one line per hold cell: class, detail, endpoints")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        netlist = read_netlist(arguments.netlist, masters)
        chains = read_scan_chains(arguments.scan_chains)
        pattern = re.compile(arguments.hold_cell)
        hold_cells = {name for name in netlist.cells if pattern.match(name)}
        if not hold_cells:
            raise LayoutError(f"{arguments.netlist}: no cell matches {arguments.hold_cell}")
        stages = []
        for item in arguments.stage:
            label, _, path = item.partition("=")
            stages.append((label, stage_names(path)))
        delays = None
        if arguments.liberty:
            delays = delay_cells(arguments.liberty, read_dont_use(arguments.settings),
                                 arguments.slew, arguments.wire_load, arguments.load_cell, r"^BUF")
    except (LayoutError, OSError, AttributeError, IndexError, ValueError) as error:
        print(f"hold_buffers: FAIL, {error}", file=sys.stderr)
        return 2

    cells = Counter()
    area = defaultdict(float)
    detail = Counter()
    endpoints = defaultdict(set)
    by_master = defaultdict(Counter)
    by_stage = defaultdict(Counter)
    listing = []
    placed = 0
    for instance, (master, _) in netlist.cells.items():
        if not re.match(r"^(TAPCELL|FILLER|DECAP)", master) and not masters[master]["block"]:
            placed += 1
    for instance in sorted(hold_cells):
        master = netlist.cells[instance][0]
        label, sub, served = classify(netlist, masters, hold_cells, chains, instance)
        cells[label] += 1
        area[label] += masters[master]["area"]
        detail[(label, sub)] += 1
        endpoints[label].update(served)
        by_master[label][master] += 1
        stage = next((name for name, names in stages if instance in names), "final")
        by_stage[label][stage] += 1
        ends = " ".join(f"{cell}/{pin}" if cell != "<port>" else pin for cell, pin in sorted(served))
        listing.append(f"{instance}\t{master}\t{stage}\t{label}\t{sub}\t{ends}")

    lines = []
    total = sum(cells.values())
    lines.append(f"netlist {arguments.netlist}")
    lines.append(f"placed cells {placed}, hold cells {total} ({100.0 * total / placed:.1f} %)")
    lines.append("")
    stage_labels = [name for name, _ in stages] + ["final"]
    header = f"{'class':<20} {'cells':>6} {'area_um2':>9} {'endpoints':>9} {'per_end':>7}"
    header += "".join(f" {name:>6}" for name in stage_labels) + "  masters"
    lines.append(header)
    for label in CLASS_ORDER:
        if not cells[label]:
            continue
        ends = len(endpoints[label])
        row = f"{label:<20} {cells[label]:>6} {area[label]:>9.1f} {ends:>9} {cells[label] / max(ends, 1):>7.2f}"
        row += "".join(f" {by_stage[label][name]:>6}" for name in stage_labels)
        row += "  " + ", ".join(f"{name} {count}" for name, count in by_master[label].most_common())
        lines.append(row)
    row = f"{'total':<20} {total:>6} {sum(area.values()):>9.1f} {sum(len(e) for e in endpoints.values()):>9}"
    lines.append(row)
    lines.append("")
    lines.append(f"{'class':<20} {'detail':<28} {'cells':>6}")
    for (label, sub), count in sorted(detail.items(), key=lambda item: (CLASS_ORDER.index(item[0][0]), item[0][1])):
        lines.append(f"{label:<20} {sub:<28} {count:>6}")
    if delays:
        rows, load = delays
        lines.append("")
        lines.append(f"delay cells at {arguments.slew:.0f} ps input slew and {load:.2f} fF load "
                     f"({arguments.load_cell} and {arguments.wire_load} fF of wire), rise and fall averaged")
        lines.append(f"{'cell':<24} {'area_um2':>9} {'delay_ps':>9} {'ps_per_um2':>10}")
        for name, cell_area, delay, ratio in rows:
            lines.append(f"{name:<24} {cell_area:>9.4f} {delay:>9.2f} {ratio:>10.1f}")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text, encoding="utf-8")
    if arguments.cells:
        Path(arguments.cells).write_text("\n".join(listing) + "\n", encoding="utf-8")
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
