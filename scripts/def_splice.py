#!/usr/bin/env python3
"""Put the routed nets of one DEF into another in place of their unrouted entries.

The placed DEF of an ECO holds every net, with the patch's nets unrouted. The routing
session's DEF holds the same nets routed, and the others as special nets. The output is
the placed DEF with the listed nets' entries taken from the routed one, so that every
other net keeps its wiring as it was.
"""

import argparse
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            if name is not None:
                entries[name] = (entries[name], number)
            return entries
        if not inside:
            continue
        stripped = line.lstrip()
        if stripped.startswith("- "):
            if name is not None:
                entries[name] = (entries[name], number)
            name = stripped.split()[1]
            entries[name] = number
    sys.exit("def_splice: no NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    placed = open(arguments.placed).read().splitlines(keepends=True)
    routed = open(arguments.routed).read().splitlines(keepends=True)
    names = [name for name in open(arguments.nets).read().split() if name]
    placed_entries = net_entries(placed)
    routed_entries = net_entries(routed)
    replacement = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in placed_entries else name
        if key not in placed_entries or key not in routed_entries:
            sys.exit(f"def_splice: net {name} is missing from the placed or the routed DEF")
        start, end = routed_entries[key]
        entry = routed[start:end]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"def_splice: net {name} is not routed")
        replacement[placed_entries[key][0]] = (placed_entries[key][1], entry)
    output = []
    number = 0
    while number < len(placed):
        if number in replacement:
            end, entry = replacement[number]
            output.extend(entry)
            number = end
            continue
        output.append(placed[number])
        number += 1
    open(arguments.output, "w").write("".join(output))
    print(f"def_splice: {len(replacement)} nets taken from {arguments.routed}")


if __name__ == "__main__":
    main()
