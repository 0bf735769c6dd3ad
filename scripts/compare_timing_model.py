#!/usr/bin/env python3
"""Compare the block's Liberty timing views with flat timing of the routed block at the
same corner: setup and hold at the input ports, clock to output at the output ports."""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

KINDS = ["input setup", "input hold", "output max", "output min"]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--sdc", required=True, help="constraints the views were written from, for the port load")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIB", "FLAT"),
                        help="corner name, its Liberty view and its flat port timing")
    parser.add_argument("--top", type=int, default=10, help="largest differences listed per corner and kind")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def read_liberty(path):
    """The Liberty file as a tree of groups, with simple and complex attributes."""
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            sys.exit(f"compare_timing_model: {path}: cannot read at offset {position}")
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        tokens.append(string[1:-1] if string else punctuation or word)
    root = Group("root", "")
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        following = tokens[index + 1]
        if following == ":":
            value = tokens[index + 2]
            stack[-1].attributes[name] = value
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if following != "(":
            sys.exit(f"compare_timing_model: {path}: unexpected '{following}' after '{name}'")
        closing = tokens.index(")", index + 2)
        arguments = [token for token in tokens[index + 2:closing] if token != ","]
        index = closing + 1
        if index < len(tokens) and tokens[index] == "{":
            group = Group(name, arguments[0] if arguments else "")
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].complex[name].append(arguments)
            if index < len(tokens) and tokens[index] == ";":
                index += 1
    return root


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear interpolation in one axis, extrapolating from the end segments."""
    if len(axis) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[slot], axis[slot + 1]
    return values[slot] + (values[slot + 1] - values[slot]) * (point - low) / (high - low)


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name)
        variables = []
        indexes = []
        for number in (1, 2):
            key = f"index_{number}"
            if key in group.complex:
                indexes.append(numbers(group.complex[key][0][0]))
            elif template and key in template.complex:
                indexes.append(numbers(template.complex[key][0][0]))
            if template and f"variable_{number}" in template.attributes:
                variables.append(template.attributes[f"variable_{number}"])
        self.variables = variables
        self.indexes = indexes
        self.rows = [numbers(row) for row in group.complex["values"][0]]
        if group.name != "scalar" and len(variables) != len(indexes):
            sys.exit(f"compare_timing_model: table template {group.name} has no variables for its indexes")

    def at(self, **point):
        if not self.indexes:
            return self.rows[0][0]
        if len(self.indexes) == 1:
            return interpolate(self.indexes[0], self.rows[0], point[self.variables[0]])
        columns = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indexes[0], columns, point[self.variables[0]])


def model_arcs(path, cell_name, load):
    """(port, clock) -> {kind: value} at ideal slews, and the clock tree delays."""
    root = read_liberty(path)
    library = root.groups[0]
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell" and group.name == cell_name]
    if len(cells) != 1:
        sys.exit(f"compare_timing_model: {path} has no cell {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [member for member in group.groups if member.kind == "pin"]
    arcs = defaultdict(dict)
    clock_tree = {}
    slew_point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
    for pin in pins:
        pin_load = float(pin.attributes.get("capacitance", 0.0)) + load
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            point = dict(slew_point, total_output_net_capacitance=pin_load)
            if kind in ("setup_rising", "hold_rising"):
                value = max(tables[edge].at(**point) for edge in ("rise_constraint", "fall_constraint"))
                arcs[(pin.name, clock)]["input setup" if kind == "setup_rising" else "input hold"] = value
            elif kind == "rising_edge":
                delays = [tables[edge].at(**point) for edge in ("cell_rise", "cell_fall") if edge in tables]
                if "sdf_cond" in timing.attributes:
                    arcs[(pin.name, clock)]["output min"] = min(delays)
                else:
                    arcs[(pin.name, clock)]["output max"] = max(delays)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                delays = [tables[edge].at(**point) for edge in ("cell_rise", "cell_fall")]
                clock_tree[(pin.name, kind)] = (min if kind.startswith("min") else max)(delays)
    return arcs, clock_tree


def flat_timing(path):
    """(port, clock) -> {kind: value} from the flat run, and the rows themselves."""
    timing = {}
    rows = []
    worst = {}
    with open(path) as handle:
        lines = []
        for line in handle:
            if line.startswith("#"):
                words = line.split()
                worst[words[1]] = (float(words[2]), " ".join(words[3:]))
            else:
                lines.append(line)
        for row in csv.DictReader(lines, delimiter="\t"):
            period = float(row["period"])
            slack_max = float(row["slack_max"])
            slack_min = float(row["slack_min"])
            if row["direction"] == "input":
                values = {"input setup": period - slack_max, "input hold": -slack_min}
            else:
                values = {"output max": period - slack_max, "output min": slack_min}
            timing[(row["port"], row["clock"])] = values
            rows.append(row)
    if not rows:
        sys.exit(f"compare_timing_model: {path} holds no port")
    if set(worst) != {"worst_slack_max", "worst_slack_min", "input_hold", "register_hold"}:
        sys.exit(f"compare_timing_model: {path} lacks a worst slack, found {', '.join(sorted(worst))}")
    return timing, rows, worst


def port_load(path):
    for line in open(path):
        match = re.match(r"\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", line)
        if match:
            return float(match.group(1))
    sys.exit(f"compare_timing_model: {path} sets no load on all outputs")


def cell_derates(path):
    """The design-wide early and late cell delay derates of the constraints."""
    found = {}
    for line in open(path):
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        sys.exit(f"compare_timing_model: {path} has no design-wide early and late cell delay derate")
    return found


def bus_summary(names):
    """rx_xp_flit[0] ... rx_xp_flit[63] as rx_xp_flit[0:63] where the bits run on."""
    buses = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = []
    parts = []
    for bus, bits in sorted(buses.items()):
        if not bits:
            parts.append(bus)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return parts


def main():
    args = parse_arguments()
    load = port_load(args.sdc)
    derates = cell_derates(args.sdc)
    out = []
    faults = []
    summary = []
    sram_ports = None
    for corner, lib_path, flat_path in args.corner:
        arcs, clock_tree = model_arcs(lib_path, args.cell, load)
        flat, rows, worst_slack = flat_timing(flat_path)
        differences = defaultdict(list)
        for key, values in flat.items():
            if key not in arcs:
                faults.append(f"{corner}: {key[0]} has flat timing against {key[1]} but no arc in the view")
                continue
            for kind, value in values.items():
                if kind not in arcs[key]:
                    faults.append(f"{corner}: {key[0]} has no {kind} arc against {key[1]} in the view")
                    continue
                differences[kind].append((arcs[key][kind] - value, key[0], key[1], arcs[key][kind], value))
        for key, values in arcs.items():
            if key not in flat:
                faults.append(f"{corner}: {key[0]} has an arc against {key[1]} in the view but no flat timing")

        corner_sram = {row["port"] for row in rows if row["sram"] == "1"}
        if sram_ports is None:
            sram_ports = corner_sram
        elif corner_sram != sram_ports:
            faults.append(f"{corner}: the ports in the SRAMs' cones differ from the first corner's")

        out.append(f"corner {corner}: {lib_path} against {flat_path}")
        out.append(f"  flat timing under the block's own constraints without the driving cell: worst setup "
                   f"{worst_slack['worst_slack_max'][0]:.1f} ps, worst hold {worst_slack['worst_slack_min'][0]:.1f} ps, "
                   f"hold from the inputs {worst_slack['input_hold'][0]:.1f} ps ({worst_slack['input_hold'][1]}), "
                   f"from the registers {worst_slack['register_hold'][0]:.1f} ps ({worst_slack['register_hold'][1]})")
        out.append(f"  view minus flat, in ps, at ideal slews and {load:g} fF on every output")
        out.append(f"  {'kind':<13}{'arcs':>6}{'mean':>9}{'lowest':>9}{'highest':>9}  largest difference")
        for kind in KINDS:
            found = differences.get(kind, [])
            if not found:
                faults.append(f"{corner}: no {kind} arc compared")
                continue
            values = [item[0] for item in found]
            worst = max(found, key=lambda item: abs(item[0]))
            out.append(f"  {kind:<13}{len(found):>6}{sum(values) / len(values):>9.1f}{min(values):>9.1f}"
                       f"{max(values):>9.1f}  {worst[1]} ({worst[2]}) view {worst[3]:.1f} flat {worst[4]:.1f}")
            summary.append((corner, kind, worst))
        # The views leave the cell delay derates out of the clock to output arcs, and the
        # die applies its own to them as to any cell.
        out.append(f"  output arcs with the constraints' cell derates applied to the view "
                   f"(late {derates['late']:g}, early {derates['early']:g})")
        for kind, derate in (("output max", derates["late"]), ("output min", derates["early"])):
            scaled = [(model * derate - value, port, clock, model * derate, value)
                      for _, port, clock, model, value in differences.get(kind, [])]
            if not scaled:
                continue
            worst = max(scaled, key=lambda item: abs(item[0]))
            values = [item[0] for item in scaled]
            out.append(f"  {kind:<13}{len(scaled):>6}{sum(values) / len(values):>9.1f}{min(values):>9.1f}"
                       f"{max(values):>9.1f}  {worst[1]} ({worst[2]}) view {worst[3]:.1f} flat {worst[4]:.1f}")
            summary.append((corner, kind + " derated", worst))
        out.append("")
        out.append(f"  {args.top} largest differences")
        out.append(f"  {'kind':<13}{'port':<24}{'clock':<10}{'view':>9}{'flat':>9}{'diff':>8}  sram")
        everything = [(kind, item) for kind in KINDS for item in differences.get(kind, [])]
        everything.sort(key=lambda entry: -abs(entry[1][0]))
        for kind, (difference, port, clock, model, value) in everything[:args.top]:
            out.append(f"  {kind:<13}{port:<24}{clock:<10}{model:>9.1f}{value:>9.1f}{difference:>8.1f}  "
                       f"{'yes' if port in corner_sram else ''}")
        out.append("")

        # clock entry and the port registers
        for clock in sorted({row["clock"] for row in rows}):
            early = [float(row["clock_early"]) for row in rows if row["clock"] == clock and row["clock_early"] != "-"]
            late = [float(row["clock_late"]) for row in rows if row["clock"] == clock and row["clock_late"] != "-"]
            middle = [(float(row["clock_early"]) + float(row["clock_late"])) / 2 for row in rows
                      if row["clock"] == clock and row["clock_early"] != "-"]
            registers = {row["register"] for row in rows if row["clock"] == clock and row["register"] != "-"}
            if not middle:
                continue
            line = (f"  {clock}: {len(registers)} port registers, clock arrival {min(early):.1f} early to "
                    f"{max(late):.1f} late, midpoints {min(middle):.1f} to {max(middle):.1f} "
                    f"(spread {max(middle) - min(middle):.1f})")
            if (clock, "min_clock_tree_path") in clock_tree:
                line += (f"; view clock tree {clock_tree[(clock, 'min_clock_tree_path')]:.1f} to "
                         f"{clock_tree[(clock, 'max_clock_tree_path')]:.1f}")
            out.append(line)
        out.append("")

    out.append("largest difference of each corner and kind (view minus flat, ps)")
    for corner, kind, (difference, port, clock, model, value) in summary:
        out.append(f"  {corner:<4}{kind:<21}{difference:>8.1f}  {port} ({clock})")
    out.append("")
    out.append("arcs resting on the typical-only SRAM view (fakeregfile_64x64), estimates:")
    if sram_ports:
        out.append(f"  {len(sram_ports)} ports in the cone of an SRAM: {', '.join(bus_summary(sram_ports))}")
    else:
        out.append("  none: no port reaches an SRAM pin without a register between them")
    out.append("")
    for fault in faults:
        out.append(f"FAIL {fault}")
    out.append("result " + ("FAIL" if faults else "PASS, every flat port has its arcs and every arc its port"))

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[-12:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
