Clock tree, routing and the first GDS
=====================================

The placed router was taken through the clock tree, routing and ECO stages to
``final.odb``, ``final.def``, ``final.v`` and a merged ``final.gds``, with the slow
and fast restricted libraries loaded together from the clock tree on (the SRAM's
typical view in both). At 8 threads the whole flow from the floorplan takes about
six minutes: clock tree and repair 40 s, global and detailed routing about three
minutes, an ECO round 30 s. The routed picture is ``layout_route.png`` (supply mesh
left out); it now shows the layout of release 1.1 (commit f95b678), redrawn by ``make
layout-picture-route``, while the runs below are of earlier layouts.

Runs
----

==========================  ==========  =======  =======  =======  ==========  =========  ======
run                         setup SS    hold FF  router   cells    hold bufs   area um²   SLVT
==========================  ==========  =======  =======  =======  ==========  =========  ======
first route                 +15.6 (GR)  +10.1    18       74,896   12,503      17,021     1.2%
first GDS (margin 10 ps)    +20.7       +1.2     0        77,379   14,294      17,132     1.4%
margin 5 ps (trial)         +15.9       +2.1     0        75,479   13,657      16,990     1.4%
failing ends only           +26.0       +2.4     0        73,151   10,134      16,787     1.7%
ECO hold margin 4 ps        +26.0       +4.1     0        73,201   10,184      16,791     1.7%
==========================  ==========  =======  =======  =======  ==========  =========  ======

Slacks are in ps on extracted wires, worst over the path groups. Global routing ended
with no overflow in every run (the tightest gcell 118 to 119% of what detailed routing
can fill, at the east edge of the yp band, and 4.5% of the die over 100%). The last
run is the one in ``build/layout``.

First route: macro obstructions and fillers
-------------------------------------------

Detailed routing of the first run closed to 18 violations and stopped there
(``this layout does not close``). All 18 lie on one line per band::

    violation type: Metal Spacing
      srcs: inst:u_input_ym...g_slice[1].u_sram.u_macro inst:u_input_ym...g_slice[2].u_sram.u_macro
      bbox = (36.1700, 6.4800) - (36.1800, 34.4800) on Layer M1

Slices 1 and 2 of each band stand back to back, and rounding each macro to the site
grid on its own left their full-size M1 to M3 obstructions 10 nm apart. The macro
placement now keeps a gap of at least 0.108 um between the backs (0.118 um after
rounding). The filler step then stopped on ``DPL-0050 No fillers found for LVTN``,
since a filler must match the threshold implant of its neighbours; the filler list
now holds the full and half-site fillers of all three flavours.

Clock tree
----------

Each SRAM clock pin (rclk and wclk of the 24 macros, 48 pins) hangs alone behind its
own clock gate in the wrapper. A trial tree with the pins connected showed that the
tree builder balances these gated branches against the registers: at SS the macro
clock pins arrived at 264 to 312 ps (early to late) against 278 to 298 ps at the
registers, and at 165 to 195 ps at FF. They are not clocked early, so they stay on
the tree, and nothing is disconnected.

The tree of ``clk`` has 664 LVT buffers over 15,844 sinks, 327 to 352 ps of latency at
SS and 25 ps of skew (the bound), with the worst register slew at 56 ps. ``ring_clk``
has 11 buffers, 134 to 136 ps. Every clock gate keeps its test enable on ``scan_en``.

Placement had buffered ``scan_en`` while case analysis held it, which left a chain of
some 860 small inverters, 1.3 ns deep, with slews up to 340 ps. The clock tree stage
takes that network out, joins all 16,052 scan enable pins to the port's net and has
the repair build a new tree (448 buffers, about 400 ps). From the tree on the flow
leaves ``scan_en`` free, so that the scan shift paths get hold repair, and false-paths
its setup at the core clock. The shift mode of this layout held ``scan_en`` at 1 by case
analysis, so sign-off timed no path from it in either mode. Release 1.5 leaves it free
in the shift mode and times it against 10 ns (Release 1.5, section Scan
enable).

Ports
-----

Sign-off's electrical check wants a buffer or pad at every switching port. Placement
now puts one buffer on each port (1,949 inputs, 1,947 outputs) after the scan chains
are stitched; the electrical check then passed.

Hold
----

