Release 1.2
===========

Release 1.2 of the router is the layout built by the flow of commit c774f6c (07fa845
changes only comments of the clock tree stage), with the sign-off record of commit
4cd23d6, which was renewed for that layout. It changes the clock tree, the clock arrival
at the input registers and the layout's repair, not the function: the RTL is frozen at
cd81129 as for 1.0 and 1.1, and the outline, the port budgets, the derates, the
uncertainty and the constraints are those of 1.0. The whole sign-off run in release
mode, from a clean clone beside the locked folder, gave SIGNOFF PASS with 31 checks passed, the lock among them, the record compared
(20 of 20) and none open. Where the power
went, the tries and the figures of 1.0, 1.1 and 1.2 are in the power record (Power of
trunkfish_rtr); later commits change only the documents and runs/.

The record
----------

The record was renewed by two runs on the layout of c774f6c in the working checkout
(rows signoff_record12 and signoff_audit12 of runs/runs.csv), side by side::

    signoff run signoff/trunkfish_rtr.toml -j 8 --record --out build/signoff_record12 \
      --only <every check but clocks,sdc,constrained,exceptions>
    signoff run signoff/trunkfish_rtr.toml -j 6 --record --out build/signoff_audit12 \
      --only clocks,sdc,constrained,exceptions

The first passed its 26 checks in 22 minutes, with the lock judged against the locked
folder, and wrote 14 figures. The second passed the four checks of the constraint audit
in 57 minutes and wrote its four figures. The constraints are those of 1.1, but the
970 fewer gate copies take their enable and test enable pins away, so the timed
endpoints fell from 73,894 to 71,954 (-2.6%, more than the record's 2%), and the audit
had to be recorded again as for 1.1. Both runs wrote into runs/signoff.csv, which then
held the figures of both.

The release run
---------------

A clean clone of the repository at commit 07fa845, with an empty build folder and placed
beside the locked folder, first built every stage and ran the project's own checks, then
moved to 4cd23d6, which changes only runs/, and ran the release::

    make lib audit-selftest && make gds && make layout-check
    make audit AUDIT_NETLIST=build/layout/final.v && make gatesim NETLIST=build/layout/final.v
    make views
    git pull
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran the own checks and the views again, rebuilt no layout stage, and then
ran ``signoff run signoff/trunkfish_rtr.toml -j 8 --release``. The clone's final DEF, final
netlist and scan chain list were byte for byte those of the working build from which the
record, the clock reports and the hand-off views came. The sign-off run took 1 hour and 3
minutes, most of it in the four checks that read the constraint audit (3,733 to 3,742
s). The report ends::

    PASS  macros       7 of 7 items passed, 623 s
    PASS  power        4 of 4 items passed, 889 s
    PASS  slack        36 of 36 items passed, 890 s
    PASS  routing      6 of 6 items passed, 938 s
    PASS  gatesim      24 of 24 items passed, 941 s
    PASS  drc          3 of 3 items passed, 1074 s
    PASS  mutants      2 of 2 items passed, 1110 s
    PASS  ir           2 of 2 items passed, 1132 s
    PASS  exceptions   3 of 3 items passed, 3733 s
    PASS  clocks       16 of 16 items passed, 3733 s
    PASS  constrained  19 of 19 items passed, 3734 s
    PASS  sdc          21 of 21 items passed, 3742 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 30 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trunkfish_rtr: 31 passed; not applicable: frozen, antenna, levels

and its main items read::

    setup/func/SS      0.03697 ns, u_input_ep.count[14]$_SDFF_PP0_/QN to u_input_ep.pending[18]$_SDFF_PP0_/D
    hold/func/SS       0.031297 ns, inj_flit[233] to u_input_lc.in_flit[233]$_DFF_P_/D
    hold/func/TT       0.018837 ns, inj_flit[165] to u_input_lc.in_flit[165]$_DFF_P_/D
    hold/func/FF       0.008669 ns, u_input_xp.in_flit[178]$_DFF_P_/QN to
                       u_input_xp.u_vc_buffer.g_slice[2].u_sram.u_macro/wdata_in[50]
    setup/shift/SS     4.9118 ns, ring_in_data[63] to u_ring_node.ring_out_data[17]$_DFFE_PP_/D
    port_skew/func/SS/clk  0.039485 ns (at most 0.04545), u_input_lc.in_flit[220]$_DFF_P_/CLK
                       at 0.1914, mean 0.2309; 0 of 3801 port registers over
    slew/func/TT       42.46 ps (at most 60); 0 of 15956 pins over
    ir drop/VDD        1.9529 %, ir drop/VSS 2.0414 % (at most 3)
    power total        151.9 mW on the run test=workload (clock network 7.84 mW)
    mutants            28 of 30 and 20 of 20 caught
    faults             5 of 5 caught; rebuilt 2 of 2 equal
    lock               0 of 12 locked files missing or changed; 0 pending rows off the list
    record             20 of 20 figures equal to runs/signoff.csv

The project's own checks passed in the same clone before the run: the floorplan check (7
of 7, and the moved outline rejected), the cell audit (0 removed cells, SLVT 0.76%), the
scan shift run (16 chains, 15,956 flops) and the four-state reset run (49 control
outputs known). ``make handoff`` in the clone after the run rebuilt the views from the
release layout; the LEF, the three timing views, the audit, the view comparison and the
abstract check equal those of the working build, the netlist equals the working build's
final netlist, the SPEF differs in its date line alone, and KLayout's layout comparison
found the GDS equal to the working build's.

