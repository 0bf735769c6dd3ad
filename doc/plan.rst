trunkfish_rtr plan
==================

trunkfish_rtr is the bypass torus router of the accelerator die. Each die carries two,
one per network plane, and the dies form a 2D torus over die-to-die links, with an
express link in every X ring that skips one die. The router has seven ports (X+, X-,
Y+, Y-, express X+, express X- and local), each moving one 256-bit flit per cycle under
credit flow control per VC. At 1.1 GHz that is 281.6 Gb/s per port. It is built on
ASAP7 restricted to the yield-approved cell list, with about 47,000 standard cells and
24 SRAM macros.

Two ideas come from the slides "予測機構を持った低遅延オンチップルータアーキテクチャ"
(a low-latency on-chip router architecture with prediction). The route of each hop is
computed by the hop before it, as in the section "Look-ahead ルータ" (look-ahead router),
so a flit can request its output in the cycle it arrives. A flit that continues in its
dimension takes a fast path while its copy is written to the buffer alongside, as in the
section "バッファ管理" (buffer management), where both datapaths share one buffer without
overwriting it. The entry is freed when the fast path wins. Because the look-ahead route
already names the output, the fast path is never taken on a wrong guess, and the slides'
kill signal has no counterpart here.

The ports, registers and their exact rules are specified in the interface document. The
die-level assumptions are in the integration notes.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - name
     - kind
     - value
   * - ``clk``
     - core clock
     - 909 ps in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - register ring clock
     - 10 ns in both modes, asynchronous to ``clk``
   * - ``rst_n``, ``ring_rst_n``
     - resets, active low
     - synchronous to their clocks, each retimed by two flip-flops of its domain
   * - ``func``
     - functional mode
     - ``scan_en`` = 0
   * - ``shift``
     - scan test mode, shift and capture
     - ``scan_en`` switching, both clocks at 100 MHz
   * - SS, TT, FF
     - corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF, power and IR drop at TT

Uncertainty is 27 ps for setup and 8 ps for hold on every clock in every mode. OCV is 5%
early and late on cells and nets, and 10% on the SRAMs, whose Liberty view is typical
only. The router is one flat level, because any partition boundary would be crossed by
the 1,800 crossbar wires and by the allocator loop.

The ``clk`` tree reaches every core register and, behind their clock gates, the SRAM
clock pins. The ``ring_clk`` tree is small and serves the ring node only. The two
domains meet only in the ring handshake.

Clock tree
~~~~~~~~~~

The requirements fix the edges of flits, credits and the ring, not of the clocks, so
``clk`` enters where the tree is cheapest. It stands on the west edge at y = 112.32 um,
in the 1 um gap between the ``lc`` and ``xm`` pin bands. That is the edge point nearest
the centre of the 15,844 sinks (the SRAM column and the input ports fill the west half),
and it shortens the feed to the tree's first branch point by about 100 um against the
centre of the south edge, where release 1.0 had it. ``ring_clk``, the resets and
``scan_en`` stay at the middle of the south edge.

The tree is built in seven steps in the clock tree stage.

1. Every clock gate that clocks more than one flop (the 20 buffer entries, the input,
   bypass, crossbar input and read stages and the output registers, 48 gates of 256 to
   261 flops) gets its flops cut into leaf clusters of at most 32 flops spanning at most
   50 um (halving along the longer side of their bounding box). The clusters are grouped
   in fours by place, each group gets one copy of the gate at the centre of its
   clusters, and each cluster a BUFx8 leaf buffer at its centroid. The 48 gates become
   198 (150 copies) with 723 leaf buffers, about 62 flops behind each gate and 17 behind
   each leaf buffer. The copies share the gate's clock, enable and test enable, so each
   flop sees the same gated clock as before.
2. The gates start as ICGx5, whose clock pin loads 2.13 fF against 5.75 fF for the DC
   gate cells that synthesis and the tree builder chose before. They keep that cell, and
   the tree builder is told that they are the tree's leaves, so it neither copies them
   nor resizes them.
3. The tree builder makes a buffered trunk from the pin's root buffer (BUFx24) and an
   H-tree of BUFx8 to BUFx16f below it to the gates' clock pins and the 3,633 flops on
   the free-running clock, routed on M4 to M7 with the clock wire estimate of M5. It
   aims at 60 ps of slew at the clock pins and 25 ps of skew, and adds a buffer level
   under a leaf buffer whose cluster is too wide for it.
4. A gate whose output slew at SS exceeds 50 ps on the built tree takes ICGx8DC
   (11 of the 198 on this layout).
5. The gates of the input flit registers (``u_in_gate``, 15 gates of the seven input
   units) take their clock one buffer level earlier: the gates under one branch share a
   new BUFx16f beside the branch's buffer, fed from the net above it. This clocks the
   input registers about one buffer delay ahead of the mean, which their hold from the
   ports needs (the integration notes, Clocks).
6. The 24 SRAM write clock gates (``u_write_clock_gate``) of each input unit share a
   BUFx16f beside the root buffer, fed from its output, so ``wclk`` arrives about two
   cell levels ahead of the input registers that feed the write data. The write pins'
   50 ps of hold needs that, and their setup at SS can give it. The read clocks stay on
   the tree.
