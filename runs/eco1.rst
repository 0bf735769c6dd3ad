Functional ECO of release 1.3
=============================

Release 1.3 changes the allocator's age guard on the routed database of release 1.2
(trunkfish_rtr plan, section Allocator, subsection Age guard). The frozen sources stay as
they are. ``eco/rtl.patch`` changes ``rtl/rtr_switch_alloc.sv`` alone, ``eco/tb.patch``
adds the testbench cases of the new rule, and ``make eco1-src`` applies both to a copy
under ``build/eco1/src``. The layout runs below were made in the working build, the
earlier ones on the flow of commits 1725d18 to bab9733 and the later ones on that of
69ce73f to 282c430; figures are the layout tool's own unless a sign-off run is named.
The final layout is ``eco1_port_final`` in runs/runs.csv, ``eco1_cones_final`` of commit
89a1abe with the port stage of 16fdb30, built by make at eight threads. The release run of
commit 986917f rebuilt it byte for byte from a clean clone and signed it off in release
mode (release_1_3, in the release record of 1.3).

The rule went through three versions. The first (one age count per input, an aged VC that
the input's round started at, a held pointer at ``xp``, ``xm`` and ``lc``) failed the first
design review (T1 to T6), and the second (a count per head, an aged pointer that ordered
all aged requests) failed the second (U1 to U4); the final rule is the one the plan states.

The rule in two forms
--------------------

``eco/rtl_plain.patch`` writes the rule as the plan states it and as the design reviews
and the protocol model read it: an aged check ahead of the input's VC choice. That form
put about two more levels into the allocator loop (design review U3). ``eco/rtl.patch``,
the RTL of 1.3, writes the same rule for depth: whether one VC goes before another depends
only on registered state (their aged flags and the VC pointer), so the VC choice is a
matrix arbiter over the requests with that order worked out ahead, as deep as 1.2's round
robin; the aged terms of the output order are grouped the same way. ``make
eco1-rule-equiv`` has the equivalence checker prove the synthesis of the patched RTL
equal to the RTL with the plain form (EQUIVALENT, its certificate accepted, in 7 s). A
first proof with the open synthesis tool's equivalence commands (1,742 of 1,742 points,
the wrong form of 1.3 refused at 56) was replaced by this run, since the equivalence
checker serves this step. The twelve testbench runs give the same figures on both forms.

The equivalence checker was not seen to reject a wrong form. In the release run of 1.3,
``make eco1-rule-equiv-selftest`` gave it the synthesis of the timed form with a young
VC put ahead of an aged one, and it ended INCONCLUSIVE after about nine minutes (no
relation between the registers found, exit 2), which that self test accepted. A form
that serves young VCs against the VC pointer ended the same way after 568 s. An order
differs only while heads are buffered, which takes a configuration through the ring, and
the checker's job names no reset. The self test now checks that second wrong form with
SymbiYosys instead, on a miter of the plain allocator and the wrong one from reset, and
passes only on a counterexample (Formal proofs of the ring node and the allocator,
section Self test of the rule proof).

The patch
---------

The patched RTL gives 49,394 cells and 16,047 registers in synthesis, against 48,391 and
15,956 for 1.2. The 91 new registers are the refusal counts and aged flags of every head
(84, in place of 21 per input) and the aged pointers of ``yp``, ``ym``, ``ep`` and ``em``
(28).

``scripts/eco_cones.py`` builds the patch from the routed netlist of 1.2 and the flat
synthesis of the patched RTL, both simulated from the same random register values (2,048
patterns in blocks of mixed bias). With ``--copy-cones``, the mode that make uses, every
state point whose value moves between the two (1,463) takes its whole fan-in cone from the
synthesis, reading only registers and inputs, so that the allocator loop is built and laid
out anew. With ``--share-duplicates``, a standing net that a patch net equals, proved by a
miter and the equivalence checker's SAT solver, hands its loads to the patch net, so that
standing logic that the copied cones duplicate goes too. Every state point whose cone
reads the allocator's registers or the patch is then proved equal to the flat synthesis.