After the run, signoff/pending was written with the three aims of 1.2 that were
missed (latest SS sink, workload power, hold cells), under keys of the project's own
that name no sign-off check; ``signoff run --only lock`` beside the locked folder passed
with it (lock_pending_12).

Not applicable and not judged
-----------------------------

``frozen`` has no ECO configuration to check, ASAP7 has no antenna rules, and no macro is
a hardened block. The DRC deck ran on 71 of the die's 351 windows, and 70,526 markers in
12 rules that stock blocks also break were not judged (72,190 in 1.1). The SRAMs have no
layout and were taken as their LEF pins, and every figure through them (SRAM paths,
power, IR drop) rests on their typical-only view.

Before and after
----------------

=========================  ======================  ======================  ======================
figure                     release 1.0 (4585a25)   release 1.1 (f95b678)   release 1.2 (c774f6c)
=========================  ======================  ======================  ======================
setup slack, SS            +31.8 ps                +38.0 ps                +37.0 ps
hold slack, SS / TT / FF   +28.5 / +17.9 / +8.6    +30.0 / +18.4 / +8.4    +31.3 / +18.8 / +8.7 ps
port register skew, SS     13.7 ps                 10.0 ps                 39.5 ps
clock pin slew, TT         38.0 ps                 38.8 ps                 42.5 ps
latest ``clk`` sink, SS    310.9 ps                238.7 ps                270.3 ps
placed cells               69,544                  69,116                  65,116
hold cells                 7,197                   6,036                   3,581
routed wire                831,914 um              835,291 um              822,934 um
IR drop VDD / VSS          1.96 / 2.08%            1.97 / 2.08%            1.95 / 2.04%
power, workload            153.8 mW                158.7 mW                151.9 mW
clock network power        8.7 mW                  13.8 mW                 7.8 mW
SLVT share                 1.32%                   0.99%                   0.76%
=========================  ======================  ======================  ======================

The latest sink comes from the clock reports of the clock tree and power records; every
other row of 1.2 from this run, the hold cells from ``scripts/hold_buffers.py`` and the
SLVT share from ``make audit``. The port register skew of 1.2 comes from the input
registers, which are clocked early on purpose and stay within the limit of 45.45 ps.
