#!/usr/bin/env python3
"""Functional ECO patch of a routed database at one rectification net.

The database netlist and the flat synthesis of the patched RTL are simulated from the same
random register and input values. The state points whose value moves are found, and every
combinational net of the database that reaches all of them is tried as the one net to
replace: its loads take a value of the new netlist, and the patch is right if every state
point that the net reaches then has its new value. Of the nets that are right, the one whose
new value is built with the fewest new cells wins, each built from database nets of equal
value where they exist. Every state point behind the net is then proved equal to the flat
synthesis, and the edits are written as a Tcl script.
"""

import argparse
import collections
import glob
import json
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import Netlist, Patch, Prover, read_liberty, rtl_name, simulate, state_values  # noqa: E402


# two-input gates that the patch may take, in order of preference
GATES = [
    ("AND2x2_ASAP7_75t_R", lambda a, b, mask: a & b),
    ("NAND2x1_ASAP7_75t_R", lambda a, b, mask: ~(a & b) & mask),
    ("OR2x2_ASAP7_75t_R", lambda a, b, mask: a | b),
    ("NOR2x1_ASAP7_75t_R", lambda a, b, mask: ~(a | b) & mask),
]

# three-input gates, tried with the replaced net on their first input
GATES3 = [
    ("AND3x1_ASAP7_75t_R", lambda a, b, c, mask: a & b & c),
    ("OR3x1_ASAP7_75t_R", lambda a, b, c, mask: a | b | c),
]

# scan twin of each register that synthesis gives
SCAN_TWIN = {"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R", "DFFHQNx2_ASAP7_75t_R": "SDFHx2_ASAP7_75t_R",
             "DFFHQNx3_ASAP7_75t_R": "SDFHx3_ASAP7_75t_R"}


def compile_cells(netlist):
    functions = {}
    for name, (cell, pins) in netlist.instances.items():
        if netlist.is_state(name):
            continue
        info = netlist.liberty[cell]
        inputs = [pin for pin in info["pins"] if info["pins"][pin] != "output"]
        for pin, net in pins.items():
            if netlist.direction(cell, pin) == "output" and (cell, pin) not in functions:
                functions[(cell, pin)] = eco_cones.compile_function(info["functions"][pin], inputs)
    return functions


def fanout(netlist, net):
    """Combinational cells behind a net in evaluation order, and the state points it reaches."""
    points = set()
    seen_nets = {net}
    stack = [net]
    reached = set()
    while stack:
        current = stack.pop()
        for inst, pin in netlist.loads.get(current, []):
            if netlist.is_state(inst):
                points.add((rtl_name(inst), pin))
                continue
            if inst in reached:
                continue
            reached.add(inst)
            cell, pins = netlist.instances[inst]
            for other_pin, other_net in pins.items():
                if netlist.direction(cell, other_pin) == "output" and other_net not in seen_nets:
                    seen_nets.add(other_net)
                    stack.append(other_net)
        if current in netlist.outputs:
            points.add(("port", current))
    # evaluation order: a cell after every reached cell that drives one of its inputs
    order = []
    placed = set()
    driven_by = {}
    for inst in reached:
        cell, pins = netlist.instances[inst]
        for pin, other_net in pins.items():
            if netlist.direction(cell, pin) == "output":
                driven_by[other_net] = inst

    def visit(inst, trail):
        if inst in placed:
            return
        if inst in trail:
            sys.exit(f"eco_rectify: loop through {inst}")
        trail.add(inst)
        cell, pins = netlist.instances[inst]
        for pin, other_net in pins.items():
            if netlist.direction(cell, pin) != "output" and other_net in driven_by and other_net != net:
                visit(driven_by[other_net], trail)
        trail.discard(inst)
        placed.add(inst)
        order.append(inst)

    for inst in sorted(reached):
        visit(inst, set())
    # the net itself keeps its value, only its loads move
    return order, points, seen_nets - {net}