7. The trunk, the tree buffers that drive only other tree buffers (about 30), takes the
   SLVT flavour. Setup and hold repair follow, with the port budgets read again on the
   built tree. Setup repair at this stage takes no new SLVT cells, and slack above 25 ps
   is then given back for leakage. The repair on global routes does the same. The ECO
   stage on the routed wires times SS, TT and FF, runs up to three rounds and adds one
   hold cell to each end that is left with less than 31 ps of hold at SS or 19 ps at TT,
   so that neither corner falls below release 1.1 (+30.0 and +18.4 ps).

Release 1.1 had a gate copy at each leaf (1,216 gates of about 13 flops), so the whole
tree above them ran every cycle and reached 1,216 gate clock pins. Here the free-running
tree reaches 246 gates and the flops on the free-running clock, and the leaf buffers
behind a gate toggle only when it is enabled. The gated branch has one cell more than
in 1.1 (gate and leaf buffer, against a gate copy alone), while the tree above the gates
has one level fewer, so the tree is six cells deep (root, three buffer levels, gate and
leaf buffer) where the tree builder adds no buffer under a leaf. The expected and built
figures are in the power record (Power of trunkfish_rtr).

.. list-table:: Clock tree of release 1.2 against 1.1, as planned from the tries
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1
     - 1.2
   * - clock gates and copies (registers, SRAMs)
     - 1,168 and 48
     - 198 and 48
   * - flops behind a gate / behind a leaf
     - about 13 / 13
     - about 62 / 17
   * - cells behind a gate before the flops
     - 0
     - 1 (2 where the tree builder adds a buffer)
   * - clock network power on the workload
     - 13.8 mW
     - about 8 mW
   * - latest ``clk`` sink at SS
     - 238.7 ps
     - about 265 ps
   * - input registers against the mean at SS
     - about 0 ps
     - about 40 ps early

The aim of 245 ps at the latest sink is not reached by this tree: the gate and its leaf
buffer take about 80 ps at SS where a gate copy took about 40, and the three levels
above them take as long as 1.1's four. The tries are in the power record.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 36 22 42

   * - signals
     - scheme
     - constraint
   * - request, acknowledge, reset flag and its acknowledge
     - two-stage synchronizer
     - maximum delay of one destination period, datapath only
   * - address, write flag, write data (ring to core)
     - held stable while the request is up
     - maximum delay of one ``clk`` period, because the core reads them no earlier
       than two ``clk`` edges after the request
   * - read data and status (core to ring)
     - held stable while the acknowledge is up
     - maximum delay of one ``ring_clk`` period, because the node reads them no
       earlier than one ``ring_clk`` period after the acknowledge

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module
     - content
   * - ``rtr_input_port`` (6)
     - input register, route check, bypass request, VC queues, route store
       (64 x 3 bits), bypass register, crossbar input register, next-route
       computation, credit return with a pending count per VC
   * - ``rtr_vc_buffer``
     - four ``rtr_sram_2p_64x64``, each holding one 64-bit slice of every flit
   * - ``rtr_local_input``
     - input register, first-route computation, flip-flop buffer of 5 flits per VC,
       crossbar input register, credit return
   * - ``rtr_switch_alloc``
     - separable allocator, input stage then output stage, with bypass priority, age
       guard and credit check
   * - ``rtr_crossbar``
     - registered grants and 7 x 7 one-hot multiplexers on the 256 data bits and the
       side fields
   * - ``rtr_output_port`` (7)
     - output register, restart, per-VC credit counts (placed with the allocator)
   * - ``rtr_ring_node``, ``rtr_config``
     - ring node on ``ring_clk``, configuration and error counters on ``clk``, and the
       handshake between them
   * - ``rtr_clock_gate``, ``rtr_sync2``, ``rtr_sram_2p_64x64``
     - ICGx1 with test enable, two-stage synchronizer, macro with its read and write
       clocks gated by their enables

``NUM_VCS`` is the sizing parameter. Each VC of a network input owns *D* =
floor(64 / NUM_VCS) entries of its 64-entry buffer, 16 at the planned NUM_VCS = 4. The
link round trip allowed below limits NUM_VCS to 2 or 4.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - straight flit (bypass)
     - turning flit (buffered)
   * - 0
     - at the west pins
     - at the west pins
   * - 1
     - RX. Bypass request and allocation, buffer write alongside.
     - RX. Buffer write, queue tail advances.
   * - 2
     - BP. Flit in the bypass register, entry freed if the bypass won.
     - SA. Head request and allocation, SRAM read at the grant edge.
   * - 3
     - XI, the crossbar input register.
     - SRAM read data.
   * - 4
     - OUT. Output register drives the east pins.
     - XI
   * - 5
     - 
     - OUT. Output register drives the east pins.

A straight flit reaches the east pins in 4 cycles against a bound of 5, and every other
flit, injected and ejected ones included, in 5 against 7. Both kinds reach the crossbar
two cycles after their grant, so grants of the two kinds never collide at an output. A
flit may bypass only when its VC holds no other flit, so every older flit of its VC has
already been granted, and the equal offsets keep the order within a VC. The local
input reads its buffer into a register at the grant edge, as an SRAM would, to keep the
same offset.

Routing
-------

Routing is dimension order on a torus of 1 to 64 dies per dimension, whose size and own
coordinates come from the register ring. X goes first, the shorter way round (X+ on a
tie). An odd X distance starts with one hop on the regular link and covers the rest with
express hops, so a regular X link carries at most one hop of a flit, always its first in
X. This lets ``xp`` and ``xm`` inputs continue onto the express links, which gives their
bypass a use and lets the workload load every port. Y follows, then the local port.

