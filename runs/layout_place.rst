First placement of the synthesized router
=========================================

The synthesized netlist (NUM_VCS = 4, 48,282 instances, 7,841 um² of cells) was taken
through the floorplan and placement stages on the restricted slow-corner libraries with
``constraints/func.sdc`` (27 ps setup uncertainty, 5% derates on cells and nets, 10% on
the macros). At 8 threads the floorplan stage took about 10 s and the placement stage
under a minute and a half. Timing is read on estimated placement wires with ideal
clocks, after the flops were swapped for scan flops and with every clock gate in place. The picture is ``layout_place.png`` (metal hidden).

Floorplan
---------

======================  =========================================
die                     128.034 x 261.360 um, 33,463 um²
core                    123.714 x 257.040 um, 31,799 um², height/width 2.08
starting utilization    46.0% (cells, scan growth and macros)
placed utilization      48.8% (taps and repair included)
bands                   seven of 36.72 um, ym yp lc xm ep em xp from south
macro rows              x 12.96 to 59.39 um, channels of 6.48 um, halos of 1.08 um
pins                    1,947 west, 1,947 east on M4/M6, 5 south on M5
======================  =========================================

Power grid and static IR drop
-----------------------------

The grid is M1/M2 rails, M5 straps of 0.216 um on a 3.24 um pitch, and an M8/M9 mesh of
2.0 um straps on a 6.0 um pitch, with M5 straps of 0.12 um over each macro joining its M4
supply bars. Vias from M5 up have a cut pitch of 0.114 um. M8 and M9 get 8.4e-3 and
8.9e-3 kΩ/um. Sources are micro-bumps of 16 um on a 40 um pitch, VDD and VSS alternating
(11 VDD and 10 VSS over the block), the logic scaled to 150 mW and each SRAM at 1.5 mW,
186 mW in all at 0.70 V::

    VDD 11 bumps, worst drop 20.11 mV, 2.87 %
    VSS 10 bumps, worst drop 17.84 mV, 2.55 %

The strap sizes were chosen before the synthesized netlist existed, on a development
netlist of the same size made outside the repository (51,244 cells, 14,925 flops), by
the same analysis. The 293 mW case has the SRAMs at their Liberty power plus 1.5 mW.

=================================  ======  ======  ======
grid (development netlist)         mW      VDD     VSS
=================================  ======  ======  ======
M5 0.12 @ 10.8, M8/M9 1.6 @ 10.0   293     13.4%   14.0%
M5 0.12 @ 2.16, M8/M9 1.6 @ 10.0   293     6.2%    5.4%
M5 0.12 @ 2.16, M8/M9 2.0 @ 6.0    293     2.6%    3.1%
M5 0.12 @ 3.24, M8/M9 2.0 @ 6.0    293     3.2%    3.7%
M5 0.12 @ 3.24, M8/M9 2.0 @ 6.0    186     3.1%    3.6%
M5 0.12 @ 3.24, M8/M9 ideal        186     2.4%    2.1%
M5 0.216 @ 3.24, M8/M9 ideal       186     1.6%    1.6%
M5 0.216 @ 3.24, M8/M9 2.0 @ 6.0   186     2.3%    3.1%
M5 0.216 @ 3.24, M8/M9 2.0 @ 8.0   186     2.5%    4.4%
=================================  ======  ======  ======

The drop sits at the densest logic, not at the macros, so it hardly moves with the SRAM
power. Half or more of it is in the lower grid (rails, M2 to M5 vias and M5 straps),
which the mesh cannot cure. M8 and M9 straps cannot grow past 2.0 um, and those over
1.0 um need 1.0 um spacing, so the mesh covers at most a third of each layer per net.
The margin to 3% on the synthesized netlist is 0.13 points, too little to rely on at
sign-off, whose resistances are the kit's own.

Placed timing by path group
---------------------------

==============  ======  ======  =======  ========
group           WNS ps  TNS ps  failing  hold ps
==============  ======  ======  =======  ========
allocator loop  59.8    0       0        40.9
SRAM read       76.0    0       0        215.1
crossbar        145.2   0       0        40.5
ports in        174.7   0       0        -7.9
ports out       146.3   0       0        91.9
other clk       78.5    0       0        40.8
ring_clk        9252.6  0       0        44.8
==============  ======  ======  =======  ========

