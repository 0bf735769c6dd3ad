# deliberate test bug: one hold buffer of the routed netlist becomes HB1xp67, a
# delay cell that the restricted libraries removed (drive below x1).
# The cell-list audit must report a removed cell type in use.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/layout/final.v")
parser.add_argument("--cell", default="HB1xp67")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
match = re.search(r"^ BUFx\d+_ASAP7_75t_(R|L|SL) (hold\d+) \(", text, re.M)
if not match:
    sys.exit(f"audit_removed_hold: no hold buffer in {arguments.netlist}")
replacement = f" {arguments.cell}_ASAP7_75t_{match.group(1)} {match.group(2)} ("
text = text[:match.start()] + replacement + text[match.end():]
open(arguments.netlist, "w").write(text)
print(f"audit_removed_hold: {match.group(2)} is now {replacement.split()[0]}")
