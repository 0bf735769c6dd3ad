# deliberate test bug: the data input of the register behind ej_valid is left
# undriven in the routed netlist, so ej_valid stays unknown after reset.
# The four-state reset simulation must report ej_valid as unknown.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/layout/final.v")
parser.add_argument("--port", default="ej_valid")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^)]*)\)")
OUTPUTS = {"Y", "QN", "Q"}

drivers = {}
instances = {}
for match in INSTANCE.finditer(text):
    cell, name = match.group(1), match.group(2).strip()
    pins = dict(PIN.findall(match.group(3)))
    instances[name] = (cell, pins, match)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net.strip()] = name

# back from the port through buffers and inverters to its register
net = arguments.port
for _ in range(16):
    name = drivers.get(net)
    if name is None:
        sys.exit(f"xprop_float_valid: no driver of {net}")
    cell, pins, match = instances[name]
    if re.match(r"(S?DFF|SDF)", cell):
        break
    if not re.match(r"(BUF|HB|INV|CKINV)", cell):
        sys.exit(f"xprop_float_valid: {net} is driven by {cell} {name}, not a register")
    net = pins["A"].strip()
else:
    sys.exit(f"xprop_float_valid: no register within 16 cells of {arguments.port}")

floating = f"{arguments.port}_fault_d"
statement = match.group(0)
damaged = re.sub(r"\.D\([^)]*\)", f".D({floating})", statement, count=1)
if damaged == statement:
    sys.exit(f"xprop_float_valid: {name} has no D input")
text = text[:match.start()] + damaged + text[match.end():]
text = re.sub(r"^ wire ", f" wire {floating};\n wire ", text, count=1, flags=re.M)
open(arguments.netlist, "w").write(text)
print(f"xprop_float_valid: D of {cell} {name} moved from {pins['D']} to the undriven net {floating}")
