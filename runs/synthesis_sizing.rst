Synthesis sizing
================

The router was synthesized at NUM_VCS = 2, 4 and 6 on the restricted SS libraries
(LVT, RVT and SLVT logic, LVT and RVT flip-flops) with the functional constraints, to
choose the VC count that comes nearest the planned 47,000 standard cells. Each run read
the RTL exactly as committed, exported from commit d438724 (RTL of 7204d29), because the
working tree held uncommitted RTL edits at the time.

::

   make synth NUM_VCS=$n RTL_LIST=build/synth/sizing/files.f SYNTH_DIR=build/synth/sizing/num_vcs_$n
   make audit AUDIT_NETLIST=build/synth/sizing/num_vcs_$n/trunkfish_rtr.v

Cell counts
-----------

Standard cells exclude the 24 SRAM macros. Logic cells are the standard cells without
buffers and tie cells. Area is that of the standard cells alone (the macros add
5,503.8 um²).

.. list-table::
   :header-rows: 1

   * - NUM_VCS
     - standard cells
     - logic cells
     - flip-flops
     - clock gates
     - area (um²)
     - SLVT share
   * - 2
     - 39,939
     - 39,921
     - 12,725
     - 86
     - 6,336.9
     - 2.3%
   * - 4
     - 48,370
     - 48,283
     - 15,953
     - 96
     - 7,843.1
     - 3.4%
   * - 6
     - 57,415
     - 57,294
     - 19,085
     - 106
     - 9,352.6
     - 4.5%

NUM_VCS = 4 is chosen. It lies 1,370 cells (2.9%) above 47,000, against 7,061 below at
2 and 10,415 above at 6, and it is the planned value, so the buffer depth of 16 entries
per VC stands. The flip-flop count is 19% above the plan's estimate of 13,400. Every run
passed the cell-list audit with no removed cell.

The synthesized netlist of commit 4645c4c (RTL of 6153cd8), built by a plain
``make synth`` from an export of that commit, has 48,258 standard cells and 15,952
flip-flops at NUM_VCS = 4.

Timing at SS
------------

Figures are setup slack in ps at SS with the functional constraints (27 ps uncertainty,
5% derates), on ideal clocks and without placement, for the netlist of commit 4645c4c.
The first column is the timer of the sign-off flow with pin loads only. The second is
synthesis's own report with wire loads by fan-out and no buffering. Synthesis's layout
estimate, which counts the buffers that layout will add, meets 909 ps with 4 ps to
spare.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - pin loads
     - fan-out wires
   * - allocator loop into the credit counters
     - ``u_output_*.available``
     - +92
     - -62
   * - allocator loop into the queue state
     - ``u_input_em.count[13]``
     - +90
     - -60
   * - allocator arbiter pointers
     - ``u_switch_alloc.vc_pointer[21]``
     - +134
     - -7
   * - credit return count
     - ``u_input_yp.pending[14]``
     - +94
     - not run
   * - SRAM read to crossbar input register
     - ``u_input_ep.xi_route[0]``
     - +196
     - +139
   * - crossbar (registered select to output register)
     - ``u_output_ym.tx_side[2]``
     - +437
     - +359
   * - west inputs to registers
     - ``u_input_lc``, ``u_input_ep``
     - +369
     - +339
   * - registers to east outputs
     - ``ej_vc[0]``
     - +327
     - +316
   * - ring to core crossing (909 ps bound)
     - ``u_ring_node.word_data[10]``
     - +511
     - not run

The long paths are the allocator loop. They start at an output's registered
``credit_ok``, pass the output stage and the grant, and end in the credit counters, the
queue counts and heads and the arbiter pointers, in 18 levels of restricted cells. Two
nets on the way (an OR4 with 14 loads and an OR2 with 17) take about 200 ps between them
before buffering. The SRAM read path keeps 140 ps or more after the macro's 240 ps read and
about ten levels of next-route logic. The crossbar has over 350 ps of logic slack,
but none of its roughly 350 um of wire is counted yet.

All runs show -20.6 ps of hold at the input ports, whose minimum delay is 0 with ideal
clocks. This is left to hold repair after the clock tree.

Equivalence and constraints
---------------------------

``make equiv`` proved both NUM_VCS = 4 netlists equal to their RTL (the equivalence checker's exit 0, 19 s,
5,675 compare points, the 24 macros compared at their pins). The proof holds ``scan_en``
at 0, lists both clocks, leaves glitches on clocks and resets unchecked and takes the x values of the reference
as don't-care. These come from the none-selected arm of a unique case in the ring node.

The first attempt failed. It compared a netlist of the working tree with a reference
written two minutes later, again from the working tree, whose findings showed reads past
the end of the five-entry arrays of the local input. With the reference's x values free,
the proof ended INCONCLUSIVE (exit 2) after 1,075 s, with 280 points differing around
``u_input_lc.head_route``. The later runs read exports of a commit, and the recipe now
takes x as don't-care whenever the findings name x.

``signoff run signoff/trunkfish_rtr.toml --early build/synth/trunkfish_rtr.v`` on the
netlist of 4645c4c passed lock, sdc (21 items), constrained (19) and exceptions (3) in
both modes, which is SIGNOFF PARTIAL as an early run allows.

Not checked
-----------

No placement, clock tree or parasitics stand behind these figures, and the SRAM timing
rests on its typical-only view with a 10% derate, so all timing here is an estimate.
Hold was not judged. The synthesis-only figures of wire load were not run for the
credit return count or the crossing.