.. list-table:: Patch of the final layout (build/eco1/patch/report.json)
   :header-rows: 1

   * - item
     - figure
   * - state points whose value moves, each with its whole cone copied
     - 1,463
   * - cells copied in, and new registers
     - 12,186 and 91
   * - standing nets that hand their loads to an equal patch net, proved
     - 3,930
   * - pins moved onto the patch
     - 14,585
   * - state points proved equal to the flat synthesis of the patched RTL
     - 4,264 of 4,264, after a second round for 132 that first were not
   * - proofs run, undecided
     - 5,113, none

The first patches of 1.3 cut the change at the allocator's ports instead and reused every
standing net whose value a patch net needed (5,327 cells on the plain rule, 5,039 on the
timed one). The copied logic then hung between standing cells that keep their place and
size: on the worst path the credit check stood where 1.2 placed it, the new choice logic
30 to 40 um away in the room that was left, and the input unit's queue update back where
it was, so the loop arrived at the input's grant 75 to 87 ps later than in 1.2 for the
same number of stages (1.2: 12 stages from the credit check to the grant).

Layout
------

``flow/eco1.tcl`` reads ``build/layout/final.odb``, applies the edits and removes the
11,755 cells that drive nothing (the old cones and the standing duplicates; with the scan
output inverter below, 11,756 cells leave). Each new cell starts at the mean place of its
neighbours, the global placer moves only the new cells (density 0.70) with every standing
cell fixed, and detailed placement legalizes them (6.0 um on average). Each new register
takes the leaf net of the nearest standing register on an ungated leaf of the same clock
that has taken fewer than two new registers (48 leaves), and the new registers go into the
scan chains in pairs after the nearest chain flop; with 91 registers, one takes the place of
chain 0's output inverter. Every signal net is routed again from a global route of the
whole block (``ECO1_FULL_ROUTE``; incremental routing of the first patches left 634
tracks of overflow), so no signal layer is kept; the supply layers M8 and M9 and their vias
V7 and V8 are. Standing cells keep their size and place: they are locked through every
repair and the stage stops if one has moved.

The repairs on global routes take no SLVT cell, give slack above the 35 ps margin back
for leakage, and a last pass of threshold swaps may take SLVT. The timing ECO stage of the
frozen flow (``flow/eco.tcl``) then repairs the extracted layout under
``build/eco1/stages``, and ``flow/eco1_slvt.tcl`` writes the final layout to
``build/eco1/layout``: on the extracted layout each SLVT cell that the ECO added is tried
as LVT, and each LVT cell as RVT, from the most slack down, and keeps the slower flavour
where the worst path through it stays at 34 ps or more (585 of 696 SLVT cells went to LVT,
6,660 of 9,790 LVT cells to RVT). A flavour of a master has its footprint and pins, so no
cell moves and no wire changes. That stage writes ``build/eco1/slvt``.

The last stage, ``flow/eco1_port.tcl``, writes the final layout to ``build/eco1/layout``.
On the routed and extracted layout it finds the register of every port of ``clk`` (the
start or end of the worst path through the port) and measures each one's clock arrival
at SS, TT and FF, midway between early and late, against the mean arrival of ``clk`` at its
registers (the helper that the constraints source). A register further than 5% of the
period (45.45 ps) from the mean takes the nearest ungated leaf net of the clock (behind
buffers alone from the port ``clk``, driving register clock pins alone) whose own
registers lie within 30 ps of the mean at every corner; only the old and the new clock
net are routed again, and no cell moves. The stage stops if the moved register is still
beyond 30 ps after routing, or if it sits behind a clock gate. On the final layout one
register qualified: ``u_switch_alloc.loss_count[40]``, the new register that ends scan
chain 0 in place of its output inverter and so drives ``scan_out[0]``. It sat on a net of
the trunk that also feeds tree buffers (``clknet_leaf_15_clk``), 80.6 ps before the mean
at SS, and moved to the leaf ``clknet_leaf_140_clk`` 10.80 um away: 6.9 ps from the mean
after routing, SS setup +33.8 ps, FF hold +8.76 ps (+8.85 before), 0 routing violations.