Each input computes the route at the next router as the flit enters its crossbar input
register. The next router's coordinates are fixed by the configuration, so thresholds
are precomputed per neighbour and the route logic behind the SRAM read is two 6-bit
comparisons per dimension and a select.

The VC is {traffic class, dateline class}. A hop wraps when the neighbour's coordinate
is below the router's own in the + direction or above it in the - direction, on every
link. The rule is stated for all links because the express rings never pass from the
highest coordinate to 0 (at X size 8 they go 6 to 0 and 7 to 1), and a rule written for
the regular links alone would never set the dateline there and would let the even
express ring deadlock. The class is set on a wrapping hop and kept while the flit stays
on the same ring in the same direction. It is cleared on a change of dimension, on the
move from the regular to the express ring and at injection. An injected flit starts in
class 0 whatever its ``inj_vc`` holds, because a kept class 1 would let four injecting
dies fill the class 1 express buffers of an X ring in a cyclic wait. A flit travels at
most half the ring, so it crosses a ring's wrap point at most once, and each class of
each ring is free of cycles.

Flow control
------------

Credits are initialized by the receiver. A sender's available count per VC resets to 0,
and a receiver's pending count resets to the VC's depth, so a receiver returns its whole
buffer one credit per cycle once it may, and nothing is ever sent into logic in reset.

Link restart
~~~~~~~~~~~~

The far end of a network port is another die's router, which a local reset does not
reach. Every link therefore restarts its credits by a handshake. A router raises
``tx_<p>_restart`` on every output during a core reset and for ``RESTART_HOLD`` = 16
cycles after it, and ``crd_out_<p>_restart`` on every input also while the router is not
configured and for 16 cycles after it is. A sender that sees its receiver's restart
holds its counts at 0, and a receiver that sees its sender's restart returns credits for
every entry that is free or will be freed. Flits reaching an input during its own
restart are discarded without a count, because their sender has already dropped the
credits they used.

The hold must outlast every flit and credit that was in flight when the restart began.
A flit granted in the cycle in which the sender registers the restart reaches the
receiver's pins *R* + 4 cycles after the restart left them, and a late credit reaches
the sender's register *R* + 2 cycles after the sender's restart left, with *R* the link
round trip. A restart lasts at least 16 cycles, which covers *R* up to 11, so the credit
loop below, not the hold, sets the permitted round trip.

Configured gating
~~~~~~~~~~~~~~~~~

Coordinates and torus size return to their reset values with the core, and no reset
value is right for more than one die. CONTROL.configured is cleared by the core reset
and set by software after it has written coordinates, size and limits. Until 16 cycles
after it is set, every input, the local one included, holds its restart up, so no
sender gets credits and no flit is routed with a wrong position. Clearing it in
mid-traffic restarts every input.

Credit limits
~~~~~~~~~~~~~

Each output and VC keeps ``avail`` (credits held) and ``in_use`` (flits sent and not yet
credited back, never below 0). The VC may request only while ``avail`` > 0 and
``in_use`` < LIMIT. A limit write changes neither count, so a limit lowered to pause a
VC and raised again gives back every credit. A credit that would take ``avail`` past 63
is ignored and counted.

Credit loop and link round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit returns 7 cycles plus the link round trip after it was spent when the flit
bypasses at the next router, and 8 plus the round trip when the flit is buffered there
(cycle table in the interface document). One VC keeps one flit per cycle while the loop
fits its depth, so the link round trip may be at most *D* - 8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - NUM_VCS
     - *D*
     - link round trip allowed
     - one VC at a round trip of *D* - 7
   * - 2
     - 32
     - 24
     - 32 / 33 of 281.6 = 273 Gb/s
   * - 4
     - 16
     - 8 (link delay 4 each way)
     - 16 / 17 of 281.6 = 265 Gb/s
   * - 6
     - 10
     - 2
     - 10 / 11 of 281.6 = 256 Gb/s

The die's links are assumed to have a round trip of 8 cycles, which NUM_VCS = 4 meets
exactly and NUM_VCS = 6 does not.

The local input holds 5 flits per VC in flip-flops. Its credit loop is 4 cycles with an
endpoint that counts a credit at the next edge and sends in the cycle after, and 5 with
one that registers the credit first. Five entries cover the second. With four, one VC
of such an endpoint would carry 4 / 5 of 281.6 = 225 Gb/s.

Allocator
---------

The allocator closes its loop in one cycle. A grant updates the queue head, the credit
counts and the pointers at the clock edge, and the next request already sees them.

The input stage picks one candidate per input. Buffered heads are older than the flit in
the input register, so they come first, in round robin over the VCs, and the bypass
candidate takes the input only when no head can request. With the bypass first, a
turning flit behind a straight stream on the same input lost four times and reached
the east pins in cycle 9 against a bound of 7.

Bypass priority applies at the output stage, limited by an age guard. A buffered head
that has been refused four times wins over any bypass at its output, so a straight
stream on one input delays a turning flit of another by at most four cycles. Within a
class, each output takes the inputs in round robin.

The classes apply only at ``yp``, ``ym``, ``ep`` and ``em``, the outputs that a bypass
reaches. At ``xp``, ``xm`` and ``lc`` no bypass competes, so the output's pointer alone
picks among all requests and an aged request gets no priority. The loop is shorter
without the classes.

Age guard
~~~~~~~~~

A head whose credit comes and goes must not lose its age in the cycles in which it cannot
request, and the order among aged requests must not be moved by grants made while an aged
head waits without credit.

