Hold buffers of the signed-off layout
=====================================

The signed-off layout (``build/layout``, flow of commit 8398449) holds 10,301 hold
cells among its 72,688 placed cells, against 48,367 cells after synthesis. The hold
repair names its cells ``hold<n>``, so they are found by name in ``final.v``. They come
from three stages: 8,168 from the clock tree stage (``repair_timing -hold`` at 5 ps),
922 from repair on global routes and 1,211 from the ECO stage at its 9 ps margin.

``scripts/hold_buffers.py`` counts them by the endpoint they serve. It follows each
hold cell forward through further hold cells and logic to the register, SRAM or port
pins it reaches, and behind it to the nearest startpoint. A cell at a D pin is counted
for the input port class when the nearest startpoint is a port, and as a path between
registers otherwise. A cell whose net reaches several endpoints is counted once, for
the scan input or SRAM pin before any D pin. The tables below were written by it::

    python3 scripts/hold_buffers.py --netlist build/layout/final.v \
      --lef .../asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef --lef .../fakeregfile_64x64.lef \
      --scan-chains build/layout/scan_chains.txt \
      --stage cts=build/layout/3_cts.def --stage route=build/layout/4_route.def \
      --liberty build/lib/asap7sc7p5t_INVBUF_{RVT,LVT,SLVT}_FF_nldm_220122.lib

It stops with ``hold_buffers: FAIL`` and exit 2 on a file it cannot read, an instance
of a cell that no LEF holds, or a netlist where no cell matches the hold cell name (seen
with ``--hold-cell '^nothing$'``).

Hold cells by class
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 18

   * - class
     - cells
     - area um²
     - endpoints
     - per endpoint
     - tree
     - route, ECO
     - cause
   * - link inputs (``rx_*``)
     - 4,337
     - 375.4
     - 1,576
     - 2.75
     - 4,077
     - 258, 2
     - input budget
   * - local inject (``inj_*``)
     - 715
     - 64.1
     - 258
     - 2.77
     - 715
     - 0, 0
     - input budget
   * - credit inputs (``crd_in_*``)
     - 52
     - 4.3
     - 24
     - 2.17
     - 47
     - 5, 0
     - input budget
   * - ring inputs, core reset
     - 3
     - 0.2
     - 2
     - 1.5
     - 2
     - 1, 0
     - input budget
   * - scan inputs (SI)
     - 3,445
     - 259.3
     - 3,356
     - 1.03
     - 1,613
     - 652, 1,180
     - chain order, fixed
   * - SRAM write pins
     - 1,748
     - 146.6
     - 879
     - 1.99
     - 1,713
     - 6, 29
     - SRAM hold time
   * - between registers (D)
     - 1
     - 0.1
     - 1
     - 1
     - 1
     - 0, 0
     -
   * - total
     - 10,301
     - 850.0
     -
     -
     - 8,168
     - 922, 1,211
     -

Every hold cell is a BUFx2_ASAP7_75t_R (6,904) or a BUFx4_ASAP7_75t_R (3,397). Of the
1,748 SRAM cells, 1,507 stand on the net before it forks to the write pin and to the
D pin of ``bypass_flit``. No hold cell serves an output port or ``scan_en``. The scan
cells spread over the chains unevenly: 20 to 42 on chains 0, 1, 13 and 14 at the south
and north edges, 301 to 392 on chains 3 to 11, none on the ring chain.

Delay cells
-----------

The restricted list leaves buffers alone as delay cells, because the kit's hold
buffers (HB1 to HB4) are drawn below x1 and are removed with every other ``xp`` cell.
Delays at FF, for 10 ps input slew and a load of one BUFx2_ASAP7_75t_R input with 0.5 fF
of wire (1.08 fF), rise and fall averaged:

=====================  =========  ========  ===========
cell                   area um²   delay ps  ps per um²
=====================  =========  ========  ===========
BUFx2_ASAP7_75t_R      0.0729     14.1      193.9
BUFx4_ASAP7_75t_R      0.1021     18.3      179.3
BUFx2_ASAP7_75t_L      0.0729     11.9      163.2
BUFx4_ASAP7_75t_L      0.1021     15.7      153.5
BUFx3_ASAP7_75t_R      0.0875     13.1      149.1
BUFx2_ASAP7_75t_SL     0.0729     10.5      144.4
BUFx5_ASAP7_75t_R      0.1166     15.9      136.7
BUFx4f_ASAP7_75t_R     0.1166     12.8      109.6
BUFx8_ASAP7_75t_R      0.1750     17.2      98.0
BUFx12_ASAP7_75t_R     0.2333     16.7      71.5
BUFx24_ASAP7_75t_R     0.4374     17.8      40.7
=====================  =========  ========  ===========

