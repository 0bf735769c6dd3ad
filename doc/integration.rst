trunkfish_rtr integration notes
===============================

The router is one hard block of the accelerator die, placed twice, once per network
plane. Its west edge faces the receive halves of the die's link layers and its east edge
their transmit halves. The local port connects to the die's network endpoint, and the
register ring runs through both routers of the die. The ports are specified in the
interface document. This note lists what the die must provide and what the hand-off
views hold. Figures that change with the layout stand in the tables of the section
Layout figures, each with the run it comes from.

Outline and placement
---------------------

The block is a rectangle of 127.98 x 261.36 um with its origin at the lower left corner.
The core, 123.66 x 257.04 um, lies 2.16 um inside every edge, and no cell stands in that
margin. Every shape of the block lies inside the outline.

The views, the pin order and the IR analysis describe the block in R0, and only R0 was
analysed. A flip about the horizontal axis (MX) keeps every pin on its edge and every
M9 strap in place, but reverses the band order and moves the bumps against the block, so
it needs the link layers in the reversed order and a new IR run. A flip about the
vertical axis or a rotation puts the receive pins on the east edge or turns the M9
straps, and is not allowed. The LEF abstract gives no SYMMETRY, so a placer keeps R0.

The IR analysis put the bump centres at (20 + 40\ *i*, 20 + 40\ *j*) um from the block's
origin, VDD where *i* + *j* is even (section Supply and IR drop). Each supply net has an
M9 strap every 6 um, so a 16 um pad finds straps of its own net at any offset, but the
IR figure holds only for the analysed one.

Keep-outs and halos
-------------------

Inside the block, each of the 24 SRAMs has a placement halo of 1.08 um, the mirrored
pairs face a pin channel of 6.48 um, and the core margin of 2.16 um holds no cells. These
are the block's own and lie under its obstructions.

Outside, the block needs no keep-out, because it has no shape beyond its outline. The
die must keep its own cells, wires and fill out of the outline on M1 to M9, and reaches
the block only at its pins. The west and east pins stand in the edge on M4 and M6 and
the south pins on M5, each 84 nm (M4, M5) or 70 nm (M6) deep, so the die's wires meet
them from outside on the same layer. The pin order places the ports face to face with
the link layers, so the wires can run straight.

Pins
----

The west edge holds 1,948 pins at NUM_VCS = 4, the east edge 1,947 and the south edge four.
Both edges hold seven bands of 36.72 um, south to north ``ym``, ``yp``, ``lc``, ``xm``,
``ep``, ``em``, ``xp``, so every link layer meets its router port face to face and the
two ports of every straight pair stand next to each other. Pins alternate between M4
and M6 along the west and east edges.

.. list-table:: Pin order within a band, south to north
   :header-rows: 1
   :widths: 20 40 40

   * - position
     - west edge
     - east edge
   * - first
     - ``rx_<p>_flit`` lanes 0 to 7 (``flit[127:0]``)
     - ``tx_<p>_flit`` lanes 0 to 7
   * - middle
     - ``rx_<p>_valid``, ``_vc``, ``_route``, ``_restart``, then
       ``crd_out_<p>_valid``, ``_vc``, ``_restart``
     - ``tx_<p>_valid``, ``_vc``, ``_route``, ``_restart``, then
       ``crd_in_<p>_valid``, ``_vc``, ``_restart``
   * - last
     - lanes 8 to 15 (``flit[255:128]``), then the scan inputs of the chains whose
       stripe is nearest
     - lanes 8 to 15, then the matching scan outputs

Lane *n* carries ``flit[16n+15:16n]``. The local band holds ``inj`` and ``crd_out_lc``
on the west edge and ``ej`` and ``crd_in_lc`` on the east edge in the same order, and
closes with the ring pins (``ring_in`` west, ``ring_out`` east) and the pins of scan
chain 15. ``clk`` stands alone on the west edge, on M6 at y = 112.336 um, in the 1 um
gap between the ``lc`` and ``xm`` bands (line ``west - clk`` of the pin order). The south
edge holds ``scan_en``, ``rst_n``, ``ring_clk`` and ``ring_rst_n``, west to east, 2 um
apart at x = 61.0, 63.0, 65.0 and 67.0 um, on M5.

