# deliberate test bug: the test enable of the SRAM write clock gate of slice 1 of input
# ep is held at 1, so that gate passes every clk edge in func (with --all, both gates of
# every SRAM). The bench on the changed copy must fail its core_reset run.
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--src", required=True, help="copy of build/eco2/src to change in place")
parser.add_argument("--all", action="store_true")
arguments = parser.parse_args()

source = pathlib.Path(arguments.src)
rtl = source / "rtl"


def change(name, old, new):
    path = rtl / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"sram_test_enable_stuck: {name} does not hold {old!r} once")
    path.write_text(text.replace(old, new))


if arguments.all:
    change("rtr_sram_2p_64x64.sv", "    .enable      (read_enable),\n    .test_enable (test_enable),",
           "    .enable      (read_enable),\n    .test_enable (1'b1),")
    change("rtr_sram_2p_64x64.sv", "    .enable      (write_enable),\n    .test_enable (test_enable),",
           "    .enable      (write_enable),\n    .test_enable (1'b1),")
else:
    change("rtr_sram_2p_64x64.sv", "module rtr_sram_2p_64x64 (",
           "module rtr_sram_2p_64x64 #(\n  parameter bit WRITE_TEST_STUCK = 1'b0\n) (")
    change("rtr_sram_2p_64x64.sv", "    .enable      (write_enable),\n    .test_enable (test_enable),",
           "    .enable      (write_enable),\n    .test_enable (WRITE_TEST_STUCK | test_enable),")
    change("rtr_vc_buffer.sv", "  import rtr_pkg::*;\n(",
           "  import rtr_pkg::*;\n#(\n  parameter int STUCK_SLICE = -1\n)\n(")
    change("rtr_vc_buffer.sv", "    rtr_sram_2p_64x64 u_sram (",
           "    rtr_sram_2p_64x64 #(.WRITE_TEST_STUCK(i == STUCK_SLICE)) u_sram (")
    change("rtr_input_port.sv", "  rtr_vc_buffer u_vc_buffer (",
           "  rtr_vc_buffer #(.STUCK_SLICE(PORT == PORT_EP ? 1 : -1)) u_vc_buffer (")

# the file list names the copy
files = source / "files.f"
lines = [re.sub(r"^.*?rtl/", f"{rtl}/", line) for line in files.read_text().splitlines()]
files.write_text("\n".join(lines) + "\n")
print(f"sram_test_enable_stuck: {'every SRAM clock gate' if arguments.all else 'ep slice 1 write gate'} "
      f"held in test mode under {source}")
