Release 1.5
===========

Release 1.5 of the router is a new layout of the whole design, built by the flow of 1.2
from RTL that holds the allocator's age guard of 1.3, the ring node fix of 1.4 and a new
register stage for the route constants (design review L10). Its shift mode also times
``scan_en``, which no mode of 1.0 to 1.4 timed (L11). The base configuration,
``signoff/trunkfish_rtr.toml``, signs it off with the locked limits unchanged and one goal
added, the aged wait of at most 55 cycles of the interface document (section Age guard).
It was signed off in release mode by ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of commit 774d3d1 (section The release run). The ECO stages of 1.3 and 1.4 are no
longer built. Their make files, configurations and
frozen tables stand under eco/ and run at commit 6f38da3.

Route constants
---------------

In 1.0 to 1.4 the own coordinate and the x size's odd bit came straight from the
configuration registers, so they were new from the write edge *w*. The neighbour
coordinates were registered once and new from *w* + 1, and the wrap bits and centre
thresholds were registered from both and right only from *w* + 2. A route or VC computed in
cycle *w* or *w* + 1 could therefore pair one position's coordinate with another's
thresholds or wrap bits. At (29,23) of a 31 x 32 torus with flits held at ``em`` and COORD
written to (6,14), a flit for (18,4) granted in *w* + 1 left on VC 1, where both positions
give VC 0, and a flit for x = 22 granted in *w* left with route ``ep``, a U-turn that the
neighbour drops.

Every route constant is now registered once from COORD and SIZE: the neighbour
coordinates, wrap bits and thresholds are computed from the configuration registers in
one stage, and the own coordinate and the odd bit get a register each (13 flip-flops). All
of them change at edge *w* + 1. The new stage is 16 cells deep at synthesis, and the
worst setup path of the layout lies elsewhere (``u_input_xp.head_route`` to
``u_input_em.pending``, +36.8 ps at SS).

``test=coord_write`` holds flits at the six network outputs, writes COORD in 7 rounds and
SIZE in 4, with CONTROL.configured at 0 and at 1, and releases credits so that every
output grants in every cycle from *w* - 2 to *w* + 4. Each departing flit's VC and route
must each be those of the old or of the new position. It passes on the 1.5 RTL in 0.24 s.
``make coord-write-probe`` puts the 1.0 to 1.4 constants back on a copy of the RTL, where
the run fails::

    ERROR cycle 519 coord_write: flit 23 xp->em (dest 16,8) granted in w+1 left on VC 1,
      old position (29,23) of 31x32 gives 0, new (6,14) of 31x32 gives 0
    coord-write-probe: test=coord_write fails on the route constants of 1.0 to 1.4 with
      12 VC and 18 route errors

That run was made at 438ab87 (coord_write_probe_15). Commit 8bfd0dc reworded the comment
above the route constants, which the probe's patch removed by its old text, so from 8bfd0dc to
d068807 the patch failed to apply and the probe stopped before its run; it was outside CI.
From 7e0ef6c the patch is written without whole-line comments, the probe takes them out of
its copy first, and it gave the same 12 VC and 18 route errors (coord_write_probe_15b).
CI runs it from the commit that follows 7e0ef6c.

A review of the change (rows V1 and V2 of the design review) found no fault in the RTL.
It worked 2,691 write rounds through a scratch model with 69,561 departing flits, none
outside both positions (1,731 on the RTL before the change). It found that a flit granted
in the cycle of the write edge leaves with the old VC and the new route, which the rule
allows, and that between a COORD and a SIZE write the routes use the new value of one and
the old of the other. The interface document (Register map) now states both.

Scan enable
-----------

The functional constraints hold ``scan_en`` at 0, and up to 1.4 the shift constraints held
it at 1 by case analysis, so sign-off saw no path from the port in either mode. The shift
mode now leaves it free with its input delay of 40% of 10 ns, so the scan enable tree is
timed to every scan flip-flop and every clock gate test enable, the SRAM clock gates
included, with both clocks at 10 ns. The flow still false-paths its setup at the core
clock and repairs its hold there. The worst paths of the shift mode in the sign-off run::

    setup/shift/SS   4.0037 ns, scan_en to u_input_em.in_route_onehot[2]$_DFF_P_/SE
    setup/shift/TT   4.6806 ns, scan_en to u_output_yp.tx_flit[157]$_DFF_P_/SE
    setup/shift/FF   5.0526 ns, scan_en to u_output_yp.tx_flit[157]$_DFF_P_/SE
    hold/shift/SS    0.033292 ns, u_output_xm.credit_ok[2] to u_output_xm.credit_ok[1]/SI
    hold/shift/FF    0.008463 ns, rx_ep_flit[81] to u_input_ep.in_flit[81]/D

The timed endpoints rose from 71,954 to 88,690 and the exceptions fell from 10 to 9, so the
record of the base configuration was written again. Hold from ``scan_en`` is met at every
corner, since the worst hold paths of the mode lie elsewhere.

Layout
------

The flow of 1.2 (commit c774f6c, unchanged but for comments) built the layout from
the synthesis of the 1.5 RTL in 7 min 40 s at four threads (layout_1_5). Synthesis gave
49,585 cells, 1,218 more than 1.2, and the placed layout holds 67,513 cells with 4,883
hold cells (7.2%): 4,069 behind the inputs, 434 at scan inputs, 362 at SRAM pins and 14
between registers. The 15 core chains hold 1,060 flip-flops each and the ring chain 161
(16,061 in all). The flow's own timing at its end read SS setup +36.6 ps and FF hold
+9.0 ps. A second build from the same sources gave the same final DEF, netlist and
synthesis netlist byte for byte.