The pin order is written by ``scripts/pin_order.py`` from the port list of the top
(``make flow/pin_order.txt``) and committed as ``flow/pin_order.txt``. Each line gives
edge, band and pin, in placement order (south to north on the west and east edges, west
to east on the south edge). The layout places the pins from that file, and the pin
boxes are in the LEF abstract.

Supply and IR drop
------------------

The router takes its supply from the die's micro-bump pads directly over it. Each pad
must land on, and feed, the M9 straps of its net under its own 16 um footprint. The
plan assumes a bump pitch of 40 um with VDD and VSS alternating, which gives 21 bumps
over the block (11 VDD, 10 VSS), each carrying about 34 mA at the planned 260 mW.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 14 86

   * - layer
     - pins
   * - M9
     - vertical straps 2.0 um wide over the full height, VDD at x = 2.16 + 6\ *k* um (21
       straps) and VSS at x = 5.16 + 6\ *k* um (20 straps)
   * - M8
     - horizontal straps 2.0 um wide on a 6.0 um pitch. They are pins only in their
       40 nm ends at the west and east edges, and obstruction elsewhere.

M8 and M9 inside the block carry only power. The supply is 0.7 V nominal (TT) and
0.63 V at SS. The block's share of the static IR limit is the whole 3% per rail, 21 mV
at TT, measured from the bump pads to the cell rails, because the die puts no grid of
its own between the pads and the block. Drop in the bumps, the package and the board
belongs to the die's supply budget. If the die inserts a grid level between the pads
and the block, the block's share falls by that level's drop and its mesh must be sized
again. IR sign-off counts 1.5 mW per SRAM on top of the macro's Liberty power. The drop
the block uses is in the table Layout figures.

Clocks
------

``clk`` enters on the west edge at y = 112.336 um (M6), the edge point nearest the
middle of its sinks; up to release 1.0 it entered at the centre of the south edge.
``ring_clk`` enters on the south edge at x = 65.0 um and clocks only the ring node, whose
flip-flops form scan chain 15.
Both trees are propagated. The insertion delay of each corner and the spread of clock arrival at
the port registers are in the table Layout figures, and the timing views carry the
insertion delay as their clock tree delays.

The port budgets are counted from the clock at the block's registers, not at its clock
pin. The constraints refer each budget to the register whose clock arrives nearest the
mean arrival of the tree. The die's registers that talk to the router must therefore
be clocked at about the block's mean insertion delay, or each budget shrinks by the
difference.

