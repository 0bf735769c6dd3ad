#!/usr/bin/env python3
"""Audit a gate netlist against the yield-approved cell list."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_CAP = 0.25

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<directive>`[^\n]*)
  | (?P<punct>[()\[\]{}.,;:#=+\-*/?!~&|^<>@'])
""", re.S | re.X)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar",
}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE(HI|LO)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


class NetlistError(Exception):
    pass


def tokens(text, path):
    result = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
    return result


def read_modules(path):
    text = Path(path).read_text(encoding="utf-8", errors="replace")
    stream = tokens(text, path)
    modules = {}
    index = 0

    def line_of(position):
        return text.count("\n", 0, position) + 1

    def statement(start):
        depth = 0
        end = start
        while end < len(stream):
            kind, value, _ = stream[end]
            if kind == "punct" and value in "([{":
                depth += 1
            elif kind == "punct" and value in ")]}":
                depth -= 1
            elif kind == "punct" and value == ";" and depth == 0:
                return stream[start:end], end + 1
            end += 1
        raise NetlistError(f"{path}:{line_of(stream[start][2])}: statement never ends")

    while index < len(stream):
        kind, value, position = stream[index]
        if kind != "word" or value not in ("module", "macromodule"):
            raise NetlistError(f"{path}:{line_of(position)}: expected a module, found {value!r}")
        header, index = statement(index)
        name = header[1][1]
        instances = []
        while True:
            if index >= len(stream):
                raise NetlistError(f"{path}: module {name} has no endmodule")
            kind, value, position = stream[index]
            if kind == "word" and value == "endmodule":
                index += 1
                break
            body, index = statement(index)
            first = body[0]
            if first[0] == "word" and first[1] in DECLARATIONS:
                continue
            # cell instance: type, optional parameters, name, optional range, connections
            if first[0] not in ("word", "escaped"):
                raise NetlistError(f"{path}:{line_of(first[2])}: unreadable statement")
            cursor = 1
            if cursor < len(body) and body[cursor][1] == "#":
                cursor += 1
                depth = 0
                while cursor < len(body):
                    if body[cursor][1] == "(":
                        depth += 1
                    elif body[cursor][1] == ")":
                        depth -= 1
                        if depth == 0:
                            cursor += 1
                            break
                    cursor += 1
            if cursor >= len(body) or body[cursor][0] not in ("word", "escaped"):
                raise NetlistError(f"{path}:{line_of(first[2])}: unreadable statement after {first[1]!r}")
            if cursor + 1 >= len(body) or body[cursor + 1][1] not in ("(", "["):
                raise NetlistError(f"{path}:{line_of(first[2])}: unreadable instance {body[cursor][1]!r}")
            if body[-1][1] != ")":
                raise NetlistError(f"{path}:{line_of(first[2])}: instance {body[cursor][1]!r} is cut short")
            instances.append((first[1], body[cursor][1]))
        if name in modules:
            raise NetlistError(f"{path}: module {name} is defined twice")
        modules[name] = instances
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def flat_counts(modules, top):
    counts = Counter()
    memo = {}

    def expand(name, trail):
        if name in memo:
            return memo[name]
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        own = Counter()
        for cell, _instance in modules[name]:
            if cell in modules:
                own.update(expand(cell, trail | {name}))
            else:
                own[cell] += 1
        memo[name] = own
        return own

    counts.update(expand(top, frozenset()))
    return counts


def read_removed(path):
    lines = Path(path).read_text(encoding="utf-8").splitlines()
    if not lines or not lines[0].startswith("cell\t"):
        raise NetlistError(f"{path}: not a removed-cell list")
    removed = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise NetlistError(f"{path}:{number}: expected five fields")
        removed[fields[0]] = fields[4]
    if not removed:
        raise NetlistError(f"{path}: the list is empty")
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--removed", default="build/lib/removed_cells.tsv")
    parser.add_argument("--top")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        removed = read_removed(arguments.removed)
        modules = read_modules(arguments.netlist)
        if arguments.top:
            top = arguments.top
            if top not in modules:
                raise NetlistError(f"{arguments.netlist}: no module {top}")
        else:
            used = {cell for instances in modules.values() for cell, _ in instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"{arguments.netlist}: name the top, candidates {tops}")
            top = tops[0]
        counts = flat_counts(modules, top)
    except (NetlistError, OSError) as error:
        print(f"audit_cells: FAIL, {error}", file=sys.stderr)
        return 2

    standard = Counter()
    physical = Counter()
    macros = Counter()
    by_flavour = Counter()
    for cell, number in counts.items():
        flavour = FLAVOUR.search(cell)
        if PHYSICAL_ONLY.match(cell):
            physical[cell] += number
        elif flavour:
            standard[cell] += number
            by_flavour[VT_NAMES[flavour.group(1)]] += number
        else:
            macros[cell] += number

    total = sum(standard.values())
    used_removed = {cell: number for cell, number in counts.items() if cell in removed}
    slvt = by_flavour["SLVT"]
    share = slvt / total if total else 0.0

    def tally(pattern):
        return sum(number for cell, number in standard.items() if pattern.match(cell))

    sequential = tally(SEQUENTIAL)
    buffers = tally(BUFFER)
    ties = tally(TIE)
    inverters = tally(INVERTER)
    lines = [
        f"netlist                {arguments.netlist}",
        f"top                    {top}",
        f"standard cells         {total}",
        f"  sequential           {sequential}",
        f"  buffers              {buffers}",
        f"  inverters            {inverters}",
        f"  ties                 {ties}",
        f"  logic without buffers and ties {total - buffers - ties}",
        f"macros                 {sum(macros.values())} ({', '.join(f'{c} {n}' for c, n in sorted(macros.items())) or 'none'})",
        f"physical-only cells    {sum(physical.values())}",
    ]
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        part = by_flavour[flavour]
        lines.append(f"  {flavour:<20} {part} ({100.0 * part / total if total else 0.0:.2f}%)")
    lines.append(f"removed cells used     {sum(used_removed.values())}")
    for cell, number in sorted(used_removed.items()):
        lines.append(f"  {cell} {number} ({removed[cell]})")
    lines.append(f"slvt share             {100.0 * share:.2f}% (cap {100.0 * SLVT_CAP:.0f}%)")

    failures = []
    if total == 0:
        failures.append("no standard cell in the netlist")
    if used_removed:
        failures.append(f"{len(used_removed)} removed cell types are used")
    if share > SLVT_CAP:
        failures.append(f"slvt share {100.0 * share:.2f}% is over the cap")
    lines.append("result                 " + ("FAIL, " + "; ".join(failures) if failures else "PASS"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text, encoding="utf-8")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
