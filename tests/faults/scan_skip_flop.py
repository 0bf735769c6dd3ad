# deliberate test bug: one flop in the middle of scan chain 5 is left out of the
# stitched netlist, its successor's scan input taken from its own predecessor.
# The scan shift simulation must find the chain one flop shorter than its list.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/layout/final.v")
parser.add_argument("--chains", default="build/layout/scan_chains.txt")
parser.add_argument("--chain", type=int, default=5)
arguments = parser.parse_args()

flops = []
for line in open(arguments.chains):
    fields = line.split()
    if line.startswith("#") or len(fields) != 5 or int(fields[0]) != arguments.chain:
        continue
    flops.append(fields[2].replace("\\[", "[").replace("\\]", "]"))
if len(flops) < 3:
    sys.exit(f"scan_skip_flop: chain {arguments.chain} has {len(flops)} flops")
skipped, successor = flops[len(flops) // 2], flops[len(flops) // 2 + 1]

text = open(arguments.netlist).read()


def scan_input(name):
    start = text.find(f" \\{name} ")
    if start < 0:
        sys.exit(f"scan_skip_flop: no instance {name} in {arguments.netlist}")
    end = text.index(";", start)
    match = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"scan_skip_flop: {name} has no scan input")
    return match


bypass = scan_input(skipped).group(1)
target = scan_input(successor)
text = text[:target.start(1)] + bypass + text[target.end(1):]
open(arguments.netlist, "w").write(text)
print(f"scan_skip_flop: {successor} now shifts from {bypass}, past {skipped}")