From release 1.2 on, the input flit registers are clocked one buffer level ahead of the
tree, to give their hold from the ports what the derates on their clock path take. The
input registers (those that an input port reaches) then arrive 15.8 ps before the mean of
all register clock pins at SS, 10.1 ps before it at TT and 7.4 ps before it at FF, and
the earliest of them 28.6 ps before it at SS, within the port register limit of
45.45 ps. The port budgets still count from that mean, since the constraints are those
of release 1.0, so the die times the router's inputs as before. The SRAM write clocks
arrive ahead of the input registers that feed them (the earliest at 142.7 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - requirement
   * - ``clk``
     - 909 ps (1.1 GHz) in ``func`` and 10 ns in ``shift``, the same frequency as the
       link layers and the local endpoint at the router's pins
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``, at least three ``clk`` periods long in ``func``
   * - ``rst_n``
     - from a ``clk`` register, arriving by 450 ps after the edge
   * - ``ring_rst_n``
     - from a ``ring_clk`` register, arriving by 40% of its period

Port budgets
------------

The budgets below are the external delays of ``constraints/func.sdc`` and
``constraints/shift.sdc``. Every minimum delay is 0 in both modes. Every input is timed
as driven by BUFx2_ASAP7_75t_R and every output as driving 4 fF. Uncertainty is 27 ps for
setup and 8 ps for hold on both clocks in both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 15 15

   * - ports
     - interface
     - clock
     - ``func``
     - ``shift``
   * - ``rx_*``
     - link receive, input
     - ``clk``
     - 360 ps
     - 4,000 ps
   * - ``inj_*``
     - local inject, input
     - ``clk``
     - 450 ps
     - 4,000 ps
   * - ``crd_out_*``
     - credits to senders, output
     - ``clk``
     - 410 ps
     - 4,000 ps
   * - ``tx_*``
     - link transmit, output
     - ``clk``
     - 360 ps
     - 4,000 ps
   * - ``ej_*``
     - local eject, output
     - ``clk``
     - 450 ps
     - 4,000 ps
   * - ``crd_in_*``
     - credits from receivers, input
     - ``clk``
     - 410 ps
     - 4,000 ps
   * - ``rst_n``
     - core reset, input
     - ``clk``
     - 450 ps
     - 4,000 ps
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - scan, chains 0 to 14
     - ``clk``
     - 363.6 ps (40%)
     - 4,000 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - register ring and chain 15
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps

In ``func`` ``scan_en`` is held at 0. In ``shift`` it is free and timed with its 4,000 ps
budget to every scan flip-flop and clock gate test enable, as it switches between shift
and capture. The paths between the two clocks are bounded to
one ``clk`` period in ``func`` and one shift period in ``shift``, without a hold
relation.

Reset
-----

The die applies the core reset ``rst_n`` to the router, to its own link layers and to the
local endpoint together, so the credit state on every port of the die restarts at once.
``ring_rst_n`` resets the ring node alone and may be applied at any time, also in
mid-traffic.

Both resets are active low and synchronous to their clocks, and the router retimes each
by two flip-flops. At power-up both must be asserted and held for at least three
``ring_clk`` cycles, because from an unknown start a shorter reset can leave
CONTROL.configured unknown. After that, any width of one sampled edge or more is a
complete reset. A core reset shorter than a ``ring_clk`` period is still seen by the
ring, through the core's reset flag.

A core reset sampled at ``clk`` edges *a* to *b* runs as follows at the pins (interface
specification, section Restart).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - at the pins
   * - *a* to *b*
     - ``rst_n`` is sampled 0 at edges *a* to *b*
   * - *b* + 2
     - first cycle after the reset. Every valid output is 0 and every restart output 1.
       Flits arriving now are discarded and credits ignored.
   * - *b* + 17
     - last cycle with ``tx_<p>_restart`` and ``ej_restart`` at 1
   * - *b* + 18
     - the output restarts fall, and each output port waits for the credits of its
       neighbour
   * - *w*
     - CONTROL.configured reads 1, written over the ring after COORD, SIZE and the LIMIT
       registers that software needs
   * - *w* + 16
     - ``crd_out_<p>_restart`` falls on every input port, the local one included
   * - *w* + 17
     - first credit returned. One credit follows in every cycle until each VC has
       returned its depth.

No flit enters before CONTROL.configured is set, whatever the neighbours send. Ring
accesses return status 2 until the core's flag handshake ends, at most 12 ``ring_clk``
cycles after the reset, so the configuration software retries on status 2.

A ring reset alone abandons the word the ring node holds, and ``ring_out_valid`` is 0
while it lasts. Flits, credits, configuration and counters are not affected. A handshake
that was in progress runs to its end, so a write whose request was up may take effect.
The ring master sees no word come back and must time out and retry.

Links and the neighbour die
---------------------------

A die's reset does not reach its neighbours, so each link restarts its credits by the
handshake of the interface specification. A neighbour built from this router does this
without help. A neighbour of another design must behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - when the neighbour
     - it must
   * - sees our ``tx_<p>_restart`` (its receive restart)
     - return no credit, and afterwards return one credit for every entry that is free
       or is freed, flits received before the restart included
   * - sees our ``crd_out_<p>_restart`` (its credit restart)
     - drop every credit it holds for that link and send no flit until it receives new
       credits
   * - is reset itself
     - raise its own transmit and credit restarts during the reset and for at least 16
       cycles after it, send nothing and ignore credits meanwhile, and return its whole
       buffer once its credit restart falls

The cycle-by-cycle timing at the pins is in the interface specification, section Restart
(each restart output after a core reset and after CONTROL.configured is set), and in its
sections Sender side, Receiver side and Drops (each restart input acts one cycle after
its pin).

The link layer carries every restart bit in order with the flits and credits of its
direction, at the same latency. A link layer that is down, in reset or not yet trained
presents restart 1 and valid 0 to the router on both of its halves.

Link round trip
~~~~~~~~~~~~~~~

The router assumes a link round trip of at most 8 ``clk`` cycles, counted from a flit on
``tx_<p>`` to the same flit on the neighbour's ``rx``, plus a credit on the neighbour's
``crd_out`` to the same credit on our ``crd_in``, that is a link delay of 4 cycles each
way. At NUM_VCS = 4 each VC holds 16 entries, and a credit loop of 8 cycles inside the
two routers plus this round trip fills them exactly, so one VC still carries a flit
every cycle. A longer link lowers that rate to 16 / (8 + round trip) of 281.6 Gb/s, and
a round trip of more than 11 cycles also outlasts the restart hold (``RESTART_HOLD`` =
16), so that flits or credits from before a restart can survive it. Both routers of a
link run on clocks of the same frequency, and the link layers absorb any phase
difference.

Local endpoint
~~~~~~~~~~~~~~

The endpoint sends on ``inj`` under the credits of ``crd_out_lc`` and receives on ``ej``
under the credits it returns on ``crd_in_lc``, with the same restart rules as a link.
The router's local input holds 5 flits per VC, enough for an endpoint that registers a
credit before it uses it. For a flit every cycle on one VC of ``ej``, the endpoint must
hold at least 5 + *e* flits per VC, where *e* is the cycles from a flit on ``ej`` to its
credit on ``crd_in_lc``. An injected flit addressed to its own die is dropped, so local
traffic must not pass through the router.

Register ring
-------------

``ring_out`` of one router drives ``ring_in`` of the next, and the die's ring master
closes the loop. The master sends one word at a time and waits for it to come back. The
hop count of a word is the number of routers it passes before the one it addresses, so
the first router on the ring is hop 0. A word that comes back with status 0 found no
router. A word lost to a ring reset does not come back, so the master needs a time-out.
Each router holds an addressed word for at most 12 ``ring_clk`` cycles and passes any
other word in one. From release 1.5 on, a word first held in the ring cycle in which the
node stops seeing a core reset flag is held one ring cycle longer, because the node
raises no request in that cycle.

Release 1.5 changes what the ring returns around a core reset, and nothing at the pins.
In releases 1.0 to 1.3 a word taken in the last ring cycle in which the node sees the
core's reset flag came back with status 2 although the core carried out the access, and
the next word could come back with that access's status and read data. A second core
reset that started while the core still saw the flag acknowledge of the first could also
abort a word that the core then carried out. In 1.5, as in 1.4, which was not released,
a word returned with status 2
never takes effect, and every word returns its own status and data (interface document,
section Ring words around a reset). Software that retried on status 2 keeps working
unchanged; software that read a register back after a status 2 write to learn whether
it took effect no longer needs to.

Release 1.5 also changes when a COORD or SIZE write reaches the routes. In 1.0 to 1.4 a
flit granted in the two cycles after the write could leave with a VC or a route of
neither position, and a U-turn route was dropped at the neighbour. In 1.5 each VC and
route is that of the old or of the new position (interface document, section Register
map). Software that changes both COORD and SIZE lets the held flits leave first.

Scan
----

``scan_en`` at 1 selects shift, with both clocks at 100 MHz. ``scan_in[i]`` feeds chain
*i* on the west edge and ``scan_out[i]`` ends it on the east edge. Chains 0 to 14 hold
1,060 core flip-flops each (1,053 or 1,054 up to release 1.2, 1,053 to 1,075 in 1.3
and 1.4) and shift on ``clk``. Chain 15 holds the 161 ring flip-flops (160 up to release
1.3) and shifts on ``ring_clk``. Every port has 40% of the period each way in
shift. The SRAMs are not scanned, and their contents are undefined after a shift.

Timing at the die
-----------------

The die can time the router from its Liberty views or flat, from the routed netlist and
the SPEF. Both give the same port timing when the die applies the block's cell delay
derates (5% early and late) to the router's views as to any other cell (table Timing views against flat timing). The
views leave the OCV derates out of their clock to output arcs, so without a derate the
outputs read early for setup and late for hold, by the amounts in that table. Their
setup and hold checks at the inputs already contain the block's own derates and match
flat timing. No port arc passes through an SRAM, so none rests on the SRAM's
typical-only view.

The block leaves hold margin for a die that times it flat, because flat timing at the
die can read hold inside a block a few ps worse than the block alone. The margins at FF
are in the table Layout figures. Hold at the inputs counts the delay of the
BUFx2_ASAP7_75t_R that the constraints place on every input, launched at the block's
mean clock arrival with a minimum delay of 0. The die's drivers and wires must give at
least that delay, because timed without it the inputs miss hold (table Layout
figures). The port registers' hold against the die's own drivers is the die's to check.

About one in fourteen of the router's placed cells is a hold buffer (BUFx2 or BUFx4,
RVT). The counts by class are in the table Layout figures, in the hold cell record
(Hold buffers of the signed-off layout) and, for releases 1.1 and 1.2, in the clock tree
and power records. Four in five stand behind the inputs. An input's minimum delay of 0 counts from
the early clock arrival at the register nearest the block's mean arrival, while the
capture register is timed with its late arrival, so the 5% derates on the whole clock
tree fall on every input bit. From release 1.2 on the input flit registers are clocked
one buffer level early (section Clocks), and each bit takes one or two cells instead of
two or three; the rest is the cost of the port budgets and stays. The SRAMs' write data
pins, whose timing view asks for 50 ps of hold, take 362 cells, since their write clocks
arrive ahead of the input registers. The
scan chains are ordered after the clock tree, with the flip-flops of one leaf of the
tree kept together, so shift needs few hold cells. The chain list delivered with the
routed netlist gives that order, not the order of placement.