The repair already takes the cell with the most delay per area (BUFx2, RVT) and the one
with the most delay per cell (BUFx4, RVT). No cell of the list gives more delay, so the
choice of hold cell causes nothing, and the repair's options were left as they are.

Paths read
----------

The paths were read at FF on ``final.odb`` with sign-off's extraction
(``build/signoff/trunkfish_rtr/parasitics/FF.spef``) and the flow's constraints. The
worst link input::

    166.6 ^ u_input_lc.g_buffer_vc[3].g_buffer_entry[0].stored[222]$_DFF_P_/CLK
      0.0 166.6 v input external delay
     14.3 182.8 v input2028/Y (BUFx2_ASAP7_75t_R)
     13.1 195.9 v hold26062/Y (BUFx2_ASAP7_75t_R)
     16.0 211.9 v hold26063/Y (BUFx4_ASAP7_75t_R)
          212.0   data arrival time
    191.7 ^ u_input_em.in_flit[208]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0 199.7   clock uncertainty
      0.0 199.7   clock reconvergence pessimism
      6.3 206.0   library hold time
            6.0   slack (MET)

A scan input between two entries of the local buffer, behind two clock gates::

    167.6 ^ u_input_lc.g_buffer_vc[2].g_buffer_entry[0].stored[133]$_DFF_P_/CLK
     37.9 205.5 v .../QN (SDFHx1_ASAP7_75t_R)
     14.6 220.1 v hold24134/Y (BUFx2_ASAP7_75t_R)
    197.4 ^ u_input_lc.g_buffer_vc[3].g_buffer_entry[1].stored[133]$_DFF_P_/CLK
      8.0 205.4   clock uncertainty
     -9.1 196.3   clock reconvergence pessimism
     10.1 206.4   library hold time
           13.8   slack (MET)

An SRAM write pin, after two hold cells::

    165.4 ^ u_input_em.in_flit[114]$_DFF_P_/CLK
     39.4 204.8 ^ .../QN (SDFHx1_ASAP7_75t_R)
     19.2 223.9 ^ hold18839/Y (BUFx4_ASAP7_75t_R)
     15.9 239.8 ^ hold18840/Y (BUFx4_ASAP7_75t_R)
     22.3 262.1 v _050543_/Y (INVx1_ASAP7_75t_R)
    191.0 ^ u_input_em.u_vc_buffer.g_slice[1].u_sram.u_macro/wclk
      8.0 199.0   clock uncertainty
     -9.1 189.9   clock reconvergence pessimism
     50.0 239.9   library hold time
           25.5   slack (MET)

The same cells leave 73.6 ps at ``u_input_em.bypass_flit[114]``.

Causes
------

Link, inject, credit, ring and reset inputs (5,107 cells) are the input budget. Their
minimum input delay of 0 counts from the early clock arrival at the reference register,
which sign-off picks nearest the mean arrival, and the capture register is timed with
its late arrival. Both registers above lie within 2 ps of the mean arrival of 180 ps
midway between early and late (180.2 and 178.6 ps), so the 25 ps between them are the
derates of 5% early and late on the whole tree, which the port shares with no register. With 8 ps of
uncertainty and 6.3 ps of hold time against 16 ps of port and input buffer, every input
bit is about 23 ps short, and 32 ps under the ECO margin: two or three cells. The input
registers of the network ports sit 1.0 ps before the mean arrival on average and those
of the local port 0.6 ps after it, so their clock is no later than the rest of the tree.
Clocking them earlier on purpose would move the same hold onto ``in_flit`` to the SRAM
write pins, which already need cells. This class stays, because the budget is locked.

SRAM write pins (1,748 cells) have the 50 ps hold time that the SRAM's view gives every
input. ``in_flit`` reaches them through one inverter, about 62 ps after its clock, and
the write clock of each slice arrives through its own clock gate on another branch. The
class stays; an early write clock on purpose might remove most of it, but was not tried.

Scan inputs (3,445 cells) had a cause in the flow. The chains are stitched by place
after the first global placement, before the tree exists. Of the 15,781 links, 9,205
joined flops on different leaf nets of the tree, and 3,341 of those needed a hold cell,
while none of the 6,735 links within one leaf net did. The QN pin of a scan flop gives
about 38 ps, which covers the uncertainty and the 10 ps hold time of the SI pin when both
clocks come from one leaf net. Where the two clock paths part near the root, as between
two clock gates of the local buffer, the 5% derate on their unshared parts takes the
rest. The ECO stage's 9 ps margin then added 1,180 of its 1,211 cells at scan inputs that
the tree stage had left above its own margin of 5 ps.

