# deliberate test bug: two neighbouring west-edge pins of the placed layout trade
# places, against the pin order. The floorplan and scan check must reject the order.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/layout/2_place.def")
parser.add_argument("--pins", nargs=2, default=["rx_xp_flit[0]", "rx_xp_flit[1]"])
arguments = parser.parse_args()

text = open(arguments.def_file).read()
bodies = []
for pin in arguments.pins:
    match = re.search(r"^\s*- " + re.escape(pin) + r" \+ NET .*?(\+ PORT.*?;)", text, re.M | re.S)
    if not match:
        sys.exit(f"pins_swapped: no pin {pin} in {arguments.def_file}")
    bodies.append(match)
first, second = sorted(bodies, key=lambda match: match.start(1))
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
open(arguments.def_file, "w").write(text)
print(f"pins_swapped: {arguments.pins[0]} and {arguments.pins[1]} trade places")
