#!/usr/bin/env python3
"""Write a copy of a gate netlist in which one reset input drives nothing.

Every pin that the reset port's net reaches is moved to a new undriven net, so the
registers behind it start and stay unknown. The four-state simulation must reject it.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="ring_rst_n")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        lines = text.readlines()

    # pin connections name the port's net as .PIN(port)
    pin = re.compile(r"(\.\w+\()" + re.escape(args.port) + r"(\s*\))")
    cut = f"{args.port}_cut"
    moved = 0
    for number, line in enumerate(lines):
        line, count = pin.subn(r"\g<1>" + cut + r"\g<2>", line)
        lines[number] = line
        moved += count
    if moved == 0:
        print(f"xprop_cut_reset: no pin of the netlist is on {args.port}")
        return 1

    declared = False
    for number, line in enumerate(lines):
        if re.match(r"\s*input\s+" + re.escape(args.port) + r"\s*;", line):
            lines.insert(number + 1, f" wire {cut};\n")
            declared = True
            break
    if not declared:
        print(f"xprop_cut_reset: no input declaration of {args.port}")
        return 1

    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"xprop_cut_reset: {moved} pins moved from {args.port} to the undriven net {cut}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