.. list-table:: 1.3 and 1.4 against 1.5
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.3 (release_1_3)
     - 1.4 (signoff_record14)
     - 1.5 (signoff_record15)
   * - SS setup, core clock
     - +33.9 ps
     - +33.9 ps
     - +36.8 ps
   * - hold at SS, TT and FF
     - +31.0, +19.4, +8.75 ps
     - +31.0, +19.4, +8.75 ps
     - +33.3, +19.4, +8.46 ps
   * - shift mode setup at SS
     - +4.9 ns, ``scan_en`` untimed
     - the same
     - +4.00 ns, from ``scan_en``
   * - port register skew at SS, clock pin slew at TT
     - 40.8 ps, 48.3 ps
     - 40.8 ps, 48.3 ps
     - 28.7 ps, 41.1 ps
   * - workload power
     - 152.38 mW
     - 152.38 mW
     - 153.01 mW
   * - static IR drop, VDD and VSS
     - 2.04%
     - 2.04%
     - 1.96%, 2.05%
   * - placed cells, of them hold cells
     - 68,885, ECO on 1.2's 65,116 with 3,581
     - 68,887
     - 67,513 with 4,883
   * - SLVT share, removed cells
     - 0.26%, 0
     - 0.26%, 0
     - 0.91%, 0
   * - coverage, mutants
     - 100%, 28 of 30 and 19 of 20
     - 100%, 30 of 30 and 19 of 20
     - 100%, 30 of 30 and 19 of 20
   * - route and VC after a COORD or SIZE write
     - mixed in *w* and *w* + 1
     - the same
     - old or new position
   * - ring words around a core reset (L9, N1)
     - faults kept
     - fixed
     - fixed

The hold of 1.5 at FF (+8.46 ps at ``rx_ep_flit[81]``) is 0.3 ps lower than that of 1.3,
and the workload power 0.6 mW higher. The layout of 1.5 holds 1,302 more hold cells than
1.2, most behind the link inputs, since the tree brings the input registers only 15.8 ps
ahead of the register mean at SS against 25.7 ps in 1.2. The port register skew and the
clock pin slew are lower than in every earlier release.

Sign-off
--------

The whole run of the base configuration on the first build of this layout
(signoff_try15) failed only on the lock, because the testbench of 1.4 had been folded
into the locked tb/, and on the record, whose figures had moved. The testbench went back
to the lock, with the runs added since as patches (tests/bench) applied to a copy under
build/bench_src that make and the sign-off read, and the sign-off list took
``test=coord_write`` in place of ``random +seed=1`` (its limit is twelve runs; make bench
runs all fourteen). The run with ``--record`` on the rebuilt layout (signoff_record15)
gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 411 s
    PASS  slack        36 of 36 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 496 s
    PASS  power        4 of 4 items passed, 1290 s
    PASS  mutants      2 of 2 items passed, 1477 s
    PASS  ir           2 of 2 items passed, 1519 s
    PASS  exceptions   3 of 3 items passed, 3663 s
    PASS  clocks       16 of 16 items passed, 3664 s
    PASS  constrained  19 of 19 items passed, 3664 s
    PASS  sdc          21 of 21 items passed, 3668 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trunkfish_rtr: 30 passed; not applicable: frozen, antenna, levels, record

The release run
---------------

::

    git clone <repository> && cd <clone> && ln -s <empty folder> build
    make signoff SIGNOFF_FLAGS=--release

The release run was made from a clean clone of commit 774d3d1 with an empty build folder,
placed beside the locked folder so that the lock was judged (release_1_5). ``make
signoff`` ran the ring node proof and the mutant 91 proof with their self tests, built
the layout from the sources, ran the project's own checks (layout check, audit, scan shift
and four-state simulations, views) and then ``signoff run signoff/trunkfish_rtr.toml -j 8
--release``. The whole command took 1 h 15 min and exited 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 628 s
    PASS  slack        36 of 36 items passed, 639 s
    PASS  coverage     3 of 3 items passed, 671 s
    PASS  power        4 of 4 items passed, 1039 s
    PASS  ir           2 of 2 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1463 s
    PASS  exceptions   3 of 3 items passed, 3829 s
    PASS  clocks       16 of 16 items passed, 3829 s
    PASS  constrained  19 of 19 items passed, 3830 s
    PASS  sdc          21 of 21 items passed, 3835 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 28 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS trunkfish_rtr: 31 passed; not applicable: frozen, antenna, levels

The clone's final DEF, final netlist, synthesis netlist and scan chain list equal those of
the working build byte for byte, and so does its GDS once the time stamps of its library
and cell records are set aside (268 records). ``make handoff`` in the clone wrote views
equal to those of the working build, the SPEF but for its date line.

What failed or was not checked
------------------------------

* Mutant 91 of the control draw (the reset of the allocator's aged flags held inactive)
  survives, as in 1.3 and 1.4; ``make alloc-mutant-proof`` proves it changes no output.
* The move of a router by a COORD and a SIZE write with flits held (V2) has no run in
  the repository; the interface states its outcome.
* ``test=coord_write`` runs at NUM_VCS = 4 and the bench's clock ratio only, holds no flit
  at the local input or the ``lc`` output, and takes the write edge from the pins.
* ``antenna`` and ``levels`` are N/A, the SRAMs are taken as their LEF pins, the DRC deck
  runs on 71 of the die's 351 windows, and markers in the 12 rules that stock blocks
  break (68,607) are not judged.
* The 1.3 rule's proof against its plain form, the ECO stages and the ring abort probe of
  1.0 to 1.3 run at commit 6f38da3 and were not run on 1.5.
