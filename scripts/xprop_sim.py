#!/usr/bin/env python3
"""Simulate a gate netlist from unknown state through both resets and traffic, and require
every control output to be known in every cycle once the resets have acted."""

import argparse
import re
import shlex
import sys
from pathlib import Path

from scan_sim import (CELL_FILES, CheckError, read_instances, require_file, run_simulation,
                      write_cell_wrappers, write_file_list)

CONTROL = re.compile(r"(_valid|_restart)$|^crd_out_\w+_vc$|^tx_\w+_(vc|route)$|^ej_vc$")
DATA_VALID = ((re.compile(r"^tx_(\w+)_flit$"), "tx_{}_valid"),
              (re.compile(r"^ej_flit$"), "ej_valid"),
              (re.compile(r"^ring_out_data$"), "ring_out_valid"))
# scan_out shows the last flop of each chain, whatever it holds, while scan_en is low
UNJUDGED = {"scan_out"}
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")


def read_outputs(netlist):
    outputs = {}
    with open(netlist) as text:
        for line in text:
            match = OUTPUT.match(line)
            if match:
                outputs[match[3]] = int(match[1]) - int(match[2]) + 1 if match[1] else 1
    if not outputs:
        raise CheckError(f"no output ports found in {netlist}")
    return outputs


def classify(outputs):
    """Control outputs and data outputs with their valid, each by clock domain."""
    control = {"core": [], "ring": []}
    data = {"core": [], "ring": []}
    for name in sorted(outputs):
        domain = "ring" if name.startswith("ring_") else "core"
        if name in UNJUDGED:
            continue
        if CONTROL.search(name):
            control[domain].append(name)
            continue
        for pattern, valid in DATA_VALID:
            match = pattern.match(name)
            if match:
                valid = valid.format(*match.groups())
                if valid not in outputs:
                    raise CheckError(f"data output {name} has no valid output {valid}")
                data[domain].append((name, valid))
                break
        else:
            raise CheckError(f"output {name} is neither a control nor a data output")
    return control, data


def write_bench_include(control, data, path):
    lines = []
    for domain in ("core", "ring"):
        lines.append(f"task automatic check_{domain}_outputs(input longint cycle, input bit judged);")
        for name in control[domain]:
            lines.append(f'  check_known("{name}", "{domain}", cycle, {name}, judged);')
        for name, valid in data[domain]:
            lines.append(f"  if ({valid} === 1'b1) begin")
            lines.append(f'    check_known("{name}", "{domain}", cycle, {name}, judged);')
            lines.append("  end")
        lines += ["endtask", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--bench", default="tb/xprop_tb.sv")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--simulator", required=True, help="simulator command line, without files and top")
    parser.add_argument("--plusargs", default="", help="plusargs of the testbench")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / "sim.log"
    log.unlink(missing_ok=True)
    try:
        require_file(args.netlist, "netlist")
        require_file(args.sram_model, "SRAM model")
        require_file(args.bench, "testbench")
        for name in CELL_FILES:
            require_file(Path(args.cell_models) / name, "cell model")

        control, data = classify(read_outputs(args.netlist))
        write_bench_include(control, data, out / "xprop_outputs.svh")
        for domain in ("core", "ring"):
            print(f"xprop_sim: {domain} control outputs: {' '.join(control[domain])}")
            print(f"xprop_sim: {domain} data outputs, judged only while valid: "
                  f"{' '.join(f'{name} ({valid})' for name, valid in data[domain])}")

        instances = read_instances(args.netlist)
        write_cell_wrappers(instances.values(), args.cell_models, out / "cells_vt.v")
        write_file_list(out / "files.f", args.cell_models,
                        [out / "cells_vt.v", args.sram_model, args.netlist, args.bench])
        command = shlex.split(args.simulator) + [f"+incdir+{out}", "-f", str(out / "files.f"),
                                                 "--top", "xprop_tb"] + shlex.split(args.plusargs)
        (out / "sim.cmd").write_text(shlex.join(command) + "\n")
        seconds = run_simulation(command, log, "XPROP PASS", args.timeout)
    except CheckError as error:
        print(f"xprop_sim: FAIL: {error}")
        if log.is_file():
            for line in log.read_text(errors="replace").splitlines():
                if "FAIL" in line:
                    print(line)
        return 1

    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("xprop_tb:"):
            print(line)
    count = sum(len(names) for names in control.values())
    print(f"xprop_sim: PASS, {count} control outputs known in every cycle after reset, simulation {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