def resimulate(netlist, functions, cells, values, net, value, mask):
    changed = {net: value}
    for inst in cells:
        cell, pins = netlist.instances[inst]
        arguments = {pin: changed.get(other, values[other]) for pin, other in pins.items()
                     if netlist.direction(cell, pin) != "output"}
        for pin, other in pins.items():
            if netlist.direction(cell, pin) == "output":
                changed[other] = eval(functions[(cell, pin)], {}, arguments) & mask
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database-netlist", required=True)
    parser.add_argument("--new-netlist", required=True, help="flat synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--blocks", type=int, default=32, help="blocks of 64 random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seeds", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--max-cells", type=int, default=8, help="most new cells that the patch may take")
    parser.add_argument("--options", type=int, default=8, help="most options checked and proved")
    parser.add_argument("--work", required=True, help="folder for the proofs' files")
    parser.add_argument("--proof-seconds", type=float, default=120)
    parser.add_argument("--proof-jobs", type=int, default=4)
    parser.add_argument("--scope", action="append", default=[],
                        help="instance prefix: every state point that reads a register under it is proved too")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    libraries = []
    for pattern in arguments.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"eco_rectify: no liberty file matches {pattern}")
        libraries.extend(found)
    liberty = read_liberty(libraries)
    old = Netlist(arguments.database_netlist, liberty)
    new = Netlist(arguments.new_netlist, liberty)

    width = 64
    mask = (1 << (width * arguments.blocks)) - 1

    def leaves_of(seed):
        cache = {}

        def leaf_value(key):
            if key not in cache:
                cache[key] = eco_cones.patterns(key, seed, arguments.blocks, width)
            return cache[key]
        return leaf_value

    least = max(16, width * arguments.blocks // 200)

    def telling(value):
        ones = bin(value).count("1")
        return least <= ones <= width * arguments.blocks - least

    leaf_value = leaves_of(arguments.seed)
    old_values = simulate(old, leaf_value, mask)
    new_values = simulate(new, leaf_value, mask)
    old_points = state_values(old, old_values)
    new_points = state_values(new, new_values)

    # registers that only the new netlist has join the patch; their outputs are leaves of
    # the simulation, so the database is given them by name
    old_registers = {rtl_name(name) for name in old.instances if old.is_state(name)}
    new_registers = {}
    for name in sorted(new.instances):
        if new.is_state(name) and rtl_name(name) not in old_registers:
            cell, pins = new.instances[name]
            if cell not in SCAN_TWIN or set(pins) != {"CLK", "D", "QN"}:
                sys.exit(f"eco_rectify: new register {name} is a {cell}, which has no scan twin here")
            output = f"{arguments.prefix}r{len(new_registers)}_qn"
            new_registers[name] = output
            old_values[output] = new_values[pins["QN"]]
    if new_registers:
        print(f"eco_rectify: {len(new_registers)} registers are new: {sorted(new_registers)}")
    missing = sorted(key for key in set(new_points) ^ set(old_points)
                     if not any(key[0] == rtl_name(name) for name in new_registers))
    if missing:
        sys.exit(f"eco_rectify: {len(missing)} state points are in one netlist only, such as {missing[:3]}")
    changed = sorted(key for key in new_points if key in old_points and old_points[key] != new_points[key])
    if not changed:
        sys.exit("eco_rectify: no state point moves")
    for key in changed:
        if key[0] == "port":
            sys.exit(f"eco_rectify: output port {key[1]} moves")
        if len(new_points[key]) != 1:
            sys.exit(f"eco_rectify: state point {key} has several values in the new netlist")
    print(f"eco_rectify: {len(changed)} state points move, such as {changed[:3]}")

    # database nets that reach every moving point
    point_nets = collections.defaultdict(list)
    for owner, pin, net in old.state_points():
        key = ("port", pin) if owner == "port" else (rtl_name(owner), pin)
        point_nets[key].append(net)
    common = None
    memo = {}
    for key in changed:
        nets = set()
        for net in point_nets[key]:
            cells, leaves = old.cone(net, memo)
            for inst in cells:
                cell, pins = old.instances[inst]
                nets.update(other for pin, other in pins.items() if old.direction(cell, pin) == "output")
        common = nets if common is None else common & nets
    candidates = sorted(net for net in common if not net.startswith("clknet"))
    print(f"eco_rectify: {len(candidates)} database nets reach every moving point")

    # values that the new netlist offers, from its cones of the moving points
    new_memo = {}
    offered = {}
    new_point_nets = {}
    for owner, pin, net in new.state_points():
        new_point_nets[("port", pin) if owner == "port" else (rtl_name(owner), pin)] = net
    for key in changed:
        cells, leaves = new.cone(new_point_nets[key], new_memo)
        for inst in sorted(cells):
            cell, pins = new.instances[inst]
            for pin, net in pins.items():
                if new.direction(cell, pin) == "output" and telling(new_values[net]):
                    offered.setdefault(new_values[net], (net, False))
                    offered.setdefault(~new_values[net] & mask, (net, True))
    old_by_value = {}
    for net, value in sorted(old_values.items()):
        old_by_value.setdefault(value, net)
    fresh = {value: source for value, source in offered.items() if value not in old_by_value}
    print(f"eco_rectify: the new netlist offers {len(fresh)} values that no database net has")

    # every candidate net tried with every fresh value
    functions = compile_cells(old)
    expected = {key: next(iter(values)) for key, values in new_points.items() if len(values) == 1}
    right = []
    required_of = {}
    for net in candidates:
        cells, points, tainted = fanout(old, net)
        if not set(changed) <= points:
            continue
        for value, source in sorted(fresh.items(), key=lambda item: (item[1][0], item[1][1])):
            result = resimulate(old, functions, cells, old_values, net, value, mask)
            good = all(result.get(point_net, old_values[point_net]) == expected.get(key)
                       for key in points for point_net in point_nets[key])
            if good:
                right.append((net, value, source, tainted))

        # the value that the net must take pattern by pattern: where only one of its two
        # values gives every point behind it the new value, that one is required
        feasible = []
        for constant in (mask, 0):
            result = resimulate(old, functions, cells, old_values, net, constant, mask)
            ok = mask
            for key in points:
                for point_net in point_nets[key]:
                    ok &= ~(result.get(point_net, old_values[point_net]) ^ expected[key]) & mask
            feasible.append(ok)
        ones, zeros = feasible
        if ones | zeros == mask:
            required_of[net] = (ones & ~zeros, ones ^ zeros, tainted)
    print(f"eco_rectify: {len(right)} pairs of net and value of the new netlist take the change, "
          f"and {len(required_of)} nets can take it by a value of their own")
    if not right and not required_of:
        sys.exit("eco_rectify: no single database net takes the change")

    # cost of each: cells copied from the new netlist, cut at database nets of equal value
    # outside the replaced net's fan-out
    def plan(net, source, tainted):
        reusable = {}
        for other, value in sorted(old_values.items()):
            if other in tainted or other not in old.drivers or other.startswith("clknet"):
                continue
            inst, pin = old.drivers[other]
            cell = old.instances[inst][0]
            if cell.startswith(("ICG", "TAPCELL")):
                continue
            if old.is_state(inst) and pin != "QN":
                continue
            reusable.setdefault(value, other)
        copies = []
        cut = {}

        def build(new_net):
            if new_net in cut:
                return
            value = new_values[new_net]
            if value in reusable and telling(value):
                cut[new_net] = reusable[value]
                return
            driver = new.drivers.get(new_net)
            if driver is not None and driver[0] in new_registers:
                cut[new_net] = new_registers[driver[0]]
                return
            if driver is None or new.is_state(driver[0]):
                cut[new_net] = None
                return
            inst, pin = driver
            cell, pins = new.instances[inst]
            for other_pin, other in sorted(pins.items()):
                if new.direction(cell, other_pin) != "output":
                    build(other)
            cut[new_net] = ("copy", inst)
            copies.append(inst)

        build(source[0])
        unresolved = [n for n, where in cut.items() if where is None]
        cost = len(copies) + (1 if source[1] else 0)
        return cost, copies, cut, unresolved

    # One two-input gate on database nets serves where it can, the replaced net among them,
    # in place of the new netlist's own structure. The nets tried are those of the moving
    # points' cones and the registers that those cones read.
    near = set()
    for key in changed:
        for point_net in point_nets[key]:
            cells, leaves = old.cone(point_net, memo)
            for inst in cells:
                cell, pins = old.instances[inst]
                near.update(other for pin, other in pins.items())
    for inst in list(old.drivers.get(n, (None,))[0] for n in list(near)):
        if inst is not None and old.is_state(inst):
            cell, pins = old.instances[inst]
            near.update(other for pin, other in pins.items() if pin == "QN")
    near.update(new_registers.values())

    def gate_plan(net, required, care, tainted):
        usable = sorted(n for n in near if n in old_values and n not in tainted and not n.startswith("clknet")
                        and telling(old_values[n]))
        found = []
        for cell, combine in GATES:
            if cell not in liberty:
                continue
            for position, first in enumerate(usable):
                for second in usable[position + 1:]:
                    if (combine(old_values[first], old_values[second], mask) ^ required) & care == 0:
                        found.append((cell, first, second))
        for cell, combine in GATES3:
            if cell not in liberty:
                continue
            for position, second in enumerate(usable):
                for third in usable[position + 1:]:
                    if (combine(old_values[net], old_values[second], old_values[third], mask) ^ required) & care == 0:
                        found.append((cell, net, second, third))
        return found

    # options: one gate, or the new netlist's own logic copied, cut at database nets
    options = []
    for net, (required, care, tainted) in sorted(required_of.items()):
        for rank, gate in enumerate(gate_plan(net, required, care, tainted)):
            options.append((1, len(old.loads.get(net, [])), net, rank, gate, None, [], {}))
    for rank, (net, value, source, tainted) in enumerate(right):
        cost, copies, cut, unresolved = plan(net, source, tainted)
        if not unresolved:
            options.append((cost, len(old.loads.get(net, [])), net, rank, None, source, copies, cut))
    if not options:
        sys.exit("eco_rectify: no option can be built from database nets")
    options.sort(key=lambda option: option[:4])
    print(f"eco_rectify: {len(options)} options, the cheapest of {options[0][0]} cells")

    # the data input of each new register, built from database nets too
    register_cost = 0
    register_copies = []
    register_cut = {}
    for name in new_registers:
        input_cost, input_copies, input_cut, unresolved = plan(None, (new.instances[name][1]["D"], False), set())
        if unresolved:
            sys.exit(f"eco_rectify: the data input of {name} can't be built from database nets")
        register_copies += [inst for inst in input_copies if inst not in register_copies]
        register_cut.update(input_cut)
        register_cost += input_cost + 1
    prover = Prover(arguments.work, arguments.proof_seconds)
    for new_net, where in sorted(register_cut.items()):
        if isinstance(where, str) and where not in new_registers.values() and \
                prover.equal(new, new_net, old, where) is not True:
            sys.exit(f"eco_rectify: {where} is not proved equal to {new_net} of the new netlist")

    def build_patch(option):
        cost, load_count, net, rank, gate, source, copies, cut = option
        patch = Patch(old, arguments.prefix)
        net_of = {new_net: where for new_net, where in {**register_cut, **cut}.items() if isinstance(where, str)}
        for name, register_output in new_registers.items():
            net_of[new.instances[name][1]["QN"]] = patch.new_net(("register", name), register_output)
        for inst in register_copies + [inst for inst in copies if inst not in register_copies]:
            cell, pins = new.instances[inst]
            for pin, other in pins.items():
                if new.direction(cell, pin) == "output":
                    net_of.setdefault(other, patch.new_net(("copy", other)))
            connections = {pin: net_of[other] for pin, other in pins.items()}
            patch.cells.append((cell, f"{arguments.prefix}g{len(patch.cells)}", connections))

        # each new register on the clock leaf of the standing register that feeds it most
        for name, register_output in new_registers.items():
            cell, pins = new.instances[name]
            votes = collections.Counter()
            cells, leaves = new.cone(pins["D"], {})
            for leaf in leaves:
                if leaf[0] == "state" and new.instances[leaf[1]][1].get("CLK") == pins["CLK"]:
                    for standing in sorted(n for n in old.instances if rtl_name(n) == rtl_name(leaf[1])):
                        votes[standing] += 1
            if not votes:
                sys.exit(f"eco_rectify: no standing register of the same clock feeds {name}")
            reference = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            patch.registers.append((SCAN_TWIN[cell], name, {"QN": register_output, "D": net_of[pins["D"]],
                                                             "CLK": old.instances[reference][1]["CLK"]}))
            patch.clock_peers[name] = [reference]

        if gate:
            result_net = patch.new_net(("gate", net), f"{arguments.prefix}n{len(patch.nets)}")
            patch.cells.append((gate[0], f"{arguments.prefix}g{len(patch.cells)}",
                                {**dict(zip("ABC", gate[1:])), "Y": result_net}))
        else:
            result_net = net_of[source[0]]
            if source[1]:
                output = patch.new_net(("inverter", result_net), f"{arguments.prefix}i0_y")
                patch.cells.append(("INVx1_ASAP7_75t_R", f"{arguments.prefix}i0", {"A": result_net, "Y": output}))
                result_net = output
        if net in old.outputs:
            sys.exit(f"eco_rectify: net {net} is an output port")
        for inst, pin in old.loads.get(net, []):
            patch.moves.append((inst, pin, result_net))
        return patch, result_net, cost + register_cost

    # Options are taken cheapest first. Each is checked on other patterns and then proved
    # on every state point behind it and every point that reads the scope; the first that
    # is proved wins.
    chosen = None
    for option in options[:arguments.options]:
        patch, result_net, cost = build_patch(option)
        if cost > arguments.max_cells:
            print(f"eco_rectify: the next option takes {cost} cells, more than {arguments.max_cells}")
            break
        patched = patch.apply()
        differ = []
        for seed in arguments.check_seeds:
            check_leaf = leaves_of(seed)
            patched_points = state_values(patched, simulate(patched, check_leaf, mask))
            new_check = state_values(new, simulate(new, check_leaf, mask))
            differ += sorted(key for key in new_check if patched_points.get(key) != new_check[key])
        if differ:
            print(f"eco_rectify: option on {option[2]} ({option[4] or option[5][0]}): {len(differ)} state points "
                  f"differ on other patterns, such as {differ[:2]}")
            continue
        cells, points, tainted = fanout(patched, result_net)
        scoped = set()
        for netlist in (patched, new):
            cone_memo = {}
            for owner, pin, point_net in netlist.state_points():
                if owner == "port" and pin.startswith("scan_out"):
                    continue
                if owner != "port" and netlist.instances[owner][0].startswith("SDF") and pin in ("SI", "SE"):
                    continue
                key = ("port", pin) if owner == "port" else (rtl_name(owner), pin)
                if key not in new_point_nets:
                    continue
                cells, leaves = netlist.cone(point_net, cone_memo)
                if any(leaf[0] == "state" and any(rtl_name(leaf[1]).startswith(prefix) for prefix in arguments.scope)
                       for leaf in leaves):
                    scoped.add(key)
        added_points = {key for key in new_point_nets if key[1] == "D"
                        and any(key[0] == rtl_name(name) for name in new_registers)}
        to_prove = sorted(points | set(changed) | scoped | added_points)
        patched_points_net = {}
        for owner, pin, point_net in patched.state_points():
            patched_points_net.setdefault(("port", pin) if owner == "port" else (rtl_name(owner), pin),
                                          []).append(point_net)
        eco_cones.PROOF_CONTEXT.update(prover=prover, patched=patched, new=new, nets=patched_points_net,
                                       flat=new_point_nets)
        with multiprocessing.get_context("fork").Pool(arguments.proof_jobs) as pool:
            results = pool.map(eco_cones.prove_point, to_prove, chunksize=4)
        unproved = [key for key, result in zip(to_prove, results) if not result]
        print(f"eco_rectify: option on {option[2]}: {len(to_prove) - len(unproved)} of {len(to_prove)} state "
              f"points behind the patch proved equal to the new netlist")
        if not unproved:
            chosen = option
            break
    if chosen is None:
        sys.exit("eco_rectify: no option is proved")
    cost, load_count, net, rank, gate, source, copies, cut = chosen

    patch.write_tcl(arguments.tcl, "scan_en")
    report = {
        "moving_points": [f"{owner}/{pin}" for owner, pin in changed],
        "candidate_nets": len(candidates),
        "options": len(options),
        "replaced_net": net,
        "replaced_net_loads": load_count,
        "gate": list(gate) if gate else None,
        "new_netlist_net": source[0] if source else None,
        "cells": [[cell, name, pins] for cell, name, pins in patch.cells],
        "registers": [[cell, name, pins] for cell, name, pins in patch.registers],
        "reused_nets": {new_net: where for new_net, where in sorted({**register_cut, **cut}.items())
                        if isinstance(where, str)},
        "moved_pins": [[inst, pin, target] for inst, pin, target in patch.moves],
        "proved_points": len(to_prove),
        "registers_behind": sorted({owner for owner, pin in points if owner != "port"}),
    }
    json.dump(report, open(arguments.report, "w"), indent=1)
    print(f"eco_rectify: {len(patch.cells)} cells and {len(patch.registers)} registers added, "
          f"{len(patch.moves)} pins moved")


if __name__ == "__main__":
    main()