Abstract
--------

The LEF abstract holds the outline, the signal pins with their boxes, the supply pins of
the table Supply pins, and obstructions over the whole outline on M1 to M9 and on the
threshold-voltage layers. The die may route nothing over the block on M1 to M9. The
only connections from above are the bump pads, which reach the M9 straps through V9.
The abstract check of ``make handoff`` compares the LEF with the GDS: the outline, every
signal pin's layer and box, the supply pins on M8 and M9 net by net (traced through the
straps and the M8 to M9 cuts from each net's label), and that every GDS shape on M1 to M9
lies under an obstruction or a pin of its layer. Before it may pass the abstract, it must
fail on a copy with the three faults of ``tests/cases/abstract_faults.sed`` (a west pin
moved to the east edge, a VSS strap dropped from the M9 pin, the M3 obstruction cut
short) and name each.

Hand-off views
--------------

``make handoff`` builds the views from the routed layout into ``build/handoff/``
(``HANDOFF=`` names another folder). Each file is named after the block
(``trunkfish_rtr``) unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``.gds``
     - the routed block merged with the kit's cell layouts. The kit has no layout for
       the fakeregfile_64x64 macro, so its 24 instances are empty cells that the die's
       merge must fill.
   * - ``.lef``
     - the abstract of the section Abstract
   * - ``.v``
     - routed netlist with scan chains, tree, repair and hold buffers
   * - ``_rc_nominal.spef``
     - parasitics of the routed layout. The kit's extraction rules hold one corner, so
       this one file serves SS, TT and FF. It is extracted as the flow's routed timing
       is, with the open extractor and the kit's resistance per via cut.
   * - ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing view of each corner in ``func``, each written in a session with that
       corner alone, from the routed netlist and the SPEF, under the functional
       constraints without their driving cell, which the view would otherwise count
       into every arc
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode, as the block was built with them
   * - ``pin_order.txt``
     - the pin order file of the section Pins
   * - ``.audit.txt``
     - the cell-list audit of the routed netlist (removed cells, SLVT share)
   * - ``timing_model_compare.txt``
     - each view against flat timing at its corner, with ``flat_ports_<corner>.tsv``
   * - ``abstract_check.txt``
     - the abstract check, with ``abstract_check_faults.txt`` from the faulty copy