* Each head counts its own refusals, the cycles in which it can request and is not
  granted. The count holds while the head has no credit. The fourth refusal ages the
  head until its grant.
* At the input stage aged heads that can request come before young ones, in round robin
  from the VC pointer as before. Whether one VC goes before another then depends on
  registered state alone (their aged flags and the VC pointer), so the choice is a matrix
  arbiter over the requests with that order worked out ahead, as deep as the round robin
  of 1.2. Written plainly, as an aged check ahead of the VC choice, it took about two
  more levels in the allocator loop; the RTL of 1.3 is the matrix form, proved equal to
  the plain one by the equivalence checker (Functional ECO of release 1.3).
* An input waits at an output while one of its aged heads routes there. At ``yp``,
  ``ym``, ``ep`` and ``em`` the first waiting input at or after a separate aged pointer
  goes first among aged requests, and the aged pointer moves only when that input is
  granted with an aged head. Other ties between aged requests go by the output's pointer,
  so a waiting head without credit holds up nobody. The aged class still beats bypasses,
  and bypasses still beat young requests.
* ``xp``, ``xm`` and ``lc`` keep plain round robin, so an aged request gets no priority
  there.

Take a head at one of ``yp``, ``ym``, ``ep`` and ``em`` that can request at least once in
every *N* cycles while it waits, and assume that no input waiting at that output holds a
second aged head and that each waiting head there can also request at least once in
every *N* cycles. The head is refused at least once in every *N* cycles until it is aged,
so it is aged within 4 *N* cycles. From then on it is its input's candidate whenever it
can request. The first waiting input is its input's candidate whenever its aged head can
request, and then beats every other request at the output, so it is granted within *N*
cycles of becoming the first. The aged pointer then moves past it and never moves past a
waiting input, so at most the five other inputs that can reach the output are served in
turn before the head, *N* cycles each. An input ahead of the first one can start to wait
and take its place before the first one could request, which loses up to *N* - 1 cycles,
once for each of those five inputs, since an input that starts to wait ahead of the first
one is the first from then on until it is served. The head is granted within
4 *N* + 5 *N* + 5 (*N* - 1) + *N* = 15 *N* - 5 cycles, 55 cycles with its credit present at
least once in every four. An exhaustive search of one output with six inputs found waits
of 11 *N* - 1 and 14 *N* - 5 cycles (trunkfish_rtr design review, U1). The testbench
records the wait that it sees.

Two cases stay outside the bound. An input with several aged heads takes them in the order
of its VC pointer, which only a grant moves, so a head whose credit comes and goes can be
passed by the input's other aged heads, and an aged head that can request but keeps losing
at its output holds up the young heads of its input as long as it waits. At ``xp``, ``xm`` and ``lc`` round robin alone
picks, as in release 1.2, and the pointer can move past a head in the cycles in which it
has no credit. Both are listed in trunkfish_rtr design review with their cases.

Without contention no head ages, so the straight and turning bounds of 5 and 7 cycles
hold as before, and a lone head with its credit is granted in its first cycle.

Releases 1.0 to 1.2 kept one age count per input, cleared by any grant of the input and in
every cycle without a buffered request, and moved every pointer at every grant. A head
whose credit came and went could then lose its count in the cycles without credit while
another VC of its input took the output, and be passed without end (the input pipeline
model shows it at age limits 2 and 3). A head that kept its credit was granted within 13
cycles in the model.

The SRAM read address follows the input stage's choice, not the final grant, and a read
whose request loses is discarded. The loop's state (VC occupancy and heads, credit
counts, pointers) is placed with the allocator, and each input's valid, VC and route
bits are registered beside it, while the 256 data bits stay at the west edge. Incoming
credits are registered at the east edge and reach the counts in the next cycle. With
this placement the loop carries about 60 um of wire instead of the 346 um it would have
with requests starting at the west edge and counts at the east edge.

Register ring
-------------

The ring carries one 64-bit word at a time around the die's routers, with one access
outstanding. The node addressed by the hop count holds the word until its access is done
and then passes it on. Configuration and error counters live in the core domain, and
the ring node reaches them through a four-phase request and acknowledge handshake with
two-stage synchronizers. Address and data are held stable, and not reset, while the
request is up.

The core keeps a reset flag that its reset sets. The node aborts its access and refuses
new ones while it sees the flag, and acknowledges it, and the core clears the flag on
the acknowledge. The node never looks at the core reset itself, so a core reset shorter
than a ``ring_clk`` period is still seen. The core acts only on a request that it has
seen low after the flag cleared, so a request left up across a core reset is never
carried out after it. The core's read data register is not reset, so a read in flight
never returns a reset value as good data.

The node's flag acknowledge falls at the ring edge *f* at which the node stops seeing the
flag, and the core still sees the acknowledge high up to the second ``clk`` edge after
*f*. A second core reset that starts in this time, and ends while the core still sees the
acknowledge, has its flag cleared by the stale acknowledge as soon as it ends, so the flag
is up for exactly the length of that reset, which can be one core cycle, and the core is
armed again right after it. The node can see such a flag in ring cycle *f* + 1 and in no
later one, because ``ring_clk`` is at least three ``clk`` periods long. A second reset
that lasts until the acknowledge has fallen keeps its flag up for a whole handshake, and
the node sees it from ring cycle *f* + 1 like any core reset. The node therefore raises a request
only in a ring cycle in which it sees the flag low and saw it low in the ring cycle
before, which it keeps in a register of the synchronized flag (``flag_previous``), so no
request is raised in ring cycle *f*. A request raised there would be up in *f* + 1, where
the node would abort the word with status 2 while the armed core carried out the access
after the second reset.

