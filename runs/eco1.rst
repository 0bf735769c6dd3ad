Functional ECO of release 1.3
=============================

Release 1.3 changes the allocator's age guard on the routed database of release 1.2
(trunkfish_rtr plan, section Allocator, subsection Age guard). The frozen sources stay as
they are. ``eco/rtl.patch`` changes ``rtl/rtr_switch_alloc.sv`` alone, ``eco/tb.patch``
adds the testbench cases of the new rule, and ``make eco1-src`` applies both to a copy
under ``build/eco1/src``. The layout runs below were made at eight threads in the working
build on the flow of commits 1725d18 to bab9733; figures are the layout tool's own unless
a sign-off run is named. The final layout is ``eco1_final`` in runs/runs.csv.

The rule went through three versions. The first (one age count per input, an aged VC that
the input's round started at, a held pointer at ``xp``, ``xm`` and ``lc``) failed the first
design review (T1 to T6), and the second (a count per head, an aged pointer that ordered
all aged requests) failed the second (U1 to U4); the final rule is the one the plan states.

The patch
---------

The patched RTL gives 49,403 cells and 16,047 registers in synthesis, against 48,391 and
15,956 for 1.2, and the estimate of synthesis still closes the clock (0 ps to spare,
against 1 ps). The 91 new registers are the refusal counts and aged flags of every head
(84, in place of 21 per input) and the aged pointers of ``yp``, ``ym``, ``ep`` and ``em``
(28).

``scripts/eco_cones.py`` cuts the patch at the allocator's ports. The frozen and the
patched RTL are synthesized with the allocator kept as a module, and every netlist is
simulated from the same random register values (2,048 patterns in blocks of mixed bias)
to find nets of equal value. Every candidate is then proved by a miter and the equivalence
checker's SAT solver before it is used:

.. list-table:: Patch of the allocator, final rule
   :header-rows: 1

   * - item
     - figure
   * - allocator outputs whose function moves
     - 113 of 168
   * - database nets that carry an old output (first of each chain), proved
     - 78 of 78 (7 outputs, all credit spends, have none)
   * - pins moved onto the patch
     - 1,016
   * - cells copied in, and new registers
     - 5,327 and 91
   * - reuses of a database net that the proof refused
     - 26
   * - state points that read the allocator's registers, proved equal to the flat synthesis
       of the patched RTL
     - 1,779 of 1,779, after a second round for 420 that first were not

The second round gives each of those 420 points its cone from the flat synthesis, reusing
only nets that the proof accepts. They read old allocator logic that flat synthesis had
merged into their own gates, which no port of the allocator carries. Random simulation on
two seeds had passed all of them: before the proofs were added, the routed layout of that
patch differed from the synthesis at 570 state points (``eco_prove.py``), and the workload
run of sign-off failed on it ("phase 1 yp->ym below one flit per cycle", signoff_eco1a).

Layout
------

``flow/eco1.tcl`` reads ``build/layout/final.odb``, applies the edits, removes the 2,488
cells that drive nothing (2,460 of them start cells, with one scan output inverter; 29 were
patch cells), and places the new cells: each starts at the mean place of its neighbours,
the global placer moves only the new cells with every standing cell fixed, and detailed
placement legalizes them (7.2 um on average). The new registers take the leaf net of the
nearest register of the allocator (8 leaves) and go into the scan chains in pairs after
the nearest chain flop; with 91 registers, one takes the place of chain 0's output
inverter. Standing cells keep their size and are locked through every repair, and the
timing ECO stage of the frozen flow runs on the result.

Incremental global routing of the touched nets left 634 tracks of new overflow in the
allocator's area and 20,579 violations after four rounds of detailed routing (second rule),
so the stage routes every signal net again from a global route of the whole block
(``ECO1_FULL_ROUTE``): no overflow and 0 violations. No signal layer is kept; the supply
layers M8 and M9 and their vias V7 and V8 are.

.. list-table:: Allocator loop at SS by run (worst setup; total and failing ends where shown)
   :header-rows: 1

   * - run
     - after repair on global routes
     - routed, after the timing ECO stage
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
     - 21 clock pin slews over 320 ps: the new registers sat on few leaf nets
   * - same, new registers on the nearest leaf
     - -45.0 ps, 633 ends
     - -27.5 ps, 523 ends
     - frozen placement failed: 3,340 standing cells and 39 clock buffers moved
   * - same, standing cells locked through every repair
     - -56.8 ps, 824 ends
     - -69.0 ps, 777 ends
     - frozen check passed; patch not proved
   * - final rule, proved patch, standing cells locked (eco1_final)
     - -13.1 ps, 43 ends
     - -15.5 ps, 44 ends, TNS -0.29 ns
     - frozen check passes; netlist proved

At global route, before its repair, the least hold at FF on a path through a new cell was
+30.3 ps (``u_input_xm.in_route_onehot`` to ``head_route``), so the patch brings no hold
risk of its own; the final worst hold at FF (+9.3 ps) lies on standing paths, as in 1.2.

The worst path of the final layout starts at the output's dateline register ``wrap``,
passes the credit check, the aged check and the VC choice of an input, the output grant
and the queue update, and ends at a head pointer of ``u_input_em``. It has 30 stages, and
the capture register's clock arrives 50 ps before the launch register's, as in 1.2's
tree. The aged check adds about two stages ahead of the round robin (design review U3),
and with every standing cell held in place and at its size, the repairs cannot win them
back.

Figures of the final layout (flow's own reports): hold +32.9 ps at SS and +10.3 ps at FF
in the loop, +35.7 and worst +9.3 ps over all groups; 0 slew, capacitance or fanout
violations; 70,403 cells and 10,972 um2 of cell area; SLVT 7.22% of the cells (1.2:
0.76%), nearly all in the patch, which comes from synthesis with SLVT cells and has no
slack to give them back. The frozen check of sign-off passed 11 of 11 items: 7,747 cells
added, 2,460 removed, none resized or moved, 48,095 nets rerouted, and the ports, pins, pin
order, outline, clock tree and supply layers unchanged but for the 91 new sinks.

The routed ECO layout is drawn in runs/layout_eco1.png (``scripts/layout_picture.py`` on
the final DEF, without the supply mesh).

``make eco1-checks`` on the final layout passed: the proof of all 37,769 state points of
the routed netlist against the synthesis of the patched RTL (the self test sees the same
proof reject the frozen layout at 1,646 points), scan shift through all 16 chains (16,047
flops), the four-state run (49 control outputs known after reset) and the cell audit (0
removed cells).

Sign-off of the ECO configuration
---------------------------------

``signoff run signoff/trunkfish_rtr_eco1.toml`` on the final layout, every check but
coverage, mutants (both run on the same sources in signoff_tb3), the constraint audit and
the record (signoff_eco1b, 16 minutes at eight jobs)::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.014584 ns (at least 0), wrap[1]$_DFF_P_/QN to
            u_input_em.head[6]$_SDFFE_PP0P_/D; 31 of 34212 endpoints miss, by 0.1926 ns in all
    FAIL  goals        9 of 11 items passed
            fail setup_slack_ns: -0.014584 (at least 0.0318)
            fail power_mw: 152.69 (at most 152.4)
    SIGNOFF FAIL trunkfish_rtr_eco1 (not signed off): 23 passed; failed: slack, goals

Sign-off reads hold +9.2 ps (1.2: +8.7), static drop 2.04% (1.2: 2.04% on its worse
rail), 152.69 mW on the workload (1.2: 151.88 mW, aim 152.4 mW) and 7.98 mW in the clock
network (1.2: 7.84 mW).

.. list-table:: 1.2 against 1.3
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3 (ECO)
     - runs
   * - SS setup
     - +37.0 ps
     - -14.6 ps, 31 ends
     - signoff_record12, signoff_eco1b
   * - hold, worst corner
     - +8.7 ps
     - +9.2 ps
     - the same
   * - workload power
     - 151.9 mW
     - 152.7 mW
     - the same
   * - static drop
     - 2.04%
     - 2.04%
     - the same
   * - cells, cell area
     - 65,116, 10,447 um2
     - 70,403, 10,972 um2
     - layout_1_2, eco1_final
   * - SLVT share
     - 0.76%
     - 7.22%
     - ``make audit``, ``make eco1-checks``
   * - scan flops
     - 15,956
     - 16,047
     - the same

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

- SS setup: -15.5 ps with the placement frozen, against +31.8 ps asked for and 0 for
  sign-off. The rule's added stages do not fit the fixed layout.
- SLVT share 7.22% against 1.32%.
- The protocol model (doc/models.rst) holds the first and the revised 1.3 rule with one
  competing input and two VCs: the first fails, the revised one passes its targets, and
  the model cannot check the bound's count over several inputs.
- Workload power 152.69 mW against the aim of 152.4 mW (1.2 plus 0.5 mW).
- Not run on the final layout: the constraint audit (clocks, sdc, constrained,
  exceptions) and the record of the ECO configuration, the loop path report (``make
  loop-paths``), the hand-off views and the release run.
