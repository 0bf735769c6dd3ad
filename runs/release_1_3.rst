Release 1.3
===========

Release 1.3 of the router is the functional ECO of the allocator's age guard on the
routed layout of 1.2 (Functional ECO of release 1.3). The frozen design of 1.2 is built
first and signed off again with its own configuration, and the ECO stages then patch that
database and are signed off with the ECO configuration,
``signoff/trunkfish_rtr_eco1.toml``, which includes the locked limits unchanged. Both
sign-off runs were made in release mode by one ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of commit 986917f with an empty build folder, placed beside the locked
folder so that the lock was judged. Later commits add the probe of the ring node fault
L9, the hand-off views and the documents, and change none of the inputs of either
layout.

The release run
---------------

::

    git clone <repository> && cd <clone> && ln -s <empty folder> build
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` built the layout of 1.2 from the frozen sources and ran its own checks,
then ``signoff run signoff/trunkfish_rtr.toml -j 8 --release``; then the ECO: the proof of
the timed rule against the plain one with its self test, the ECO stages on the routed
1.2 database, the frozen table, ``make eco1-checks`` and ``signoff run
signoff/trunkfish_rtr_eco1.toml -j 8 --release``. The whole command took 2 hours and 15 minutes
and exited 0 (release_1_3 in runs/runs.csv).

The base configuration, 40 minutes, most of it in the four checks that read the
constraint audit::

    PASS  ir           2 of 2 items passed, 960 s
    PASS  exceptions   3 of 3 items passed, 2434 s
    PASS  clocks       16 of 16 items passed, 2434 s
    PASS  constrained  19 of 19 items passed, 2435 s
    PASS  sdc          21 of 21 items passed, 2440 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 22 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trunkfish_rtr: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of release 1.2 (SS setup +37.0 ps, hold +31.3, +18.8 and
+8.7 ps, port register skew 39.5 ps, clock pin slew 42.5 ps, 151.9 mW, static drop
2.04%), and the clone's final DEF, final netlist, synthesis netlist and scan chain list
equal those of the working build byte for byte. Its mutants are caught as in 1.2 (28 of
30 and 20 of 20).

The ECO build in the same clone gave a final DEF, netlist, scan chain list and frozen
table equal to those of the working build (eco1_port_final), and the frozen table equal
to the committed one. Its own checks passed: the rule proof EQUIVALENT (its self test on
a wrong order INCONCLUSIVE, exit 2, as before), the proof of all state points of the
routed netlist against the synthesis of the patched RTL (0 differ, 0 undecided; its self
test rejects the frozen layout), scan shift through 16 chains of 16,047 flops, the
four-state run (49 control outputs known after reset) and the cell audit (0 removed
cells, SLVT 0.26%). The ECO configuration's run took 51 minutes::

    PASS  mutants      2 of 2 items passed, 1033 s
    PASS  exceptions   3 of 3 items passed, 3018 s
    PASS  clocks       16 of 16 items passed, 3019 s
    PASS  constrained  19 of 19 items passed, 3020 s
    PASS  sdc          21 of 21 items passed, 3023 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 9 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS trunkfish_rtr_eco1: 32 passed; not applicable: antenna, levels

Main items of the ECO run:

    setup/func/SS      0.033888 ns, wrap[4]$_DFF_P_/QN to u_output_lc.available[14]$_SDFF_PP0_/D
    hold/func/SS       0.030961 ns, u_switch_alloc.aged[15]$_SDFFE_PP0P_/QN to
                       u_switch_alloc.loss_count[31]$_SDFFE_PP0P_/SI
    hold/func/TT       0.019354 ns, the same path
    hold/func/FF       0.008754 ns
    port_skew/func/SS/clk  0.040769 ns (at most 0.04545), u_input_lc.in_flit[220]$_DFF_P_/CLK
                       at 0.1916, mean 0.2324; 0 of 3802 port registers over
    slew/func/TT       48.323 ps (at most 60), u_switch_alloc.loss_count[17]$_SDFFE_PP0P_/CLK
    ir drop/VDD        1.9537 %, ir drop/VSS 2.0414 % (at most 3)
    power total        152.4 mW on the run test=workload (152.382 mW; clock network 7.95 mW)
    mutants            28 of 30 (2 others proved equivalent) and 19 of 20 caught
    frozen             ports, pins, pin_order, outline, clock_tree, placement, M8, M9, V7,
                       V8: 0 changes but the 11,756 removed cells and 91 new registers listed
    goals              aged wait 12 (at most 55), setup 0.033888 (at least 0.0318), hold
                       0.008754 (at least 0.0077), power 152.38 (at most 152.4), cells
                       added 15,525 (at most 17,000), removed 11,756 (at most 12,500),
                       nets rerouted 61,645 (at most 62,000)
    lock               0 of 12 locked files missing or changed; 0 pending rows off the list
    record             22 of 22 figures equal to runs/signoff.csv

Hand-off views
--------------

``make eco1-handoff`` in the clone after the run wrote the views of the ECO layout under
build/eco1/handoff: the abstract check passed 4 of 4 after its fault case failed, the
SS, TT and FF timing views matched flat timing at every port, and the audit found 0
removed cells (SLVT 0.26%). The LEF, the three timing views, the netlist, the audit, the
view comparison and the abstract check equal those of the working build byte for byte,
the SPEF differs in its date line alone, and KLayout's layout comparison found the GDS
equal to the working build's.

After the run, signoff/pending was written again with the three missed aims of 1.2, the
ring node fault L9 and the undecided self test of the rule proof, under keys of the
project's own that name no sign-off check; ``signoff run --only lock`` beside the locked
folder passed with it for both configurations (lock_pending_13).

Not applicable and not judged
-----------------------------

ASAP7 has no antenna rules and no macro is a hardened block. The DRC deck ran on 71 of
the die's 351 windows, and the markers in rules that stock blocks also break were not
judged. The SRAMs have no layout and were taken as their LEF pins, and every figure
through them (SRAM paths, power, IR drop) rests on their typical-only view. Three mutants
of the ECO configuration's draw survive (Functional ECO of release 1.3, What failed or
was not run), one of which shows the ring node fault L9 of the design review, which 1.0
to 1.3 all carry and which this release does not fix.

Before and after
----------------

=========================  ======================  ======================
figure                     release 1.2 (c774f6c)   release 1.3 (986917f)
=========================  ======================  ======================
longest aged wait, credit  not bounded (400, cap)  12 cycles (bound 55)
one cycle in four
setup slack, SS            +37.0 ps                +33.9 ps
hold slack, SS / TT / FF   +31.3 / +18.8 / +8.7    +31.0 / +19.4 / +8.75 ps
port register skew, SS     39.5 ps                 40.8 ps
clock pin slew, TT         42.5 ps                 48.3 ps
placed cells               65,116                  68,885
routed wire                822,934 um              843,589 um
IR drop                    2.04%                   2.04%
power, workload            151.9 mW                152.38 mW
SLVT share                 0.76%                   0.26%
=========================  ======================  ======================

Every row comes from the release run, but the SLVT share, which comes from ``make audit``
and ``make eco1-checks`` in the same clone, and the aged wait, from the bench runs of the
two configurations.