The node keeps three flags for the word addressed to it. ``holding`` is set when it takes
the word and cleared when the word leaves. ``owned`` is set when it raises the request for
the word, and ``done`` when the word has its status, from the acknowledge or from an abort
on the flag. The request is raised for a held word that is neither owned nor done, once
the previous handshake has ended and while the node has not seen the flag in this ring
cycle or the one before. A done word leaves in the first ring cycle in which no word
passes, and that clears all three flags. The ring reset clears them too, but the request
and the releasing flag that waits for the acknowledge to fall follow the handshake and
the core reset flag only, so a cut-off handshake runs to its end and the next word raises
no request until it has.

.. list-table:: Ring node flags for a word around a reset (cases of the interface
   document, section Ring words around a reset)
   :header-rows: 1
   :widths: 30 30 40

   * - case
     - ``holding``
     - ``owned`` and the request
   * - taken before the node sees the flag
     - set until the word leaves with status 1 or 2
     - set with the request, which the flag drops unless the acknowledge came first,
       and cleared when the word leaves
   * - taken while the node sees the flag, its last ring cycle included
     - set until the aborted word leaves with status 2
     - never set, and no request
   * - taken in the first ring cycle without the flag
     - set until the word leaves
     - set with the request in the next ring cycle, cleared when the word leaves. If the
       node sees the flag of a second core reset in that ring cycle, never set, no request,
       and the word leaves aborted with status 2.
   * - taken later
     - set until the word leaves
     - set with the request, cleared when the word leaves
   * - ring reset alone while the word is held
     - cleared, the word is lost
     - cleared, while a request that is up stays up until it is acknowledged
   * - core and ring reset together while the word is held
     - cleared by the ring reset, the word is lost
     - cleared by the ring reset, and the flag drops the request

Releases 1.0 to 1.3 raised the request for a held word without looking at ``done``. A word
taken in the last ring cycle in which the node saw the flag was aborted there, and in the
next ring cycle the node both sent it with status 2 and raised its request. The core
carried out the access, and ``owned`` stayed set with no word held, so that access's
acknowledge completed the next word, which came back with the stale status and read data
while its own access was never made. An aborted word that passing words kept in the node
past the flag met the same fault. Release 1.4 raises the request only for a word that is
not done (trunkfish_rtr design review, L9).

Releases 1.0 to 1.3 also raised the request in the first ring cycle without the flag. When
a second core reset that the stale acknowledge cleared reached the node in the next ring
cycle, the node aborted the word and sent it with status 2, while the core, armed again,
carried out the access after that reset, so a write took effect. Release 1.4 raises no
request in that ring cycle (trunkfish_rtr design review, N1).

Resets
------

Each clock domain has its own reset and either may be applied alone.

At power-up both resets must be asserted and held for at least three ``ring_clk``
cycles. The four-state simulation of the netlist showed that from an unknown start a
shorter reset leaves CONTROL.configured unknown.

A scan load leaves every flip-flop, those of the ring node included, in any state, so it
is followed by both resets as at power-up. Neither reset alone is enough. A core reset
alone would let a loaded held word leave on ``ring_out`` with status 2 although no master
sent it, and a ring reset alone would leave a loaded request up for the core to carry
out, because the request and its releasing flag are cleared only by the core reset flag.
The ring master sends no word and ignores ``ring_out`` during shift and until both resets
have ended, and while ``scan_en`` is 1 ``ring_out_valid`` carries chain data.

A core reset discards every flit held in the router and returns every core register to
its reset value. The die applies the same reset to its own link layers and local
endpoint. The link restart handshake then brings every port back, the neighbour's
included, and the ring refuses accesses with a status until the flag handshake ends.

A ring reset alone abandons the ring access in progress and loses the word. A write whose
request was already up may take effect. Flits and configuration are not touched.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - counter
     - credit
   * - flit for a full VC
     - DROP_FULL of the input
     - none, it held none
   * - route 7, U-turn, unused VC code
     - DROP_BAD of the input
     - returned
   * - credit that would exceed 63
     - CREDIT_OVER of the output
     - ignored

Counters are 16 bits, saturate, and are set by a ring write. Flits and credits met
during a restart are part of the handshake and are not counted.

Test and clock gating
---------------------

Full scan with 16 chains. Chains 0 to 14 hold the core flip-flops and chain 15 the ring
flip-flops, so no chain crosses a clock domain. Chains are stitched by location after the
first global placement, the core chains in stripes from south to north, and reordered
within each chain once the clock tree is built, with the flip-flops of one leaf of the
tree kept together and each chain's last flip-flop left in place. The layout of release
1.5 has 15 core chains of 1,060 flip-flops and a ring chain of 161 (Release 1.5, section
Layout), so a load takes 10.6 us at 100 MHz. Resets are synchronous, so scan needs no reset
bypass.