The port budgets count from the mean clock arrival, so an input's hold check sets a
reference register's early latency against the capturing register's late one. With
5% derates on some 330 ps of tree and no common path credited, every input register
started 40 ps short (``ports_in`` -40.9 ps at both corners). The scan shift paths
(``QN`` to the next flop's ``SI``) and the SRAM write inputs (50 ps of hold) are short
by a few ps at FF. In the first GDS, 14,106 of the 14,294 hold buffers could be
traced through their chains to the pins that they delay:

=====================  =======
end                    buffers
=====================  =======
register D pins        6,418
scan inputs (SI)       5,311
inverter inputs        2,090
buffer inputs          287
=====================  =======

Lowering the margin from 10 to 5 ps saved only about 1,900 of them, and its ECO round
showed why: 14 ends under 2 ps got 1,268 buffers and 3,155 nets were rerouted, because
the hold repair also pads ends that already meet the margin narrowly. Limiting it to
the failing ends cut the count to 10,134 and the cells by 4,200, and the ECO round of
that run needed 19 buffers and 38 rerouted nets to take the fast-corner hold from
-0.5 to +2.4 ps.

Against sign-off
----------------

Three of the routed layouts were checked by ``signoff run --only slack,electrical``
(with ``clocks`` on the first two) and ``--only placement,macros,grid,routing``. The
functional mode binds:

===============  =========  =========  ==========  =========  =========  =========
figure           first GDS             failing ends only      ECO margin 4 ps
---------------  --------------------  ---------------------  --------------------
                 flow       sign-off   flow        sign-off   flow       sign-off
===============  =========  =========  ==========  =========  =========  =========
setup SS         +20.7 ps   +34.1 ps   +26.0 ps    +37.4 ps   +26.0 ps   +37.4 ps
hold SS          +26.4 ps   +26.7 ps   +23.8 ps    +22.8 ps   +23.8 ps   +23.8 ps
hold TT          not timed  +14.6 ps   not timed   +10.3 ps   not timed  +12.5 ps
hold FF          +1.2 ps    +2.0 ps    +2.4 ps     +1.1 ps    +4.1 ps    +2.6 ps
===============  =========  =========  ==========  =========  =========  =========

Setup reads 11 to 13 ps worse in the flow on the same paths (``u_input_ep.count[19]``
to ``u_input_ep.pending[9]``). The fast-corner hold agrees within 1.5 ps either way.
The worst ends at sign-off are scan shift paths between entries of the local buffer
(``u_input_lc.g_buffer_vc[1].g_buffer_entry[4].stored[69]`` to
``u_input_xm.crd_out_vc[1]``, +1.1 ps before the last change), so the ECO stage now
lifts every end under 4 ps to that margin; in the last run that took 69 cells and 166
rerouted nets. Slack passed 36 of 36 items and electrical 13 of 13 each time, and
placement, macros, grid and routing passed on the first GDS and on the last run. The
shift mode met setup by 4.9 ps of its 10 ns and hold as in functional mode.

Static IR
---------

The placement stage's analysis, run again on the routed grid of the last run (logic
scaled to 150 mW, 1.5 mW a macro, bumps on a 40 um pitch), gives a worst drop of
2.35% (VDD, 16.4 mV). The grid was left as it is.

Not run or not checked
----------------------

The whole sign-off (drc, lvs, ir, power, equivalence, the bench on the netlist) was
not run here. The timing audit behind the clocks check searches from each input port
on its own, about 1.1 s a search on the routed design (1,952 inputs, before and after
the exceptions), so it takes over an hour a mode. On the first GDS it was stopped
after 46 minutes, and on the run limited to failing ends its process was ended from
outside after 27 minutes (exit -15, not a time-out); no clocks result is in this
record. Timed by the flow on the last run's extraction, one corner at a time, the
register clock pins see at most 57.4 ps of slew at SS, 44.5 ps at TT and 40.6 ps at
FF, the mean latency of the ``clk`` registers is 345, 264 and 218 ps, and the link
and credit registers at the ports lie within 12 ps of that mean at every corner. The routed
netlist of the run limited to failing ends was proved equal to the RTL
(``EQUIVALENT``, scan_en held at 0), and the scan shift simulation of the last run
passed all 16 chains. The floorplan check passes all six items on the routed DEF. The SRAM timing rests on its typical-only view and is an estimate. The ECO
round has been seen only on hold, not on setup or limit violations.
