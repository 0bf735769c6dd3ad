# deliberate test bug: the top row of the placed layout's core is dropped, as a
# floorplan that cut the core one row short of the frozen outline would leave it.
# The floorplan and scan check must reject the core against the frozen outline.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/layout/2_place.def")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
ROW = re.compile(r"^ROW \S+ \S+ \S+ (\S+) .*\n", re.M)
heights = [int(match.group(1)) for match in ROW.finditer(text)]
if not heights:
    sys.exit(f"outline_top_row: no rows in {arguments.def_file}")
top = max(heights)
text, dropped = ROW.subn(lambda match: "" if int(match.group(1)) == top else match.group(0), text)
open(arguments.def_file, "w").write(text)
print(f"outline_top_row: {heights.count(top)} row pieces at y {top} dropped")
