ECO of release 1.4
==================

Release 1.4 fixes the register ring node on the routed database of release 1.3
(trunkfish_rtr plan, section Register ring). The node of every release from 1.0 to 1.3
carries fault L9 of the design review: a word taken in the last ring cycle in which the
node sees the core reset flag comes back with status 2, yet the node raises its request,
the core carries out the access, and the owned flag left behind can hand the next word
that access's acknowledge and status. The review of the first fix found a second fault of
the same handshake (N1): a second core reset that starts while the core still sees the
acknowledge of the first raises its flag for as little as one core cycle, and a word
whose request the node raised in ring cycle *f* is aborted in *f* + 1 while the core,
armed again, carries it out. ``eco/ring_node.patch`` closes both on top of the 1.3
patches, and ``eco/ring_tb.patch`` adds the testbench cases. ``make eco2-src`` applies
all four patches to a copy under ``build/eco2/src``; rtl/, tb/ and the 1.3 patches are
unchanged, and ``make`` still builds the 1.2 layout and the 1.3 ECO byte for byte.

The change
----------

Two terms join the raise term of the request, and one register is added:

.. code-block:: systemverilog

   always_ff @(posedge ring_clk) begin
     flag_previous <= flag_sync;
   end

   assign raise = holding & ~owned & ~done & ~access_request & ~releasing & ~acknowledge_sync & ~flag_sync & ~flag_previous;

``~done`` keeps a word that the flag aborted from raising its request when it is sent,
so ``owned`` never outlives ``holding``. ``~flag_previous`` holds the request back in the
ring cycle after the synchronized flag falls, the only cycle in which the short flag of a
second core reset can still reach the node. The first design review of the fix (rows N1
to N6 of doc/design_review.rst) was made on the ``~done`` term alone; the second (rows P1
to P3) on the final form, and it found no fault in the RTL. Both reviews' text findings
are fixed in the plan and the interface document.

The patch
---------

No tool computes a functional patch, and copying the changed registers' cones, as 1.3
did, would have rebuilt 35 registers' enable logic for a change of one term.
``scripts/eco_rectify.py`` looks instead for one net of the routed 1.3 netlist that can
take the change. It simulates that netlist and the flat synthesis of the 1.4 RTL from the
same random register values, finds the 35 state points whose value moves, and tries each
of the four nets that reach all of them. For each, the value that the net must take is
worked out pattern by pattern (where only one of its two values gives every point behind
it the new value), and two- and three-input gates on the nets nearby, the net itself
among them, are matched against it. The new register's output counts as a nearby net.
Each option is checked on two more sets of patterns and then proved: every state point
behind the net and every state point that reads a ring node register (772) is proved
equal to the flat synthesis by a miter and the equivalence checker's SAT solver.