The wide registers (input, bypass, crossbar input, output and the local buffer) are
gated by their valid or write enable through ``rtr_clock_gate``, with the test enable
tied to ``scan_en`` so that every gated register shifts. The SRAMs are outside the
chains. Each SRAM has a clock gate on each port, enabled by the port's read or write
enable (the input stage's choice of a buffered head, a flit taken into the buffer), and
its test enable is tied to ``scan_en`` as well. In ``func`` a port's clock pulses only at
the ``clk`` edges at which the port reads or writes, so the SRAMs of an idle input see no
clock edge. In ``shift`` both port clocks of every SRAM pulse at every ``clk`` edge, so
the contents are undefined after a scan load and the queues start from reset.

Restricted library
------------------

A build-time script writes restricted Liberty for SS, TT and FF from the installed kit.
It removes every logic cell of drive below x1 (names with ``xp``), every AOI and OAI cell
of more than four inputs, and every SLVT flip-flop, latch and clock gate. Nothing else
changes, so the kit's LEF, GDS and decks still apply. Synthesis and layout see only
these libraries. The audit lists any removed cell in the routed netlist, tree, repair
and hold buffers included, and the SLVT share of instances, which must stay at or under
25%. The routed netlist uses no removed cell, and SLVT is 1.7% of its
instances (Clock tree, routing and the first GDS, section Runs).

Floorplan
---------

Size and outline
~~~~~~~~~~~~~~~~

The outline was sized from the netlist of the frozen RTL, so that its cells, their
growth to scan flip-flops and the macros fill 46% of a core about twice as tall as
wide. That netlist has 48,391 cells (48,367 standard cells and the 24 macros), 15,956 of
them flip-flops. The die and core are set as fixed values in the flow's settings
(``die_width``, ``die_height``, ``core_width``, ``core_height``), and the floorplan
stage stops if a netlist would fill more than 47% of that core. The floorplan check
fails when a layout's die or core differs from those values.

.. list-table:: Derivation of the frozen outline
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - standard cells
     - 7,839.0 um²
   * - growth of the flip-flops to scan flip-flops
     - 1,163.2 um²
   * - 24 macros of 8.36 x 28 um
     - 5,617.9 um²
   * - core at 46% starting utilization
     - 14,620 / 0.46 = 31,783 um², 252.1 um tall at twice the width
   * - bands
     - seven of 36.72 um (17 x 2.16 um, whole rows and M4 tracks), 257.04 um in all
   * - core
     - 123.66 x 257.04 um, 31,786 um²
   * - die
     - 127.98 x 261.36 um, 33,449 um², with a margin of 2.16 um
   * - macro rows
     - x 13.01 to 59.50 um on the die, channels of 6.48 um, halos of 1.08 um

The outline is fixed with the RTL (see RTL freeze). The first estimate had 13,400
flip-flops and a core of about 30,000 um². The table below compares the later estimate
with the placed netlist (First placement of the synthesized router).

.. list-table:: Flip-flops at NUM_VCS = 4
   :header-rows: 1
   :widths: 60 20 20

   * - group
     - estimate
     - placed
   * - network input data (input, bypass and crossbar input registers), 6 x 3 x 256
     - 4,608
     - 4,608
   * - local input data (input, read and crossbar input registers, 20 buffer entries)
     - 5,888
     - 5,888
   * - output registers, 7 x 256
     - 1,792
     - 1,792
   * - route stores, 6 x 64 x 3
     - 1,152
     - 1,152
   * - queues, pending and credit counts, pointers, grants, side fields
     - about 1,200
     - 1,624
   * - configuration, limits, counters, neighbour thresholds and ring node
     - about 650
     - 892
   * - total
     - about 15,300
     - 15,956

The data registers came out as counted. The control groups hold about 670 more, and the
precomputed neighbour thresholds (112 flip-flops) were left out of the estimate. The RTL of release 1.5 holds 105 flip-flops more than this
count (16,061): the age guard's refusal counts and aged flags, the ring node's
``flag_previous`` and the registered own coordinate and x size parity of the route
constants.

Bands
~~~~~

The ports stand in seven horizontal bands of 36.72 um. South to north
they are ``ym``, ``yp``, ``lc``, ``xm``, ``ep``, ``em``, ``xp``, which puts both ports of
every straight pair in neighbouring bands. Each band holds the west pins and the input
unit of its port, and at the east edge the output register and pins of the port of the
same name.

In a network band the data half of the input register sits in a strip of 10.8 um at the
west edge, and the four SRAMs follow in a row, slice 0 at the west. Slices 0 and 1, and
2 and 3, are mirrored pairs whose pin edges (left edge, M4) face a common logic channel
of 6.48 um, which holds the address logic and the hold buffers, and slices 1 and 2 stand
back to back, 0.118 um apart so that their full-size M1 to M3 obstructions keep the
metal spacing. The SRAM column thus ends 57.34 um from the core's west edge (10.8 + 4 x
8.36 + 2 x 6.48 + 0.118, on the placement grid), 59.50 um on the die. The first
placement, without the gap, had it at 59.39 um. The bypass and crossbar input registers
sit east of it. The local band holds its flip-flop buffer (about 2,300 um² with its
multiplexers) where the macros would be, and may spread into its neighbours. As placed,
the buffer's flip-flops follow their bit lanes across the ``yp`` to ``ep`` bands. A
region holding them to three bands was worse on every count and was dropped (First
placement of the synthesized router, sections What is long and Regions tried and
dropped).

The allocator, with the loop state and the control bits of the input registers, sits at
mid-height just east of the SRAM columns, beside the configuration registers and the
ring node. The crossbar multiplexers and output registers fill the east part, with the
output registers at the east edge.

Routing over the macros
~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4, so across a macro only M6 runs horizontally. The wires that
cross a band's macro row are the bypass path (256 data and about 10 side bits) and, at
each macro, 256 bits of write data still travelling east or read data already leaving,
about 520 in all.

