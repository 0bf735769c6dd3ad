trunkfish_rtr integration notes
===============================

The router is one hard block of the accelerator die, placed twice, once per network
plane. Its west edge faces the receive halves of the die's link layers and its east edge
their transmit halves. The local port connects to the die's network endpoint, and the
register ring runs through both routers of the die. The ports are specified in the
interface document. This note lists what the die must provide.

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
complete reset. A core
reset shorter than a ``ring_clk`` period is still seen by the ring, through the core's
reset flag.

After every core reset the router accepts no flit until software has written COORD,
SIZE and the LIMIT registers it needs and then set CONTROL.configured. Ring accesses
return status 2 until the core's flag handshake ends, at most 12 ``ring_clk`` cycles
after the reset, so the configuration software retries on status 2.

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
other word in one.

Clocks
------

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

Every input is timed as driven by BUFx2_ASAP7_75t_R and every output as driving 4 fF.
The clock, reset and ``scan_en`` pins stand at the centre of the south edge.

At FF, sign-off meets hold by 6.5 ps between the block's own registers and by 5.8 ps
from its inputs. That margin is meant for die timing that reads the router flat, which
can see hold inside a block a few ps worse than the block alone. The port registers'
hold against the die's own drivers is the die's to check, because the block's
constraints assume the input delays of the trunkfish_rtr plan, section Timing budgets.

Scan
----

``scan_en`` at 1 selects shift, with both clocks at 100 MHz. ``scan_in[i]`` feeds chain
*i* on the west edge and ``scan_out[i]`` ends it on the east edge. Chains 0 to 14 hold
1,053 or 1,054 core flip-flops each and shift on ``clk``. Chain 15 holds the 160 ring
flip-flops and shifts on ``ring_clk``. Every port has 40% of the period each way in
shift. The SRAMs are not scanned, and their contents are undefined after a shift.

Pins
----

The west and east edges hold 1,947 pins each at NUM_VCS = 4, and the south edge five.
Both edges hold seven bands, south to north ``ym``, ``yp``, ``lc``, ``xm``, ``ep``,
``em``, ``xp``, so every link layer meets its router port face to face and the two ports
of every straight pair stand next to each other. Within a band the pins run south to
north in the link layer's lane order: lanes 0 to 7 of the flit (lane 0 carries
``flit[15:0]``), the side fields and the credit pins of the same link, then lanes 8 to
15. Pins lie on M4 and M6, alternating.

The pin order file is generated from the top's port list by the layout flow
(``make flow/pin_order.txt``) and is committed as ``flow/pin_order.txt``. It lists every
pin with its edge and band in placement order, and is part of the hand-off.

Supply and IR drop
------------------

The router takes its supply from the die's micro-bump pads directly over it. The plan
assumes a bump pitch of 40 um with VDD and VSS alternating, which gives 21 bumps over
the block (11 VDD, 10 VSS), each carrying about 34 mA at the planned 260 mW. Each pad
must land on, and feed, the M9 power straps under its own 16 um footprint. M8 and M9
inside the block carry only power.

The supply is 0.7 V nominal (TT) and 0.63 V at SS. The block's share of the static IR
limit is the whole 3% per rail, 21 mV at TT, measured from the bump pads to the cell
rails, because the die puts no grid of its own between the pads and the block. Drop in
the bumps, the package and the board belongs to the die's supply budget. If the die
inserts a grid level between the pads and the block, the block's share falls by that
level's drop and its mesh must be sized again. IR sign-off counts 1.5 mW per SRAM on top
of the macro's Liberty power.

Hand-off
--------

``make handoff`` builds the views from the routed layout into ``build/handoff/``. Each
file is named after the block (``trunkfish_rtr``) unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - content
   * - ``.gds``
     - the routed block merged with the kit's cell layouts. The kit has no layout for
       the fakeregfile_64x64 macro, so its 24 instances are empty cells that the die's
       merge must fill.
   * - ``.lef``
     - abstract with the outline (127.98 x 261.36 um), the signal pins on M4 and M6,
       the five south pins on M5, the supply pins on M9, and obstructions over M1 to M9
   * - ``.v``
     - routed netlist with scan chains, tree, repair and hold buffers
   * - ``.spef``
     - parasitics extracted from the routed layout with the kit's extraction rules,
       one file for every corner
   * - ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing view of each corner in ``func``, written from the routed netlist and the
       SPEF under the functional constraints without their driving cell, which the view
       would otherwise count into every arc
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode, as the block was built with them
   * - ``pin_order.txt``
     - the pin order file above
   * - ``.audit.txt``
     - the cell-list audit of the routed netlist (removed cells, SLVT share)

The views are built from the best routed layout whether or not it has signed off. The
README states the sign-off status.
