#!/usr/bin/env python3
"""Prove every state point of a netlist equal to that of a reference netlist.

Registers of the same name in both are taken to hold the same state, and each register's
next state, each clock gate's enable, each macro input and each output is proved equal
over its combinational cone by a miter and the equivalence checker's SAT solver. Scan
inputs of the flops and the scan outputs, which only a stitched netlist has, are left
out, so the proof holds in functional mode.
"""

import argparse
import glob
import multiprocessing
import sys

from eco_cones import Netlist, Prover, read_liberty, rtl_name

CONTEXT = {}


def points_of(netlist):
    points = {}
    for owner, pin, net in netlist.state_points():
        if owner != "port" and netlist.instances[owner][0].startswith("SDF") and pin in ("SI", "SE"):
            continue
        if owner == "port" and pin.startswith("scan_out"):
            continue
        points.setdefault(("port", pin) if owner == "port" else (rtl_name(owner), pin), []).append(net)
    return points


def prove(key):
    context = CONTEXT
    result = True
    for net in context["candidate"][key]:
        verdict = context["prover"].equal(context["netlist"], net, context["reference"], context["golden"][key][0])
        if verdict is not True:
            return key, verdict
    return key, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--proof-seconds", type=float, default=300)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    libraries = []
    for pattern in arguments.liberty:
        libraries.extend(sorted(glob.glob(pattern)))
    liberty = read_liberty(libraries)
    netlist = Netlist(arguments.netlist, liberty)
    reference = Netlist(arguments.reference, liberty)
    candidate = points_of(netlist)
    golden = points_of(reference)
    missing = sorted(set(golden) - set(candidate))
    extra = sorted(set(candidate) - set(golden))

    CONTEXT.update(prover=Prover(arguments.work, arguments.proof_seconds), netlist=netlist,
                   reference=reference, candidate=candidate, golden=golden)
    keys = sorted(set(golden) & set(candidate))
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        results = pool.map(prove, keys, chunksize=16)
    differ = [key for key, verdict in results if verdict is False]
    undecided = [key for key, verdict in results if verdict is None]

    lines = [f"netlist     {arguments.netlist}", f"reference   {arguments.reference}",
             f"points      {len(keys)} compared, {len(missing)} missing, {len(extra)} extra",
             f"proved      {len(keys) - len(differ) - len(undecided)}",
             f"differ      {len(differ)}", f"undecided   {len(undecided)}"]
    for key in differ[:50]:
        lines.append(f"differs     {key[0]}/{key[1]}")
    for key in undecided[:50]:
        lines.append(f"undecided   {key[0]}/{key[1]}")
    for key in missing[:50]:
        lines.append(f"missing     {key[0]}/{key[1]}")
    for key in extra[:50]:
        lines.append(f"extra       {key[0]}/{key[1]}")
    passed = not differ and not undecided and not missing and not extra
    lines.append("result      " + ("PASS" if passed else "FAIL"))
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[2:6] + lines[-1:]))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