.. list-table:: Horizontal tracks across one band at the SRAM column
   :header-rows: 1
   :widths: 50 20 30

   * - where
     - pitch
     - tracks
   * - M6 over the 28 um macro
     - 64 nm
     - 437
   * - M6 in the 8.72 um of the band beside the macro
     - 64 nm
     - 136
   * - M4 beside the macro
     - 48 nm
     - 181
   * - M2 beside the macro
     - 7 per 0.27 um row
     - 226
   * - total
     - 
     - 980

The 520 wires use 53% of these. M6 over the macro alone has fewer tracks than wires, so
at least 83, and at a comfortable 75% of M6 about 190, must pass beside the macro. The
earlier count took bands of 35.7 um and so a strip of 7.7 um.

The table counts tracks without the supply. The via stacks from the M5 straps to the M8
mesh pass through M6 wherever an M5 strap meets an M8 strap of its net, 27 of them over
each macro, so the M6 tracks under the M8 straps (two thirds of the height) are cut
every 2.88 um and fewer than 437 run straight across. Global routing ended without
overflow at M6 usage of 24.5% (First placement of the synthesized router, section
Congestion), and detailed routing closed without violations, so the placement blockage
kept in reserve for the strips was not needed.

Crossbar
~~~~~~~~

Every output register gathers 256 bits from all seven inputs. With each input's bus
running north and south from its band, about 1,830 wires cross mid-height (three input
buses of 262 bits from each half and the middle band's). They stay east of the SRAM
columns, where 66.3 um of width (123.66 - 57.34) gives 1,842 tracks on M3, 1,381 on M5
and 1,036 on M7, some 4,260 in all before the M5 supply straps, so the crossbar takes
about 43% of them. Global routing at placement used 28.4% of M3, 19.6% of M5 and 24.5%
of M7 over the whole block (First placement of the synthesized router, section
Congestion). Spread over the whole
width, the same wires would add to the buses over every band's macro row and put 1,020
to 1,190 wires there.

Pins
~~~~

The west and east edges hold 1,947 pins each at NUM_VCS = 4 (six network ports of 267
pins, 264 for the local port, 65 for the ring and 16 for scan), the west edge ``clk``
as well, and the south edge four.
A band holds about 270 pins on 36.72 um, spread evenly and alternating between M4 and
M6. Within a port the pins follow the link layer's lane order from south to north: lanes
0 to 7 (lane 0 carries ``flit[15:0]``), then the valid, VC, route and restart pins and
the port's credit pins, then lanes 8 to 15 (lane 15 carries ``flit[255:240]``). The side
fields thus sit in the middle of the link module, as its own control lanes do. The ring
pins and the pins of scan chain 15 close the ``lc`` band, and the pins of chains 0 to 14
close the band nearest their chain's stripe. ``ring_clk``, the resets and ``scan_en``
stand 2 um apart at the centre of the south edge, and ``clk`` on the west edge between
the ``lc`` and ``xm`` bands (section Clock tree).

Power grid
~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry the power mesh. The cell rails on M1 and M2
rise to sparse M5 straps that meet the mesh, and each macro gets a grid of M5 straps over
its M4 supply pins, tied to M8. The supply enters from the die's micro-bump
pads over the block (40 um pitch, VDD and VSS alternating), each pad feeding the M9
straps under its footprint. The M8 and M9 mesh is sized by an early static IR run at the
floorplan.

.. list-table:: Power grid as built
   :header-rows: 1
   :widths: 30 70

   * - layer
     - straps
   * - M1, M2
     - cell rails
   * - M5
     - 0.216 um on a 3.24 um pitch, and 0.12 um on a 2.88 um pitch over each macro
   * - M8, M9
     - 2.0 um on a 6.0 um pitch
   * - vias from M5 up
     - cuts 0.114 um apart, at most five rows in a stack from M5 to M8

A stack from M5 to M8 is held to five rows of cuts, because its M6 landing takes the
height of the cut array, and M6 may be at most 0.64 um across its direction. A stack that
filled the whole 2 um crossing broke that rule 775 times in the first sign-off run (the
run record "First whole sign-off run"). The final run reads 2.08% of static drop with
the bumps as sources.

Over the built outline the 40 um pitch puts 21 bumps on the block, 11 VDD and 10 VSS.

Timing budgets
--------------

Delays below are SS figures of the restricted library at typical loads. The SRAM's are
the typical Liberty's, so every figure that uses them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - path
     - budget
   * - allocator loop (state, input stage, output stage, state)
     - 909 - 27 = 882 ps, less 85 ps clock-to-output, 40 ps setup, 38 ps OCV and about
       30 ps of wire, leaves 690 ps, about 15 levels at 45 ps (NAND2x1 and AOI22x1 take
       about 35 ps at 3 fF, XOR2x1 45 ps)
   * - SRAM read to crossbar input register
     - 882 ps less about 30 ps for the clock gate, 240 ps clock-to-output (218 ps
       typical + 10%), 40 ps setup and 20 ps of wire leaves about 550 ps for the 2:1
       select and the next-route comparisons
   * - crossbar input register to output register
     - about 350 um of wire (up to six bands vertically and the east part
       horizontally, about 200 ps buffered), a 7:1 one-hot multiplexer (about 130 ps),
       with the registered select fanned out to 256 bits alongside
   * - link ports
     - 909 - 27 - 360 = 522 ps inside, pin to register and register to pin
   * - local inject and eject, ``rst_n``
     - 909 - 27 - 450 = 432 ps inside
   * - credit ports
     - 909 - 27 - 410 = 472 ps inside
   * - ring ports
     - 60% of 10 ns less 27 ps = 5,973 ps inside
   * - SRAM inputs
     - setup 50 ps, hold 50 ps (55 with OCV) at every corner. With about 40 ps of
       clock-to-output at FF each of the 1,870 timed SRAM inputs needs about one hold
       buffer, placed in the pin channels.

The budgets held in layout. The allocator loop took 18 levels, not 15, and still kept
59.8 ps at placement with ideal clocks (First placement of the synthesized router,
section Placed timing by path group). The routed layout met setup at SS by 37.4 ps and
hold at FF by 2.6 ps at sign-off (Clock tree, routing and the first GDS, section Against
sign-off). Both figures use the SRAM's typical view and are estimates for the paths
through it.

The hold estimate was wrong. The port budgets count from the mean clock arrival, so with
5% derates on about 330 ps of tree every input register started about 40 ps short of
hold, and the scan shift paths were short by a few ps at FF. Hold repair of the failing
ends added 10,184 buffers, which with tree and repair brings the layout to 73,201
instances, 14% of them hold buffers (Clock tree, routing and the first GDS, sections Hold
and Runs).

The ECO stage repairs hold to 9 ps in the flow's own timing, which takes its
parasitics from the same extraction as sign-off and reads fast-corner hold within
0.5 ps of it (Hold correlation between the ECO stage and sign-off). A die that times the
router flat can see hold inside it a few ps worse than the block alone, and the margin
is left for that. Ordering the scan chains behind the clock tree removed most of the
hold buffers at the scan inputs. The final layout meets hold at FF by 8.6 ps at
sign-off with 7,197 hold buffers, of which 4,954 stand behind the inputs (Hold buffers
of the signed-off layout, section The last flop of each chain).

The logic's SS delays are 1.3 to 1.45 times its TT delays. A macro slowed alike would
read out in about 300 ps at SS and take most of the SRAM path's margin, which is the
main risk that the typical-only model hides.

Power budget
------------

The logic is estimated at 100 to 150 mW at TT. The sign-off power check on the workload
replaces this estimate, and its result is in the README.

The SRAM Liberty charges 1.345 pJ on every edge, rising and falling, of each of the two
clock pins, so one clocked cycle of one port costs 2.69 pJ, 2.96 mW at 1.1 GHz. With both
clocks running freely a macro would draw 5.92 mW and the 24 macros 142 mW, as much as
the logic, whether or not a flit moves. The wrapper therefore gates the read clock by
the read enable and the write clock by the write enable. Sign-off adds 1.5 mW to each
macro on top of what its Liberty gives for the workload, and the Liberty adds 0.13 mW of
leakage.

.. list-table:: SRAM power in the workload's first phase
   :header-rows: 1
   :widths: 50 16 17 17

   * - macros
     - count
     - gated
     - free-running
   * - straight inputs (write only)
     - 16
     - 47.4 mW
     - 94.7 mW
   * - turning input (write and read)
     - 4
     - 23.7 mW
     - 23.7 mW
   * - idle inputs
     - 4
     - 0
     - 23.7 mW
   * - leakage and the sign-off adder
     - 24
     - 39.1 mW
     - 39.1 mW
   * - total
     - 
     - 110 mW
     - 181 mW

With the SRAMs, the block draws about 210 to 260 mW in its loaded phase, 6.6 to 8.2
W/mm² over the built core of 31,786 um². The SRAM figures rest on the typical-only
Liberty view and are estimates.

IR budget
~~~~~~~~~

The block's share of the IR budget is the whole 3% per rail, 21 mV at TT (0.7 V), from
the bump pads to the cell rails. The die puts no grid of its own between the pads and
the block, so no drop of another level adds to it. Over the built die of 127.98 x 261.36
um a 40 um pitch gives 21 bumps, 11 VDD and 10 VSS, about 34 mA each at 260 mW.

For a given mesh the drop grows with the power density and with the square of the
source spacing. The kit's drops quoted in review finding R9 (2.7% at 1.6 W/mm² with one
source per bump 50 um apart, 1.3% with sources along the straps under 16 um pads) scale
with pad-footprint sources at 40 um to 0.52% per W/mm², so 3.5 to 4.3% at this block's
density. The mesh behind those figures was therefore judged too thin, and M8 and M9
were planned at about one and a half times its metal.

The early static IR run showed that the mesh is not where the drop is. Half or more of
it lies in the rails, the M2 to M5 vias and the M5 straps, at the densest logic, and M8
and M9 straps cannot be wider than 2.0 um. The M5 straps were therefore widened to
0.216 um, and the mesh was kept at 2.0 um on 6.0 um (First placement of the synthesized
router, section Power grid and static IR drop).

.. list-table:: Static IR drop, logic at 150 mW and 1.5 mW a macro
   :header-rows: 1
   :widths: 40 20 40

   * - layout
     - worst drop
     - run record
   * - placed
     - 2.87% (VDD)
     - First placement of the synthesized router
   * - routed, the flow's own estimate
     - 2.35% (VDD)
     - Clock tree, routing and the first GDS
   * - routed, sign-off IR check from the bumps
     - result in the README
     - 

The SRAM power in these runs is the sign-off allowance, not a measured figure.

RTL freeze
----------

The RTL is frozen at commit cd81129, the last change under ``rtl/`` (a full VC judged
before a bad route). The outline above is fixed with it. A later RTL change needs a
reason from a run record, a row of the design review or a failing test, and names it in
its commit.
