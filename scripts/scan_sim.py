#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate netlist and compare it at scan_out."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAIN_COUNT = 16
RING_CHAIN = 15
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CELL_NAME = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL)$")
CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class CheckError(Exception):
    pass


def require_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")


def read_instances(netlist):
    """Instance name (without the escape) to cell name, for every cell of the netlist."""
    instances = {}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match["cell"] not in NOT_CELLS:
                instances[match["name"].lstrip("\\")] = match["cell"]
    if not instances:
        raise CheckError(f"no cell instances found in {netlist}")
    return instances


# cell models of every Vt
# The kit ships simulation models for RVT only. LVT and SLVT cells share the RVT
# function, so each is a wrapper that instantiates its RVT model.
def read_model_ports(model_dir):
    ports = {}
    for name in CELL_FILES:
        module = None
        with open(Path(model_dir) / name) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    header = re.match(r"module\s+(\w+)\s*(?:\(([^)]*)\))?", line.strip())
                    module = header[1]
                    ports[module] = {"order": [port.strip() for port in (header[2] or "").split(",") if port.strip()],
                                     "direction": {}}
                elif words[0] in ("input", "output") and module:
                    for port in " ".join(words[1:]).rstrip(";").split(","):
                        ports[module]["direction"][port.strip()] = words[0]
                elif words[0] == "endmodule":
                    module = None
    return ports


def write_cell_wrappers(cells, model_dir, output):
    models = read_model_ports(model_dir)
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(set(cells)):
        match = CELL_NAME.match(cell)
        if not match:
            continue
        rvt = f"{match['base']}_ASAP7_75t_R"
        if rvt not in models:
            raise CheckError(f"cell {cell} has no simulation model ({rvt})")
        if match["vt"] == "R":
            continue
        ports = models[rvt]
        lines.append(f"module {cell} ({', '.join(ports['order'])});")
        for port in ports["order"]:
            lines.append(f"  {ports['direction'][port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports["order"])
        lines.append(f"  {rvt} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(output).write_text("\n".join(lines))


def write_file_list(output, model_dir, extra):
    lines = [str(Path(model_dir) / name) for name in CELL_FILES]
    lines += [str(path) for path in extra]
    Path(output).write_text("\n".join(lines) + "\n")


def run_simulation(command, log, pass_line, timeout):
    """Run the simulator, keep its output, and accept only exit 0 with the pass line."""
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")
    seconds = time.monotonic() - start
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        raise CheckError(f"simulation exited with {result.returncode} after {seconds:.0f} s, see {log}")
    if pass_line not in text:
        raise CheckError(f"simulation ended without '{pass_line}', see {log}")
    return seconds


# chain list
# Faults that leave the bench buildable are collected, so the simulation still runs and
# shows what they do at scan_out.
def read_chains(path, instances):
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in "01":
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position = int(fields[0]), int(fields[1])
            name = fields[2].replace("\\[", "[").replace("\\]", "]")
            chains.setdefault(chain, []).append((position, name, fields[3], int(fields[4])))

    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    problems = []
    listed = set()
    for chain, flops in sorted(chains.items()):
        domain = "ring_clk" if chain == RING_CHAIN else "clk"
        if [flop[0] for flop in flops] != list(range(len(flops))):
            raise CheckError(f"{path}: chain {chain} positions are not 0 to {len(flops) - 1} in order")
        for position, name, flop_domain, inverted in flops:
            if name not in instances:
                raise CheckError(f"{path}: chain {chain} position {position}: {name} is not in the netlist")
            if not SCAN_FLOP.match(instances[name]):
                raise CheckError(f"{path}: chain {chain} position {position}: {name} is a {instances[name]}")
            if flop_domain != domain:
                problems.append(f"chain {chain} position {position} is listed in {flop_domain}, not {domain}")
            if name in listed:
                problems.append(f"{name} is listed twice")
            listed.add(name)
            # every scan flop drives the chain from QN, so the flag alternates
            if position > 0 and inverted == flops[position - 1][3]:
                problems.append(f"chain {chain} position {position}: inversion flag does not alternate")
    missing = sorted(name for name, cell in instances.items() if SCAN_FLOP.match(cell) and name not in listed)
    if missing:
        problems.append(f"{len(missing)} scan flops of the netlist are in no chain, such as {missing[0]}")
    return chains, problems


def escaped(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


def write_bench_include(chains, path, probes_per_chain):
    lengths = [len(chains[k]) for k in range(CHAIN_COUNT)]
    # scan_in reaches scan_out inverted by the first flop's QN and the inversions listed after it
    inverts = [1 - chains[k][0][3] for k in range(CHAIN_COUNT)]
    lines = [
        f"localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam bit CHAIN_INVERTS [{CHAIN_COUNT}] = '{{{', '.join(map(str, inverts))}}};",
        f"localparam int LONGEST_CHAIN = {max(lengths)};",
        "",
        "task automatic check_probes(input int chain, input int cycle);",
        "  case (chain)",
    ]
    # probed flops: both ends and evenly spaced ones between
    for chain in range(CHAIN_COUNT):
        flops = chains[chain]
        picks = sorted({round(i * (len(flops) - 1) / (probes_per_chain - 1)) for i in range(probes_per_chain)})
        lines.append(f"    {chain}: begin")
        for position in picks:
            _, name, _, inverted = flops[position]
            lines.append(f"      check_probe(cycle, {chain}, {position}, 1'b{inverted}, dut.{escaped(name)}.QN);")
        lines.append("    end")
    lines += ["    default: ;", "  endcase", "endtask"]
    Path(path).write_text("\n".join(lines) + "\n")
    return lengths, inverts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--simulator", required=True, help="simulator command line, without files and top")
    parser.add_argument("--probes", type=int, default=9, help="flops per chain whose QN is compared")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / "sim.log"
    log.unlink(missing_ok=True)
    try:
        require_file(args.netlist, "netlist")
        require_file(args.chains, "chain list")
        require_file(args.sram_model, "SRAM model")
        require_file(args.bench, "testbench")
        for name in CELL_FILES:
            require_file(Path(args.cell_models) / name, "cell model")

        instances = read_instances(args.netlist)
        chains, problems = read_chains(args.chains, instances)
        for problem in problems[:10]:
            print(f"scan_sim: FAIL: {args.chains}: {problem}")
        lengths, inverts = write_bench_include(chains, out / "scan_chains.svh", args.probes)
        for chain in range(CHAIN_COUNT):
            print(f"scan_sim: chain {chain} length {lengths[chain]} "
                  f"{'inverting' if inverts[chain] else 'non-inverting'}")

        write_cell_wrappers(instances.values(), args.cell_models, out / "cells_vt.v")
        write_file_list(out / "files.f", args.cell_models,
                        [out / "cells_vt.v", args.sram_model, args.netlist, args.bench])
        command = shlex.split(args.simulator) + [f"+incdir+{out}", "-f", str(out / "files.f"),
                                                 "--top", "scan_shift_tb"]
        (out / "sim.cmd").write_text(shlex.join(command) + "\n")
        seconds = run_simulation(command, log, "SCAN SHIFT PASS", args.timeout)
    except CheckError as error:
        print(f"scan_sim: FAIL: {error}")
        if log.is_file():
            for line in log.read_text(errors="replace").splitlines():
                if "FAIL" in line or "holds" in line:
                    print(line)
        return 1

    if problems:
        print(f"scan_sim: FAIL: shift passes, but the chain list has {len(problems)} faults")
        return 1
    print(f"scan_sim: PASS, {CHAIN_COUNT} chains, {sum(lengths)} flops, simulation {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