The views are built from the best routed layout whether or not it has signed off. The
README states the sign-off status.

Layout figures
--------------

The figures below change with the layout. They are those of release 1.5, the layout
built from commit 8bfd0dc (row layout_1_5 of runs/runs.csv). The rows of the hand-off
come from ``make handoff`` on that layout (handoff_1_5), and the sign-off rows from the
run signoff_record15 of the same layout. The figures of earlier releases are in their
release records, the power record (Power of trunkfish_rtr) and the clock tree record
(Clock tree of trunkfish_rtr).

.. list-table:: Layout figures
   :header-rows: 1
   :widths: 46 30 24

   * - figure
     - value
     - run
   * - ``clk`` insertion delay, views' clock tree delay, SS / TT / FF
     - 192 to 281 / 149 to 215 / 125 to 179 ps
     - hand-off, layout_1_5
   * - ``clk`` arrival at the port registers, midpoint of early and late, SS / TT / FF
     - 199.3 to 251.3 / 156.7 to 192.6 / 134.1 to 162.1 ps
     - hand-off, layout_1_5
   * - input registers against the mean of all register clock pins, SS / TT / FF
     - -15.8 / -10.1 / -7.4 ps (earliest -28.6 ps at SS)
     - clock_report_15
   * - ``ring_clk`` arrival at the port registers, midpoint, SS
     - 114.9 to 115.8 ps
     - hand-off, layout_1_5
   * - skew at the port registers, sign-off's measure (limit 45.45 ps)
     - 28.7 ps (19.5 at TT, 14.7 at FF)
     - signoff_record15
   * - hold from the block's registers, flat with the hand-off SPEF, SS / TT / FF
     - +33.3 / +19.8 / +9.1 ps
     - hand-off, layout_1_5
   * - hold at SS / TT / FF, sign-off (FF at ``u_input_ep.in_flit[81]`` from
       ``rx_ep_flit[81]``)
     - +33.3 / +19.4 / +8.5 ps
     - signoff_record15
   * - setup at SS
     - +36.8 ps
     - signoff_record15
   * - setup from ``scan_en`` in ``shift`` at SS
     - +4.00 ns
     - signoff_record15
   * - hold at the inputs timed without the driving cell, SS / TT / FF (``crd_in_ym_restart``)
     - +30.1 / +8.5 / +3.3 ps
     - hand-off, layout_1_5
   * - static IR drop, VDD / VSS (limit 3%)
     - 1.96 / 2.05%
     - signoff_record15
   * - power on the workload
     - 153.0 mW
     - signoff_record15
   * - cells placed / hold buffers (434 at scan inputs, 4,069 behind the inputs, 362
       at SRAM pins, 14 between registers, 4 at the ring and core reset inputs)
     - 67,513 / 4,883
     - layout_1_5
   * - removed cells / SLVT share of the routed netlist
     - 0 / 0.91%
     - hand-off, layout_1_5
   * - abstract check
     - 4 of 4 pass, faulty copy 3 of 4 fail
     - hand-off, layout_1_5

.. list-table:: Timing views against flat timing, largest difference (view minus flat, ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - arc
     - SS
     - TT
     - FF
   * - setup at the inputs
     - +0.1
     - 0.0
     - 0.0
   * - hold at the inputs
     - 0.0
     - 0.0
     - 0.0
   * - clock to output, late, no derate
     - -31.9
     - -23.5
     - -18.7
   * - clock to output, early, no derate
     - +31.0
     - +22.7
     - +18.0
   * - clock to output, late, view x 1.05
     - +0.8
     - +0.6
     - +0.4
   * - clock to output, early, view x 0.95
     - -0.6
     - -0.4
     - -0.3

The hand-off rows come from ``timing_model_compare.txt``, ``trunkfish_rtr.audit.txt``
and ``abstract_check.txt`` of that run. The comparison times each port at ideal slews
and the constraints' 4 fF load, with a budget of 0 and no uncertainty, as the views are
written. Its largest differences fall on the east outputs of the ``ym`` band
(``tx_ym_flit[183]`` at every corner).