The allocator loop ends in the state that a grant updates (allocator pointers, credit
counters, queue heads and counts). Its worst path runs from ``u_output_ym.credit_valid``
to ``u_output_ym.credit_ok[0]`` through 18 cells, 779.6 ps of arrival against 839.4 ps
required. Only its last net carries real wire (8.8 fF, 7.6 ps), so logic depth sets it.
Hold is not repaired at this stage; the -7.9 ps is an input port path at a minimum
input delay of 0.

The netlist has 60,437 standard cells after placement: 15,956 scan flops, 96 clock
gates, 2,349 buffers,
19,143 inverters (10,860 in synthesis) and 1,536 ties. No removed cell is used, and
SLVT is 4.1% of instances.

Congestion
----------

The global route ends with no overflow. The tightest gcell, at (125.4, 102.6) um on the
east edge of the local band, where the eject, credit and ring output pins crowd, is 118%
of what detailed routing can fill, and 2.7% of the die is above 100%. Usage by layer:
M2 17.1%, M3 28.4%, M4 32.5%, M5 19.6%, M6 24.5%, M7 24.5%.

What is long
------------

Each of the 20 entries of the local buffer has a gated clock net of 257 pins that
spans 234 to 239 um: the buffer's flops follow their bit's lane across the yp, lc, xm
and ep bands (y 65 to 195 um) instead of staying in the local band. The crossbar input
registers spread over 160 to 205 um for the same reason. The output registers sit
near mid-height (mean y 116 um for ym, whose band is 2 to 39 um, and 182 um for xp,
whose band is 223 to 259 um), so tx pins of the outer bands are reached by wires of up
to 155 um, and the north-east and south-east corners stay empty. 184 nets are longer
than 100 um.

Tie cells split before the timing-driven placement
--------------------------------------------------

Synthesis leaves one tie cell for the 1,536 all-ones write mask pins. The first run
left it to repair after placement, which split it into 1,536 ties only then. Splitting
it right after the first placement was better on every count but the port groups,
which keep over 140 ps:

================  ===========  ===========
                  tie at end   tie split
================  ===========  ===========
allocator loop    49.0         59.8
SRAM read         73.6         76.0
crossbar          110.9        145.2
ports in / out    181.0/171.7  174.7/146.3
gcells over 100%  3.0%         2.7%
worst IR drop     2.98%        2.87%
cells             60,554       60,437
================  ===========  ===========

Regions tried and dropped
-------------------------

Fencing each output port's registers into a 16.2 or 24.3 um strip at the east edge of
its band stopped detailed placement (DPL-0036, 795 cells left unplaced in the second
try). Holding the
local buffer to the yp, lc and xm bands placed, but was worse everywhere, so the flow
keeps no regions (both runs with the tie at the end):

================  ===========  ====================
                  no regions   local buffer region
================  ===========  ====================
worst setup ps    49.0         -15.2 (ports in)
crossbar ps       110.9        67.2
gcells over 100%  3.0%         20.5%
route overflow    0            1,504 tracks
worst IR drop     2.98%        3.25%
================  ===========  ====================

Checks of the stages
--------------------

Each stage check was seen to fail on a bad copy of its input, run from a scratch copy
of the flow: a constraint on a port that does not exist stopped the floorplan (``1
queries match nothing``), removing the ``ej_*`` output delays stopped it on 260 ports
without a delay, a macro row moved past the core edge and a negative channel width
were refused by the macro placement, and dropping the M2 to M5 vias left the M1 rails
open, which the grid check rejected. ``scripts/check_floorplan.py`` fails five of its
six checks on ``tests/cases/floorplan_bad.def`` and passes all six on this placement
(15 chains of 1,053 or 1,054 clk flops and one of 160 ring_clk flops).

The placed netlist was proved equal to the RTL with scan_en held at 0 (``EQUIVALENT``,
24 s), and the scan shift simulation passed every chain (``PASS, 16 chains, 15956
flops``), each non-inverting from scan_in to scan_out.

Not run or not checked
----------------------

Clock tree, hold repair, routing and extraction were not run, so all slacks rest on
ideal clocks and estimated wires. The SRAM timing is from its typical-only Liberty view
and is an estimate. The early sign-off run gave SIGNOFF PARTIAL with its five checks
passed (lock, placement taps, sdc, constrained and exceptions, 71,654 timed endpoints),
on the first placement's DEF and again on the final one.