Scan order behind the tree
--------------------------

The clock tree stage now reorders each chain once the tree is built, before any repair
(``scan_reorder_by_clock`` in ``flow/scan.tcl``). A chain keeps its flops, its scan
input and its scan output. Within it, the flops of one leaf net stay together, each
followed by the nearest one left, and the leaf groups go west to east. Links across
leaf nets fall from 9,205 to 1,702. ``scan_chains.txt`` is written again in the new
order, and the placement's order is kept as ``scan_chains_place.txt``.

The order was first built on the ECO stage of commit 3ca1e01, whose timing read FF hold
about 3 ps better than sign-off. Sign-off passed it, but read FF hold at +5.3 ps, at a
scan input that the flow had read at +9.5 ps. The order was built again on commit
a9dccac, whose ECO stage times on sign-off's extraction (commit 9c746e0). The baseline
of that commit is the ECO stage rebuilt on the signed-off route (runs/hold_correlation.rst).

A second order, with the branches of every tree node kept together west to east at each
level, left 38 scan cells, but made the routed wire 8% longer than the signed-off
layout's and read SS setup at +14.3 ps in the flow. It was not taken further.

Figures of the four layouts. "ECO on sign-off's extraction" is the ECO stage of commit
9c746e0 rebuilt on the signed-off route; the two others are the leaf group order on the
ECO stage before and after that commit. Slacks are in ps, the flow's from the ECO
stage's last timing, sign-off's from ``signoff run ... --only slack``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - signed off
     - ECO on sign-off's extraction
     - leaf groups, earlier ECO
     - leaf groups
   * - hold cells
     - 10,301
     - 10,555
     - 7,076
     - 7,181
   * - at scan inputs
     - 3,445
     - 3,670
     - 453
     - 492
   * - at link, inject, credit, reset inputs
     - 5,107
     - 5,111
     - 4,917
     - 4,952
   * - at SRAM write pins
     - 1,748
     - 1,773
     - 1,706
     - 1,737
   * - from tree, route, ECO stages
     - 8,168, 922, 1,211
     - 8,168, 922, 1,465
     - 6,705, 203, 168
     - 6,705, 203, 273
   * - placed cells
     - 72,688
     - 72,942
     - 69,423
     - 69,528
   * - cell area um²
     - 10,985.7
     - 11,006.0
     - 10,764.8
     - 10,777.1
   * - setup SS, flow
     - +33.0
     - +41.6
     - +22.9
     - +28.7
   * - hold FF, flow
     - +9.1
     - +9.1
     - +9.0
     - +7.8
   * - setup SS, sign-off
     - +43.3
     - +43.3
     - +28.7
     - +28.7
   * - hold SS, TT, FF, sign-off
     - +26.2, +16.5, +5.8
     - +23.2, +15.9, +8.7
     - +29.6, +14.9, +5.3
     - +31.6, +18.2, +8.1
   * - global route wire um
     - 956,826
     - 956,826
     - 988,406
     - 988,406
   * - die above 100% of tracks
     - 4.9%
     - 4.9%
     - 5.5%
     - 5.5%
   * - routed wire um
     - 803,924
     - 804,275
     - 830,697
     - 831,065
   * - router violations
     - 0
     - 0
     - 0
     - 0

Global routing ended without overflow in every run, and both builds of the leaf group
order gave the same clock tree and route. The ECO stage after commit 9c746e0 read FF
hold at -0.5 ps on that route, added 272 and then 1 cell, and stopped after its two
rounds at +7.8 ps, short of its 9 ps margin::

    eco: setup 28.69397735595703 ps, hold -0.5084991455078125 ps, 0 limit violations
    eco: round 1, 272 cells added, 913 nets rerouted
    eco: after round 1 setup 28.710540771484375 ps, hold 7.3993988037109375 ps, 0 limit violations
    eco: round 2, 1 cells added, 43 nets rerouted
    eco: after round 2 setup 28.710693359375 ps, hold 7.79931640625 ps, 0 limit violations

The order costs setup at SS: 14.6 ps at sign-off on the earlier ECO stage, and 12.9 ps
in the flow on the later one, where the flow and sign-off agree. The worst path stays in
the allocator loop (``u_input_xp.head_route[5]`` to ``u_input_ym.count[4]`` at
sign-off). Its first stage carries 3.0 fF, so the extra scan wire on the launching
flop's output is not the whole cause; the loss was not traced further.