Two earlier forms of the stage were discarded. The first took every register of a port
path beyond 30 ps and read clock gates as registers: it moved some hundreds of standing
input registers, which are clocked early on purpose, and stopped on its own check
(``in_flit[125]`` of ``lc`` still 33.1 ps from the mean after routing). The second acted
only beyond the limit but took the nearest leaf of any kind, ``_017569__copy5_leaf0``
2.27 um away, which lies behind a clock gate: the proof of ``make eco1-checks`` rejected
that netlist (37,768 of 37,769 state points proved; ``u_switch_alloc.loss_count[40]/CLK``
differs), and its whole sign-off run was stopped. The stage now takes ungated leaves only.

.. list-table:: Allocator loop at SS by run (worst setup; total and failing ends where shown)
   :header-rows: 1

   * - run
     - after repair on global routes
     - routed, final
     - note
   * - 1.2 (layout_1_2)
     -
     - +36.1 ps
     - the start
   * - first rule, incremental route
     -
     - not routed (72,852 violations)
     - global route before repair -652.1 ps
   * - second rule, incremental route
     - -108.0 ps, 1,085 ends
     - not routed (20,579 violations)
     -
   * - second rule, full route, standing cells free to move
     - -37.9 ps, 406 ends
     - +14.1 ps
     - frozen placement not kept
   * - same, standing cells locked through every repair
     - -56.8 ps, 824 ends
     - -69.0 ps, 777 ends
     - frozen check passed; patch not proved
   * - final rule, plain form, cut at the ports, SLVT allowed (eco1_final)
     - -13.1 ps, 43 ends
     - -15.5 ps, 44 ends
     - SLVT 7.22%; sign-off -14.6 ps (signoff_eco1b)
   * - timed form, cut at the ports, SLVT held back (eco1_timed_cut)
     - -40.2 ps, 562 ends
     - -13.7 ps
     - SLVT 1.67%; standing cells swapped to LVT and SLVT in a trial gained 7 ps
   * - the same with other placements of the patch
     - density 0.60: -28.2 ps; 0.50: -32.2; 0.85 timing-driven: -68.9; 0.95: -71.8;
       no global placement: -116.3
     - not routed to the end
     - the patch had no room where its neighbours stand
   * - whole cones copied (eco1_cones)
     - +17.5 ps, 0 ends
     - +35.6 ps
     - SLVT 1.42%; workload power 152.55 mW (seven threads); density 0.60: +28.5 ps
   * - whole cones, patch started as LVT
     - -26.6 ps
     - +37.4 ps
     - the timing ECO stage took SLVT for 6.43% of the cells
   * - whole cones and the threshold stage (eco1_cones_budget)
     - +17.5 ps
     - +33.8 ps
     - SLVT 1.18%; power 152.44 mW; margins of 25 ps or slew margins of 0 at global route
       read the same power
   * - whole cones, standing duplicates shared, threshold stage (eco1_cones_shared)
     - +25.2 ps, 0 ends
     - +34.0 ps
     - SLVT 0.29%; power 152.38 mW; sign-off's clock check failed: the 91 new registers
       on 11 leaves put 60 clock pins over 60 ps of slew at TT (66.2 ps, signoff_record13a)
   * - the same, new registers spread over ungated leaves, two at most on each
       (eco1_cones_final)
     - +35.1 ps, 0 ends
     - +33.8 ps
     - SLVT 0.26%; power 152.38 mW; worst TT clock pin slew 48.4 ps (flow's extraction);
       the final layout

At global route, before its repair, the loop read -1,269 ps (1,220 ends), the patch being
unsized and unbuffered as synthesis leaves it; the least hold at FF on a path through a new
cell was +29.6 ps (``eco1_global_hold_paths.rpt``), so the patch brings no hold risk of its
own. After the timing ECO stage the flow read +36.0 ps of setup and +9.1 ps of hold at FF.

Figures of the final layout (flow's own reports): SS setup +33.8 ps, hold at FF +8.9 ps;
0 slew, capacitance or fanout violations; 68,885 cells and 10,828 um2 of cell area (1.2:
65,116 and 10,447); SLVT 0.26% of the cells (1.2: 0.76%; the old cones and the shared
duplicates took 422 of 1.2's 492 SLVT cells with them, and the ECO keeps 111 of its own).
The routed ECO layout after the port stage (eco1_port_final) is drawn in
runs/layout_eco1.png by ``make eco1-picture``, from the final DEF without the supply mesh.

``make eco1-checks`` on the final layout passed: the proof of all 37,769 state points of
the routed netlist against the synthesis of the patched RTL (the self test sees the same
proof reject the frozen layout), scan shift through all 16 chains (16,047 flops, 1,053 to
1,069 in the core chains), the four-state run (49 control outputs known after reset) and
the cell audit (0 removed cells, SLVT 0.26%).

Sign-off of the ECO configuration
---------------------------------

``signoff run signoff/trunkfish_rtr_eco1.toml -j 8 --record`` on the final layout
(signoff_record13b, 65 minutes), every check::

    PASS  rebuilt, lock, size, structure, placement, design, crossings, grid, coverage,
          bench, macros, rtl, frozen, lvs, parasitics, electrical, slack, corners, equiv,
          gatesim, power, ir, routing, drc, mutants, exceptions, constrained, sdc, goals,
          faults
    FAIL  clocks       14 of 16 items passed, 2856 s
            fail port_skew/func/SS/clk: 0.080611 ns (at most 0.04545),
            u_switch_alloc.loss_count[40]$_SDFFE_PP0P_/CLK at 0.1519, mean 0.2325;
            1 of 3802 port registers over
            fail port_skew/func/TT/clk: 0.057087 ns (at most 0.04545), the same register
    N/A   antenna, levels; record: 20 figures were written to runs/signoff.csv
    SIGNOFF FAIL trunkfish_rtr_eco1 (not signed off): 30 passed; failed: clocks

The one failing item is the register that ends scan chain 0 in place of its output
inverter, so it drives ``scan_out[0]`` and counts as a port register. The nearest standing
register on an ungated clock net of its place sits on a net that also feeds buffers of the
tree, so it is clocked 81 ps before the mean of the port registers at SS. The run before
(signoff_record13a, new registers on the nearest allocator leaves) had failed the same
check on clock pin slew at TT instead (66.2 ps at 60 pins). A try that let new registers
take only nets without tree buffers on them moved the repairs' balance: +2.6 ps on global
routes, +31.1 ps and hold +7.7 ps at the end, 1.08% SLVT (eco1_leaf_only). A second try moved
only that register to the leaf of the nearest allocator register, whose clock arrives with
the rest (eco1_port_try): setup +33.9 ps, hold +9.2 ps at FF and a worst TT clock pin slew of
47.9 ps by the flow's timing, but a workload power of 152.45 mW against the aim of 152.4 mW.
Neither was kept, and the port register skew of 1.3 stays open; its whole sign-off was not
run.

The port stage (section Layout) then moved that register to an ungated leaf, and
``signoff run signoff/trunkfish_rtr_eco1.toml -j 8 --record`` on the new final layout
(eco1_port_final, signoff_record13c, 2 hours, as the constraint audit shared the cores
with ``make eco1-checks`` at first) read::

    PASS  (the same 30 checks as above)
    FAIL  clocks       16 of 17 items passed, 6503 s
            fail pending/*: nothing fails under the pending row trunkfish_rtr_eco1:clocks:
            remove the row
    N/A   antenna, levels, record: 20 figures were written to runs/signoff.csv
    SIGNOFF FAIL trunkfish_rtr_eco1 (not signed off): 30 passed; failed: clocks

Every item of the clocks check passed: the worst port register skew is 40.8 ps (limit
45.45 ps, 1.2: 39.5 ps, the input registers clocked early on purpose) and the worst clock
pin slew 48.3 ps. The one failing item is the pending row of the skew, which had nothing
left to excuse; the row is removed from signoff/pending, and a whole run without it has
not been made. Its other figures: SS setup +33.9 ps, hold +31.0, +19.4 and +8.75 ps at SS,
TT and FF, workload power 152.382 mW (clock network 7.95 mW), static drop 2.04%, mutants
90% (85% in the control logic), frozen 11 of 11.

The whole run without that row, ``signoff run signoff/trunkfish_rtr_eco1.toml -j 8`` on
the same layout rebuilt from scratch in the working build at commit 284db5d
(signoff_pass13, 56 minutes, nothing else heavy beside it), reads::

    PASS  exceptions   3 of 3 items passed, 3373 s
    PASS  clocks       16 of 16 items passed, 3373 s
    PASS  constrained  19 of 19 items passed, 3374 s
    PASS  sdc          21 of 21 items passed, 3376 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 6 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS trunkfish_rtr_eco1: 32 passed; not applicable: antenna, levels

with SS setup +33.9 ps, hold +31.0, +19.4 and +8.75 ps at SS, TT and FF, port register
skew 40.8 ps, clock pin slew 48.3 ps, workload power 152.382 mW, static drop 2.04%, 90% of
the mutants caught (85% in the control logic) and frozen 11 of 11, each equal to
signoff_record13c. The rebuilt frozen table equalled the committed one byte for byte.

Every other aim of 1.3 is met by sign-off on the layout of signoff_record13b: SS setup +33.9 ps at every end
(aim +31.8 ps), hold +31.0, +19.4 and +8.8 ps at SS, TT and FF (aims +30.3, +17.8, +7.7),
workload power 152.38 mW (aim 152.4 mW; clock network 7.95 mW), static drop 2.04% (1.2:
2.04%), worst clock pin slew 48.3 ps (limit 60), 90% of the mutants caught (85% in the
control logic), and the frozen check with 15,525 cells added, 11,756 removed, none resized
or moved and 61,645 nets rerouted (goals 17,000, 12,500 and 62,000).

.. list-table:: 1.2 against 1.3
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3 (ECO)
     - runs
   * - SS setup
     - +37.0 ps
     - +33.9 ps
     - signoff_record12, signoff_record13b
   * - hold at SS, TT, FF
     - +31.3, +18.8, +8.7 ps
     - +31.0, +19.4, +8.8 ps
     - the same
   * - port register skew at SS
     - 39.5 ps
     - 80.6 ps (one register; limit 45.45 ps)
     - the same
   * - worst clock pin slew
     - 42.5 ps
     - 48.3 ps
     - the same
   * - workload power
     - 151.9 mW
     - 152.38 mW
     - the same
   * - static drop
     - 2.04%
     - 2.04%
     - the same
   * - cells, cell area
     - 65,116, 10,447 um2
     - 68,885, 10,828 um2
     - layout_1_2, eco1_cones_final
   * - SLVT share
     - 0.76%
     - 0.26%
     - ``make audit``, ``make eco1-checks``
   * - scan flops
     - 15,956
     - 16,047
     - the same
   * - worst loop path at SS (``make loop-paths``)
     - +36.1 ps, ``u_output_ep.available[21]`` to ``credit_ok``
     - +33.8 ps, ``u_switch_alloc.aged[0]`` to ``aged_pointer[34]``
     - build/loop_paths_12, build/eco1/loop_paths on sign-off's SS parasitics

The ten worst loop paths of 1.3 all lie between +33.8 and +34.3 ps, since the threshold
stage gives SLVT and LVT cells back down to its floor of 34 ps; 1.2's lie between +36.1 and
+42.8 ps. Three of 1.3's ten start at an aged flag of the allocator and five at a credit
flag of an output; seven of 1.2's start at an output's credit count.

``make eco1-handoff`` wrote the hand-off views of the final layout: the abstract check
passed 4 of 4 after its fault case failed, and the SS, TT and FF timing views matched flat
timing at every port (``timing_model_compare.txt``: PASS).

Function
--------

``make eco1-bench`` passes all twelve runs on the patched RTL with 1.2's figures (port
rate 281.63 Gb/s, straight 4 and turning 5 cycles, workload window 324.1 to 1678.5 ns).
The head with a credit present one cycle in four waits 12 cycles
(``FIGURE aged_wait_cycles 12``, bound 55). On the frozen RTL the same testbench fails the
latency run: the head is not granted within 400 cycles at ``ep`` or at ``em``
(``make eco1-bench-frozen``), and a head that keeps its refusals without credit leaves 9
cycles after the credit where 1.3 gives 6. The paused first waiting input of U2 lets a
steady head wait at most 6 cycles (limit 14); on the second rule it waited 157. A head at
``lc`` whose credit comes and goes (W2) reads 400, the cap, on every rule.

``signoff run signoff/trunkfish_rtr_eco1.toml --only design,bench,coverage,mutants`` on
the final sources passed all four (signoff_tb3): 100% of lines and branches, 28 of 30
mutants caught (3 proved equivalent), 19 of 20 in the control logic.

What failed or was not run
--------------------------

- Port register skew: mended by the port stage (80.6 to 40.8 ps at the worst port
  register, signoff_record13c). The whole run without the stale pending row gave SIGNOFF
  PASS (signoff_pass13). The figures in runs/signoff.csv come from signoff_record13c.
- Workload power is 0.02 mW under its aim of 152.4 mW, and the repairs of the ECO stages
  are sensitive to small changes of their start: the clock assignment alone moved the
  final setup from +33.8 to +31.1 ps and SLVT from 0.26% to 1.08% (eco1_leaf_only).
- The equivalence checker is not seen to reject a wrong form of the rule: it ends
  undecided (inconclusive, exit 2) on both wrong forms tried. The self test of the rule
  proof takes its counterexample from SymbiYosys on the allocator alone.
- The protocol model (doc/models.rst) holds the first and the revised 1.3 rule with one
  competing input and two VCs: the first fails, the revised one passes its targets, and
  the model cannot check the bound's count over several inputs.
- Weaknesses W1 (several aged heads at one input) and W2 (``xp``, ``xm`` and ``lc`` with
  a credit that comes and goes, as in 1.2) stay listed in doc/design_review.rst.
- No signal layer is kept unchanged: every signal net is routed again.
- Mutants of the ECO configuration: the testbench of signoff_record13c caught 27 of 30
  and 17 of 20 in the control logic. ``eco/tb.patch`` then gained checks in
  ``test=latency`` for three survivors of the new allocator logic: two young heads of one
  input whose credits return in one cycle must leave in the order of the VC pointer
  (survivor 23, ``!aged[i][b]`` in ``vc_ahead``), and behind a paused first waiting
  input, two aged inputs at ``yp``, ``ym`` and ``ep`` must be granted in the order of the
  output's aged pointer, which moves past each aged winner (survivors 105 and 108, the
  first-waiting term of ``aged_ahead``). With them the sign-off's design, bench, coverage
  and mutant checks pass with 28 of 30 and 19 of 20 caught (signoff_tb4), every bench
  figure unchanged. Three survive. Survivor 91 (the configuration reset held inactive in
  the reset of ``aged``) changes no output: the same reset clears every head route, so
  no head requests in the cycle after the first reset edge, and the allocator reads the
  loss counts and aged flags only with a head request, which clears them at the next
  edge. ``make alloc-mutant-proof`` proves this by k-induction on the allocator (Formal
  proofs of the ring node and the allocator, section Allocator mutant 91). Survivor 8
  (an SRAM clock gate's test enable held at 1) changes only a write clock while the
  write enable is low, which the SRAM model ignores. Survivor 27 (``holding`` held at 1
  in the ring node's ``holding & done``) is not equivalent: it exposes the fault L9 of
  doc/design_review.rst, which 1.0 to 1.3 all carry, and no test of it can pass on the
  frozen ring node.
