Release 1.0
===========

Release 1.0 of the router is the layout built from commit 75bf753, whose flow is that of
commit 4585a25 and whose sign-off record was renewed for that layout. The whole sign-off
run in release mode, from a clean clone with an empty build folder, gave SIGNOFF PASS
with 30 checks passed and none open. Later commits change only the documents, the
pictures and runs/.

The layout
----------

Three changes made a new layout after the one signed off at 8398449
(runs/signoff_pass.rst). The outline is fixed in the flow's settings (die 127.98 x
261.36 um, core 123.66 x 257.04 um), and the floorplan check fails on any other. The
routed stages take their parasitics from the extraction that sign-off runs, and the ECO
stage reads its port budgets after it, so its FF hold figure means what sign-off reads
(runs/hold_correlation.rst). The scan chains are reordered behind the clock tree with
each chain's last flop kept in place (runs/hold_buffers.rst). The ECO stage closed at SS
setup +26.9 ps and FF hold +9.0 ps, with 7,197 hold cells among 69,544 placed cells.

The record
----------

The figures that moved were written to runs/signoff.csv (commit 75bf753) by a run of
every check except the four that read the constraint audit, on the same layout
(signoff_record in runs/runs.csv)::

    signoff run signoff/trunkfish_rtr.toml --only <every check but clocks,sdc,constrained,exceptions> -j 8 --record

It passed all 26 checks it ran in 29 minutes. The audit's four figures (timed and
excepted endpoints, exceptions, maximum delays) stayed as recorded by the earlier whole
run. A whole run with ``--record`` was not made, because the audit alone takes two hours.
The release run below compared all 18 figures with the record.

The release run
---------------

A clean clone of the repository, with an empty build folder, first built every stage
and ran the project's own checks at 4585a25, then moved to 75bf753, which changes only
runs/signoff.csv, and ran the release::

    make lib audit-selftest && make gds && make layout-check
    make audit AUDIT_NETLIST=build/layout/final.v && make gatesim NETLIST=build/layout/final.v
    make views
    git pull
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran the own checks and the views again, rebuilt no layout stage, and
then ran ``signoff run signoff/trunkfish_rtr.toml -j 8 --release``. The clone's final
DEF, final netlist and scan chain list were byte for byte those of the working build
from which the hand-off views and the record came. The sign-off run took about 2 hours
and 13 minutes, almost all of it in the four checks that read the constraint audit
(7,894 to 7,902 s). The report ends::

    PASS  slack        36 of 36 items passed, 924 s
    PASS  power        4 of 4 items passed, 1421 s
    PASS  gatesim      24 of 24 items passed, 1696 s
    PASS  routing      6 of 6 items passed, 1744 s
    PASS  drc          3 of 3 items passed, 1896 s
    PASS  ir           2 of 2 items passed, 1941 s
    PASS  mutants      2 of 2 items passed, 1954 s
    PASS  exceptions   3 of 3 items passed, 7894 s
    PASS  clocks       16 of 16 items passed, 7895 s
    PASS  constrained  19 of 19 items passed, 7896 s
    PASS  sdc          21 of 21 items passed, 7902 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 60 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trunkfish_rtr: 30 passed; not applicable: lock, frozen, antenna, levels

and its main items read::

    setup/func/SS      0.031815 ns, u_input_xp.head_route[12]$_SDFFE_PP0P_/QN to u_input_yp.count[9]$_SDFF_PP0_/D
    hold/func/SS       0.028547 ns, ring_rst_n to u_ring_reset_sync.stage1_q$_DFF_P_/D
    hold/func/TT       0.017928 ns, u_output_yp.credit_ok[0]$_SDFF_PP0_/QN to u_output_ym.credit_ok[3]$_SDFF_PP0_/SI
    hold/func/FF       0.008563 ns, u_input_xp.in_flit[53]$_DFF_P_/QN to ...u_sram.u_macro/wdata_in[53]
    setup/shift/SS     4.9337 ns, ring_in_data[60] to u_ring_node.word_data[10]$_DFFE_PP_/D
    port_skew/func/SS/clk  0.013711 ns (at most 0.04545); 0 of 3803 port registers over
    slew/func/TT       37.952 ps (at most 60); 0 of 15956 pins over
    ir drop/VDD        1.9573 %, ir drop/VSS 2.0829 % (at most 3)
    power total        153.8 mW on the run test=workload
    mutants            28 of 30 and 20 of 20 caught
    faults             5 of 5 caught; rebuilt 2 of 2 equal

The project's own checks passed in the same clone before the run: the floorplan check (7
of 7, and the moved outline rejected), the cell audit (0 removed cells, SLVT 1.32%), the
scan shift run (16 chains, 15,956 flops) and the four-state reset run (49 control
outputs known).

Not applicable and not judged
-----------------------------

``lock`` had nothing to compare in the clone, which has no locked folder beside it; in
the working checkout it passed (signoff_record). ``frozen`` has no ECO configuration to
check, ASAP7 has no antenna rules, and no macro is a hardened block. The DRC deck ran on
71 of the die's 351 windows, and 70,089 markers in 12 rules that stock blocks also break
were not judged. The SRAMs have no layout and were taken as their LEF pins, and every
figure through them (SRAM paths, power, IR drop) rests on their typical-only view.

Before and after
----------------

=========================  =====================  ======================
figure                     signed off (8398449)   release 1.0 (4585a25)
=========================  =====================  ======================
setup slack, SS            +43.3 ps               +31.8 ps
hold slack, SS / TT / FF   +26.2 / +16.5 / +5.8   +28.5 / +17.9 / +8.6 ps
port register skew, SS     12.4 ps                13.7 ps
clock pin slew, TT         36.8 ps                38.0 ps
placed cells               72,688                 69,544
hold cells                 10,301                 7,197
routed wire                803,924 um             831,914 um
IR drop VDD / VSS          1.96 / 2.08%           1.96 / 2.08%
power, workload            153.7 mW               153.8 mW
=========================  =====================  ======================