Sign-off's slack check passed on the last layout (36 of 36 items, shift mode included)::

    figures: period_ns=0.909 setup_slack_ns=0.028748 hold_slack_ns=0.008078
    hold/func/FF   0.008078 ns, rx_xp_flit[202] to u_input_xp.in_flit[202]$_DFF_P_/D
    setup/func/SS  0.028748 ns, u_input_xp.head_route[5]$_SDFFE_PP0P_/QN to u_input_ym.count[4]$_SDFF_PP0_/D

Its FF hold stays above the +5.8 ps of the signed-off layout and SS setup is met, so the
order was taken into the flow (commit d9fadd1). It trades 3,374 hold cells, 229 um² of
cells and a 3.3% longer wire against 14.6 ps of SS setup at sign-off.

The last flop of each chain
---------------------------

The leaf group order above moved each chain's scan output to the new last flop,
together with the inverter in front of ``scan_out``. On chain 4 that inverter also fed
the output buffer of ``tx_xm_restart``, so the routed netlist drove that pin from
another flop. The slack check and the scan shift run passed on it, but the four-state
reset run of the project failed on the rebuilt layout of ca2f2e7::

    xprop_tb: FAIL core cycle 3: tx_xm_restart is unknown (...X)
    ERROR: tb/xprop_tb.sv:296: XPROP FAIL: 761 unknown control output values after reset

Since commit 4585a25 the last flop of each chain stays last and the path to
``scan_out`` is not touched. The other flops are ordered by leaf net as before, and the
links across leaf nets fall from 9,205 to 1,712. On the routed netlist of that commit
the four-state reset run (49 control outputs known), the scan shift run (16 chains of
15,956 flops) and sign-off's equivalence check pass. The ECO stage reached its margin
this time::

    eco: setup 26.941055297851562 ps, hold 1.467529296875 ps, 0 limit violations
    eco: round 1, 275 cells added, 960 nets rerouted
    eco: after round 1 setup 26.938934326171875 ps, hold 6.9011383056640625 ps, 0 limit violations
    eco: round 2, 2 cells added, 34 nets rerouted
    eco: after round 2 setup 26.939048767089844 ps, hold 9.020034790039062 ps, 0 limit violations

.. list-table:: Final layout (commit 4585a25) against the signed-off one
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signed off (8398449)
     - final (4585a25)
   * - hold cells
     - 10,301
     - 7,197
   * - at scan inputs
     - 3,445
     - 514
   * - at link, inject, credit, reset inputs
     - 5,107
     - 4,954
   * - at SRAM write pins
     - 1,748
     - 1,729
   * - placed cells
     - 72,688
     - 69,544
   * - cell area um²
     - 10,985.7
     - 10,773.4
   * - SLVT share
     - 2.50%
     - 1.32%
   * - setup SS, flow / sign-off
     - +33.0 / +43.3 ps
     - +26.9 / +31.8 ps
   * - hold FF, flow / sign-off
     - +9.1 / +5.8 ps
     - +9.0 / +8.6 ps
   * - hold TT / SS, sign-off
     - +16.5 / +26.2 ps
     - +17.9 / +28.5 ps
   * - routed wire
     - 803,924 um
     - 831,914 um
   * - router violations
     - 0
     - 0

Sign-off figures of the final layout are from the run signoff_record (runs/runs.csv),
every check but the four that read the constraint audit. The hold cell counts are
written by ``scripts/hold_buffers.py`` on ``build/layout/final.v``. The SS setup loss
of the new order, 11.5 ps at sign-off against the signed-off layout, stays in the
allocator loop (``u_input_xp.head_route[12]`` to ``u_input_yp.count[9]``) and was not
traced to its cause.

Runs
----

Every order was built from the clock tree stage on, from copies of the signed-off
floorplan and placement (the flow at both commits gives them unchanged), at 2 to 4
threads, in a copy of the commit named with the new ``flow/scan.tcl`` and
``flow/cts.tcl``. Both builds of the leaf group order gave the same scan order, clock
tree and clock tree repair. On each of them the scan shift run passed with the new chain
list (16 chains, 15,956 flops) and failed on all 16 chains with the placement's order,
so the chains are wired as listed. The cell audit of the second build passed (0 removed
cells, SLVT 1.67%). The route stage of commit a9dccac deleted ``4_route.def`` when it
extracted (kept again since commit 80c226f), so the route stage's cells of that build
were told apart with ``4_route.v``.

Not checked
-----------

Only sign-off's slack check ran on the new layouts. Equivalence, the reset run,
routing DRC beyond the router's own, LVS, IR drop and the hand-off views were not run
on them. The SS setup loss was not traced to its cause. An early write clock for the
SRAMs, and a tree with less insertion delay against the input budget, were not tried.
After a whole build the chain list describes the routed netlist, so a scan shift run of
``2_place.v`` needs ``scan_chains_place.txt``.