.. list-table:: Patch (build/eco2/patch/report.json)
   :header-rows: 1

   * - item
     - figure
   * - state points whose value moves
     - 35: ``owned``, ``access_request``, ``access_write``, the 16 bits of
       ``access_address`` and the 16 bits of ``access_write_data`` that synthesis keeps
   * - net that takes the change, and its loads
     - ``_025249_``, the old raise term (the output of an AND5), one load
   * - new cells
     - ``eco2_g0``, AND3x1 (RVT) of ``_025249_``, the done flag's output and
       ``flag_previous``'s output; ``u_ring_node.flag_previous``, SDFHx1 (RVT), data from
       the synchronized flag's standing inverter, on the ring clock leaf of the flag
       synchronizer
   * - pins moved
     - 1 (the input of the inverter that drove the old raise term's loads)
   * - state points proved equal to the flat synthesis
     - 772 of 772 (the whole netlist: 37,771 of 37,771 by ``make eco2-checks``)

``make eco2-prove-selftest`` sees the proof reject the 1.3 netlist against the same
synthesis: 35 state points differ.

Layout
------

``flow/eco2.tcl`` reads ``build/eco1/layout/final.odb`` (``eco1_port_final``), applies
the edits, and puts the new register into scan chain 15 right after the second stage of
the flag synchronizer, whose clock leaf it shares, with that register's scan enable net.
The register then drives the chain's next flip-flop, so the chain holds 161 ring
flip-flops, and every flip-flop ahead of it sees one more inversion on the way to
``scan_out[15]`` (the chain list is written anew). Every standing cell is locked, and
each new cell goes to the nearest free sites that no standing M1 or M2 wire crosses:
``eco2_g0`` at (115.668, 95.850) um and ``flag_previous`` at (116.640, 95.580) um, 0.7 and
1.8 um from their neighbours' mean, beside the ring node. No standing cell moves.

Eight nets change their pins: the old raise term, the done flag's output, the
synchronized flag, the gate's output, the register's output, the ring clock leaf
``clknet_leaf_6_ring_clk``, the scan enable net that the register joins, and the
synchronizer's output, which now feeds the register's scan input. The router rips up
and moves neighbouring wires to clear its own violations, whatever their wire type, so
``flow/eco2_route.tcl`` routes the patch in a session of its own, read from the placed
DEF, in which every other net (72,456 nets, 1,808,380 shapes) is made special with its
wires as special shapes and so stands as a fixed obstacle. ``scripts/def_splice.py`` then
takes only the eight nets' entries from that session's DEF into the placed DEF, so every
other net keeps its wiring as it was. ``flow/eco2_final.tcl`` reads the result, places
fill, ties the supply pins, checks the timing through the patch and writes the final
layout, netlist and reports.

.. list-table:: Layout tries
   :header-rows: 1

   * - try
     - nets routed again
     - result
   * - ``~done`` alone: one AND2, ordinary incremental route
     - 3
     - only the patch's nets moved (M1 to M3)
   * - final fix, cells at their neighbours' mean, ordinary incremental route
     - 18
     - 21 violations in the first pass; clearing them moved 10 neighbouring nets, on up
       to M7
   * - the same, cells at the emptiest point of their area (8 um search)
     - 11
     - 3 neighbouring nets moved, and the patch's nets grew onto M6
   * - neighbours held as special wiring, cells at their neighbours' mean
     - 8
     - one short left: standing M2 wires over the new register hemmed its pins in
   * - neighbours held, cells in the nearest sites free of M1 and M2 wires (final)
     - 8
     - clean after two passes, no neighbour touched; the patch's nets use M1 to M5

The ring clock leaf that the register joins is routed again whole, with its non-default
rule, and reaches M5; the other seven nets stay on M1 to M4. So the frozen table keeps M6
to M9 and V5 to V8.

``runs/layout_eco2.png`` (``make eco2-picture``) draws the 1.4 layout by unit with the
SRAMs, rings the two patch cells and shows them in a zoom, and ``runs/layout_eco1.png``
draws the 1.3 layout the same way with its 15,525 patch cells over the 1.2 layout.

A metal-only change was not open: the block holds no spare cells, and both changes need a
cell (the gate) and a register. A later metal-only ECO would need spare gates and spare
flip-flops placed with the tree and scan in mind before the first routing.

Sign-off of the 1.4 configuration
---------------------------------

``signoff/trunkfish_rtr_eco2.toml`` includes the locked limits unchanged, adds the frozen
table that ``scripts/eco_frozen.py`` writes from the 1.3 and 1.4 DEF
(``signoff/trunkfish_rtr_eco2.frozen.toml``) and the goals of 1.4. The frozen table keeps
ports, pins, pin order, outline, clock tree, placement, logic and netlist, with the
patch's two cells, the two standing cells rewired to them (the inverter behind the raise
term and the synchronizer's first stage, whose scan input now comes from the register)
and the 35 registers whose next state the fix changes under except, and the layers M6,
M7, M8, M9, V5, V6, V7 and V8.

The whole run of the configuration with ``--record`` on the layout built by make from
commit b243e90 (signoff_record14, 60 minutes) gave SIGNOFF PASS: 31 checks passed, the
lock judged, and antenna, levels and record N/A (the record's 20 figures were written to
runs/signoff.csv). The frozen check's lines::

    PASS  frozen       17 of 17 items passed
            note: clock_tree: frozen.except allows 1 changes
            note: logic: frozen.except allows 37 changes
            note: netlist: frozen.except allows 4 changes
    figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

Lines of the two whole runs (signoff_record14 in the working build, signoff_clone14 from
a clean clone)::

    PASS  mutants      2 of 2 items passed
            note: survivor 91 (control): rtr_switch_alloc.sv:267: u_config.reset_n stuck at 1 in '!reset_n', in the logic of u_switch_alloc.aged
    PASS  clocks       16 of 16 items passed
    PASS  goals        16 of 16 items passed
    SIGNOFF PASS trunkfish_rtr_eco2: 31 passed; not applicable: antenna, levels, record
    ...
    PASS  record       22 of 22 items passed
    SIGNOFF PASS trunkfish_rtr_eco2: 32 passed; not applicable: antenna, levels

.. list-table:: 1.3 against 1.4
   :header-rows: 1

   * - figure
     - 1.3 (signoff_record13c, release_1_3)
     - 1.4 (signoff_record14)
   * - SS setup
     - +33.9 ps
     - +33.9 ps
   * - hold at SS, TT and FF
     - +31.0, +19.4, +8.75 ps
     - +31.0, +19.4, +8.75 ps
   * - workload power, of it the clock network
     - 152.38 mW, 7.95 mW
     - 152.38 mW, 7.95 mW
   * - static IR drop
     - 2.04%
     - 2.04%
   * - port register skew (clk, SS), clock pin slew (TT)
     - 40.8 ps, 48.3 ps
     - 40.8 ps, 48.3 ps
   * - placed cells, cell area
     - 68,885, 10,827.5 um2
     - 68,887, 10,828.0 um2
   * - registers, ring chain
     - 16,047, 160
     - 16,048, 161
   * - wire length, vias
     - 843,589 um, 878,520
     - 843,607 um, 878,580
   * - cells added, removed, resized, moved; nets rerouted
     - 15,525, 11,756, 0, 0; 61,645
     - 2, 0, 0, 0; 8
   * - mutants caught, all and control logic
     - 28 of 30, 19 of 20 (signoff_tb4)
     - 30 of 30 (3 more proved equivalent), 19 of 20
   * - ring words around a core reset (``test=ring_abort``)
     - fails, 41 errors
     - passes

The patch's paths are the ring clock's, with 9.4 ns of setup slack at SS and 26 ps of hold
slack at FF through the new cells (the stage's own timing), so every figure of the core
clock is 1.3's. The mutant draw of the 1.4 configuration catches mutant 8 (an SRAM clock
gate's test enable held at 1), since every bench run now checks that each SRAM clock edge
comes with its port enable, and proves mutant 27 (``holding`` held at 1 in ``holding &
done``) equivalent, since ``done`` now implies ``holding``. Mutant 91 (the reset of the
allocator's aged flags held inactive) survives the draw as in 1.3, and ``make
alloc-mutant-proof`` proves it equivalent.

The project's own checks of the 1.4 netlist (``make eco2-checks``) pass: 37,771 of 37,771
state points proved equal to the synthesis of the 1.4 RTL, the 1.3 netlist refused by the
same proof (35 points differ), scan shift through all 16 chains of 16,048 flip-flops, the
four-state run with 49 control outputs known after reset, and the cell audit (0 removed
cells, SLVT 0.26%). ``make ring-node-proof`` proves the node's invariant on 1.4, and its
self test refutes the frozen node.

What failed or was not run
--------------------------

- Release 1.4 has no release run yet: the whole run above was made in the working build,
  not from a clean clone in release mode. A clean clone of b243e90 rebuilt the 1.2, 1.3
  and 1.4 layouts byte for byte (clone_build_14), and ``make signoff-eco2`` in a clean
  clone of 97dd358 beside the locked folder gave SIGNOFF PASS with 32 checks passed and
  record 22 of 22, not in release mode (signoff_clone14).
- Mutant 91 of the control draw survives the sign-off's mutant check; its equivalence
  rests on the project's own proof.
- The equivalence checker is still not seen to reject a wrong form of the 1.3 rule; the
  self test of the rule proof takes its counterexample from SymbiYosys.
- The patch's nets reach M5, because the ring clock leaf that the new register joins is
  routed again whole, so M4 and M5 are not in the frozen table.
- The routing session holds the other nets by shapes read from their wires; a via is
  placed at the centre of its bounding box. The final layout takes only the patch's nets
  from that session, and its routing and DRC checks pass, but the held shapes themselves
  were not compared with the original wires.
- The DRC deck's markers in rules that stock blocks also break were not judged (73,056,
  as for 1.3). The SRAMs were taken as their LEF pins.
