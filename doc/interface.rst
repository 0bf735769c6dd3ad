trunkfish_rtr interface
=======================

The router is seen by the die through seven flit ports, a credit return beside each of
them, a register ring, and clock, reset and scan pins. Flits enter on the west edge and
leave on the east edge. Every signal except the ring's is sampled or launched at the
rising edge of ``clk``, the ring's at the rising edge of ``ring_clk``. Every output comes
straight from a register.

Conventions
-----------

Cycle *n* is the clock period that begins at rising edge *n*. An input "in cycle *n*" is
sampled at edge *n* + 1, and an output "in cycle *n*" was launched at edge *n*. A
transfer happens in every cycle in which its valid bit is 1. The other inputs of a
transfer (``ring_in_data``, and the VC, route and flit of a link) are ignored in every
cycle in which its valid bit is 0, and may hold any value then.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 18 14 68

   * - name
     - at NUM_VCS = 4
     - rule
   * - ``NUM_VCS``
     - 4
     - VCs per input, 2 or 4. The link round trip of the integration notes rules out 6.
   * - ``VW``
     - 2
     - ceil(log2(NUM_VCS)), the width of every VC field
   * - traffic classes
     - 2
     - NUM_VCS / 2
   * - *D*
     - 16
     - floor(64 / NUM_VCS), entries per VC of a network input
   * - local depth
     - 5
     - entries per VC of the local input
   * - ``RESTART_HOLD``
     - 16
     - cycles that a restart stays up after its cause has ended

Ports are numbered in one order everywhere, and the same numbers are the route codes.

.. list-table:: Port index and route code
   :header-rows: 1
   :widths: 10 10 80

   * - code
     - name
     - meaning
   * - 0
     - ``xp``
     - X+ neighbour (x + 1)
   * - 1
     - ``xm``
     - X- neighbour (x - 1)
   * - 2
     - ``yp``
     - Y+ neighbour (y + 1)
   * - 3
     - ``ym``
     - Y- neighbour (y - 1)
   * - 4
     - ``ep``
     - express X+ neighbour (x + 2)
   * - 5
     - ``em``
     - express X- neighbour (x - 2)
   * - 6
     - ``lc``
     - local endpoint
   * - 7
     - none
     - invalid route

A port is named after its neighbour, so ``rx_xp`` receives from the X+ neighbour (flits
moving in -X) and ``tx_xp`` sends to it. Neighbour coordinates wrap modulo the torus
size.

Ports
-----

The budget is the external delay of the port relative to its clock in ``func``. In
``shift`` every port has 40% of the 10 ns period each way. Every input is driven by
BUFx2_ASAP7_75t_R and every output drives 4 fF.

Clocks, resets and scan (south edge, centre, except ``clk`` and the scan data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 20 46

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 909 ps in ``func``, 10 ns in ``shift``; on the west edge between
       the ``lc`` and ``xm`` bands
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - 450 ps
     - core reset, active low, synchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - 40% of 10 ns
     - ring reset, active low, synchronous to ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - 40% of the period
     - 1 selects scan shift, 0 in ``func``
   * - ``scan_in[15:0]``
     - in
     - 16
     - 40% of the period
     - west edge, bit *i* feeds chain *i*
   * - ``scan_out[15:0]``
     - out
     - 16
     - 40% of the period
     - east edge, bit *i* ends chain *i*

Chains 0 to 14 hold the core flip-flops and shift on ``clk``. Chain 15 holds the ring
flip-flops and shifts on ``ring_clk``. Chains are stitched in the layout, so
``scan_out`` is 0 in the RTL.

Link receive and local inject (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``<p>`` is one of ``xp``, ``xm``, ``yp``, ``ym``, ``ep``, ``em``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``rx_<p>_valid``
     - in
     - 1
     - 360 ps
     - a flit is present
   * - ``rx_<p>_vc``
     - in
     - VW
     - 360 ps
     - the flit's VC on this link
   * - ``rx_<p>_route``
     - in
     - 3
     - 360 ps
     - output port at this router, computed by the sender
   * - ``rx_<p>_flit``
     - in
     - 256
     - 360 ps
     - flit, ``[5:0]`` destination x, ``[11:6]`` destination y
   * - ``rx_<p>_restart``
     - in
     - 1
     - 360 ps
     - the sender's restart
   * - ``inj_valid``
     - in
     - 1
     - 450 ps
     - a flit is injected
   * - ``inj_vc``
     - in
     - VW
     - 450 ps
     - local buffer VC, whose upper bits give the traffic class
   * - ``inj_flit``
     - in
     - 256
     - 450 ps
     - flit, as ``rx_<p>_flit``
   * - ``inj_restart``
     - in
     - 1
     - 450 ps
     - the local endpoint's restart

Credits to senders (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``<p>`` is one of the six network ports or ``lc``. These ports return the credits of the
router's own input ``<p>``.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 10 52

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``crd_out_<p>_valid``
     - out
     - 1
     - 410 ps
     - one credit is returned
   * - ``crd_out_<p>_vc``
     - out
     - VW
     - 410 ps
     - its VC
   * - ``crd_out_<p>_restart``
     - out
     - 1
     - 410 ps
     - input ``<p>`` is restarting, and its sender must drop its credits

Link transmit and local eject (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``tx_<p>_valid``
     - out
     - 1
     - 360 ps
     - a flit is sent
   * - ``tx_<p>_vc``
     - out
     - VW
     - 360 ps
     - its VC on this link
   * - ``tx_<p>_route``
     - out
     - 3
     - 360 ps
     - output port at the neighbour
   * - ``tx_<p>_flit``
     - out
     - 256
     - 360 ps
     - flit, unchanged
   * - ``tx_<p>_restart``
     - out
     - 1
     - 360 ps
     - output ``<p>`` is restarting
   * - ``ej_valid``
     - out
     - 1
     - 450 ps
     - a flit is ejected
   * - ``ej_vc``
     - out
     - VW
     - 450 ps
     - the flit's VC on the link it arrived on
   * - ``ej_flit``
     - out
     - 256
     - 450 ps
     - flit, unchanged
   * - ``ej_restart``
     - out
     - 1
     - 450 ps
     - the local output is restarting

Credits from receivers (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 10 52

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``crd_in_<p>_valid``
     - in
     - 1
     - 410 ps
     - one credit for output ``<p>``
   * - ``crd_in_<p>_vc``
     - in
     - VW
     - 410 ps
     - its VC
   * - ``crd_in_<p>_restart``
     - in
     - 1
     - 410 ps
     - the receiver is restarting

Register ring (west input, east output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - 40% of 10 ns
     - a ring word arrives, one cycle per word
   * - ``ring_in_data``
     - in
     - 64
     - 40% of 10 ns
     - the word
   * - ``ring_out_valid``
     - out
     - 1
     - 40% of 10 ns
     - a ring word leaves, one cycle per word
   * - ``ring_out_data``
     - out
     - 64
     - 40% of 10 ns
     - the word

Reset values
~~~~~~~~~~~~

Every ``*_valid`` output, every ``*_vc`` and ``*_route`` output and ``ring_out_valid``
reset to 0. Every ``*_restart`` output resets to 1. ``tx_<p>_flit``, ``ej_flit`` and
``ring_out_data`` are not reset and carry meaning only while their valid bit is 1.

Flits and routing
-----------------

Every flit is a packet of its own. The router never changes ``flit``. The VC code is
2 x traffic class + dateline class, and the traffic class never changes.

Routes
~~~~~~

The route at a router with own coordinates (*x*, *y*) for the destination
(*dx*, *dy*) = (``flit[5:0]``, ``flit[11:6]``), with the torus size *SX* = SIZE[5:0] + 1
by *SY* = SIZE[13:8] + 1, is found as follows.

1. If *dx* differs from *x*, let *p* = (*dx* - *x*) mod *SX* and *m* = (*x* - *dx*) mod
   *SX*. The hop goes in + when *p* <= *m* (distance *d* = *p*) and in - otherwise
   (*d* = *m*). An odd *d* takes the regular link (``xp`` or ``xm``) and an even *d* the
   express link (``ep`` or ``em``).
2. Otherwise, if *dy* differs from *y*, the hop is ``yp`` when (*dy* - *y*) mod *SY* <=
   (*y* - *dy*) mod *SY*, else ``ym``.
3. Otherwise the route is ``lc``.

The local input computes this route for every injected flit at its own coordinates. For
every other flit the route arrives on ``rx_<p>_route``. As a flit leaves on output *q*
other than ``lc``, ``tx_<q>_route`` carries the route computed at the neighbour's
coordinates. Coordinates and destinations must lie inside the torus (below *SX* and
*SY*). Routes for any other value are not specified.

Datelines
~~~~~~~~~

A hop on output *q* wraps when the neighbour's coordinate along *q* is below the
router's own for ``xp``, ``ep`` and ``yp``, or above it for ``xm``, ``em`` and ``ym``.
This holds on every link, so an ``ep`` hop wraps when *x* + 2 >= *SX* (the express links
are used only at *SX* >= 3).

``tx_<q>_vc`` = 2 x traffic class + *c*, where *c* is

* the arriving dateline class OR the wrap of this hop, when the flit continues on the
  same ring in the same direction (in ``em`` out ``ep``, in ``ep`` out ``em``, in ``ym``
  out ``yp``, in ``yp`` out ``ym``),
* the wrap of this hop in every other case (change of dimension, regular to express
  link, injection).

An injected flit therefore starts in dateline class 0 whatever ``inj_vc[0]`` holds.
``inj_vc`` only selects the local buffer VC that holds the flit and its credit.
``ej_vc`` carries the VC on which the flit arrived.

Latency and order
~~~~~~~~~~~~~~~~~

The straight pairs are in ``xm`` out ``ep``, in ``em`` out ``ep``, in ``xp`` out ``em``,
in ``ep`` out ``em``, in ``ym`` out ``yp`` and in ``yp`` out ``ym``. A flit of a straight
pair that may bypass (see Allocation) is at the west pins in cycle 0 and at the east
pins in cycle 4. Every other flit, injected and ejected flits included, is at the east
pins in cycle 5 when it is granted at its first request. Both latencies hold without
contention, that is with a credit available, no older flit of the same VC at the input
and no other request for the output.

A flit is granted in cycle *g* and is at its output pins in cycle *g* + 3. Flits that
arrive on one input and one VC are granted in arrival order, whatever their outputs.

Allocation
----------

Each cycle every input presents at most one request and every output grants at most
one, and the state changed by a grant (queue head, credit counts, pointers) is seen by
the next cycle's requests.

A flit may request output *q* on outgoing VC *v* only when output *q* has
``avail[v]`` > 0 and ``in_use[v]`` < ``LIMIT[q][v]`` and is not restarting (see Flow
control).

Input stage
~~~~~~~~~~~

The candidates of an input are the head (oldest buffered flit) of each of its VCs, and
the bypass candidate. The bypass candidate is the flit that the input register holds in
the cycle after it arrived, when it belongs to a straight pair and its VC holds no other
flit. If any aged head (see Age guard) can request, the input's VC pointer picks the
first VC at or after it whose head is aged and can request. Otherwise it picks the first
VC at or after it whose head can request. The bypass candidate requests only when no
head can. The VC pointer moves to the VC after the granted one when a head of this input
is granted, and stays otherwise.

A flit is written to its VC's buffer in the cycle after it arrives, also when it is the
bypass candidate. When the bypass wins, the entry is freed at the grant edge. When it
loses, the flit is the head of its VC from the next cycle. The local input has no bypass
candidate.

Output stage
~~~~~~~~~~~~

At an output that a bypass can reach (``yp``, ``ym``, ``ep`` and ``em``), requests are
taken in three classes, highest first:

1. aged buffered requests,
2. bypass requests,
3. other buffered requests.

Among aged requests, the first waiting input (see Age guard) goes first. Otherwise, and
among bypass and other buffered requests, the output's pointer picks the first requesting
input at or after it, in port index order. The pointer moves to the input after the winner
at every grant of the output, a grant to the first waiting input included. The pointers,
the aged pointers included, reset to VC 0 and to input 0.

At ``xp``, ``xm`` and ``lc`` no bypass competes, so the pointer alone picks among all
requests and an aged request has no priority. The pointer already bounds the wait there
to one grant of each other input for a head that keeps its credit, and leaving the
classes out keeps the allocator loop short at these outputs.

Age guard
~~~~~~~~~

A head can request in a cycle in which its outgoing VC's credit is present (see above).
Every head keeps a refusal count of 0 to 4. The count rises by one in each cycle in
which the head can request and is not granted, and holds in cycles in which it cannot
request. A head is aged once its count is 4, and stays aged until it is granted. A new
head starts at 0. A request is aged when it comes from an aged head.

An input waits at output *q* (``yp``, ``ym``, ``ep`` or ``em``) while one of its aged
heads routes to *q*, whether or not that head can request. The first waiting input is the
first waiting input at or after the aged pointer of *q*. The aged pointer moves to the
input after the first waiting input when that input is granted with an aged head, and
stays at every other grant. It never moves past a waiting input, so a grant made while a
waiting head has no credit cannot send that head's turn round the ring again. Only the
first waiting input takes precedence by it, so a waiting head without credit holds up no
other request.

Take a head at ``yp``, ``ym``, ``ep`` or ``em`` that can request at least once in every
*N* cycles while it waits. Assume that while it waits no input that waits at its output,
its own included, holds a second aged head, and that every waiting head at its output can
request at least once in every *N* cycles. The head is then granted within 15 *N* - 5
cycles. The bound is derived in trunkfish_rtr plan,
section Allocator. At ``xp``, ``xm`` and ``lc`` no such bound holds for a head whose
credit comes and goes, and an input with several aged heads serves them in the order of
its VC pointer (see trunkfish_rtr design review).

Flow control
------------

Credits count per VC. Each output port keeps, per VC, ``avail`` (credits held, 0 to 63)
and ``in_use`` (0 to 63), which reset to 0. Each input port keeps, per VC, a pending
count *P* of credits owed to its sender, which resets to the VC's depth (*D*, or 5 for
the local input). Credits are initialized by the receiver, so after a reset the sender
starts with none and the receiver returns its whole buffer.

Sender side (output port *q*)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit on ``crd_in_<q>`` in cycle *c* is registered at the east edge at edge *c* + 1
and applied to the counts at edge *c* + 2, so a request can use it in cycle *c* + 2. It
is ignored, and not counted, when ``crd_in_<q>_restart`` is 1 in cycle *c* or
``tx_<q>_restart`` is 1 in cycle *c* + 1.

At every edge, for each VC, with *g* = 1 when the VC is granted at this output in the
ending cycle and *k* = 1 when a credit for it is applied:

* ``avail`` becomes ``avail`` - *g* + *k*,
* ``in_use`` becomes ``in_use`` + *g*, less 1 when *k* = 1 and ``in_use`` > 0.

A credit applied while ``avail`` is 63 is ignored, whatever the grant does at that edge,
and CREDIT_OVER of the port counts it. A credit whose VC code is NUM_VCS or above is
ignored and not counted, because the receiver has already counted the flit it belongs
to.

The output port is restarting in every cycle in which ``tx_<q>_restart`` is 1 or the
registered ``crd_in_<q>_restart`` is 1 (the pin was 1 in the previous cycle). Both counts
of every VC are 0 after the edge that ends such a cycle. The flag that lets a VC request
is registered, so a request in the first restarting cycle may still be granted, and the
output takes none in the cycles that follow. Flits already granted still leave.

A write of ``LIMIT`` at edge *w* never changes ``avail`` or ``in_use``, and applies to
requests from cycle *w* + 1. Lowering a limit pauses the
VC and raising it again resumes it with every credit still held.

Receiver side (input port *i*)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At every edge, *P* of each VC first rises by one for each of these events of the ending
cycle: a grant of one of its buffered flits, a bypass win, and a drop counted in
DROP_BAD. Then, unless the next cycle is blocked, one VC with *P* > 0 gives up one credit,
which is on the pins in that next cycle. Which VC goes first is free, but no cycle is
left without a credit while one is owed. A credit for a grant in cycle *g* is therefore
at the pins in cycle *g* + 1 when no other credit is owed.

A cycle is blocked when ``crd_out_<i>_restart`` was 1 in the cycle before it, or when
``rx_<i>_restart`` (``inj_restart`` for the local input) was 1 two cycles before it. No credit is returned in
a blocked cycle, and *P* of each VC is set to its depth less the flits of that VC that
the input holds and has not yet granted.

Credit loop
~~~~~~~~~~~

A credit spent by a grant in cycle *g* can be spent again in cycle *g* + 7 + *R* when
the flit bypasses at the next router, and in *g* + 8 + *R* when it is buffered there,
where *R* is the link round trip in cycles (flit delay plus credit delay). One VC
sustains one flit per cycle when 8 + *R* <= *D*.

.. list-table:: Credit loop of a buffered flit, link delay 0
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - *g*
     - sender grants the flit, its ``avail`` falls at the end of the cycle
   * - *g* + 3
     - flit at the sender's ``tx`` pins and the receiver's ``rx`` pins
   * - *g* + 4
     - flit in the receiver's input register, written to its buffer
   * - *g* + 5
     - receiver grants the flit (a bypass is granted in *g* + 4)
   * - *g* + 6
     - credit at the receiver's ``crd_out`` pins and the sender's ``crd_in`` pins
   * - *g* + 7
     - credit in the sender's east-edge register
   * - *g* + 8
     - a request of the sender can spend the credit

The local endpoint sees a loop of 4 cycles: a flit injected in cycle 0 is granted in
cycle 2 at the earliest and its credit is on ``crd_out_lc`` in cycle 3, so an endpoint
that counts the credit at the next edge sends again in cycle 4. The local depth of 5
leaves one cycle for an endpoint that registers the credit first.

Drops
~~~~~

A flit at an input's pins in cycle *c* is taken by the rule of the first row that
matches. The first row is judged in cycle *c*, the others in cycle *c* + 1.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - condition
     - counted in
     - credit
   * - ``crd_out_<i>_restart`` is 1 in cycle *c*
     - nothing
     - none
   * - its VC holds *D* flits (local: 5), a flit granted in this cycle included
     - DROP_FULL
     - none, it held none
   * - VC code NUM_VCS or above, route 7, or route equal to the input's own index
     - DROP_BAD
     - returned on the flit's VC code
   * - otherwise
     - 
     - the flit is accepted

Counters increment at the edge that ends cycle *c* + 1. An injected flit addressed to
its own die is routed to ``lc`` and so dropped as a U-turn of input 6.

Restart
-------

A link restarts its credits by a handshake, because a reset of one die does not reach
its neighbour. The link carries every restart bit in order with the flits and credits
of its direction and at the same latency. A link layer that is down or in reset
presents 1 on ``rx_<p>_restart`` and ``crd_in_<p>_restart`` and 0 on their valid bits.

The core is in reset in cycles *a* + 1 to *b* + 1 when ``rst_n`` is sampled low at edges
*a* to *b*. Its registers take their reset values at edges *a* + 2 to *b* + 2, and cycle
*b* + 2 is the first cycle after the reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - is 1 in cycle *c* exactly when, in one or more of cycles *c* - 16 to *c* - 1
   * - ``tx_<p>_restart``, ``ej_restart``
     - the core was in reset
   * - ``crd_out_<p>_restart``
     - the core was in reset or CONTROL.configured was 0

While ``tx_<p>_restart`` is 1, ``tx_<p>_valid`` is 0. ``crd_out_<p>_restart`` covers the
local input too, so after a core reset no flit enters until software sets
CONTROL.configured, and the input returns its first credit in the cycle after
``crd_out_<p>_restart`` falls.

.. list-table:: Core reset of one edge (*a* = *b*), configured written at edge *w*
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - at the pins
   * - *a*
     - ``rst_n`` is sampled 0 at edge *a*
   * - *a* + 2
     - first cycle after the reset. Every valid output is 0 and every restart output 1.
       Flits arriving now are discarded and credits ignored.
   * - *a* + 17
     - last cycle with ``tx_<p>_restart`` and ``ej_restart`` at 1
   * - *a* + 18
     - output restarts at 0. A credit that was on ``crd_in`` in *a* + 17 counts.
   * - *w*
     - CONTROL.configured reads 1
   * - *w* + 16
     - ``crd_out_<p>_restart`` at 0
   * - *w* + 17
     - first credit returned. One credit follows in every cycle until each VC has
       returned its depth.

Register ring
-------------

The ring carries one 64-bit word at a time through the die's routers, with one access
outstanding. The die's ring master sends a word only after the previous one has come
back.

.. list-table:: Ring word
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63:56]
     - hop count
   * - [55]
     - 1 write, 0 read
   * - [54:53]
     - status: 0 not done, 1 done, 2 core in reset (aborted), 3 bad address (no effect)
   * - [52:48]
     - zero, passed on unchanged
   * - [47:32]
     - register address
   * - [31:0]
     - data, replaced by the read data on a read with status 1, and by 0 on a read with
       status 2 or 3

A word on ``ring_in`` in ring cycle *r* is handled as follows.

* Status not 0: the word leaves unchanged in cycle *r* + 1.
* Status 0 and hop not 0: the word leaves in cycle *r* + 1 with the hop count less one.
* Status 0 and hop 0: the word is addressed to this node. The node takes it when it
  holds no other word, carries out the access and sends the word on with status 1 or 3,
  or with status 2 when it sees the core reset flag (see Resets) before the access is
  done. A word addressed to the node while it holds another leaves in cycle *r* + 1
  with status 2.

An addressed word leaves by cycle *r* + 12. Passing words are forwarded while the node
holds a word, and a finished word leaves in the first cycle in which no word passes.

Handshake
~~~~~~~~~

The node passes an access to the core domain by a four-phase request and acknowledge
through two-stage synchronizers. Address, write flag and data are held stable while the
request is up. The core carries out the access at one ``clk`` edge. A write stores its
data at that edge, and a read returns the value that the register held before it. The
node raises a request only while it sees the acknowledge low, and only in a ring cycle
in which it sees the core reset flag low and saw it low in the ring cycle before. After a
core reset the first request therefore goes up at ring edge *f* + 2 at the earliest (see
Ring words around a reset).

Register map
~~~~~~~~~~~~

Registers are 32 bits wide and live in the core domain. Core reset returns each to the
value given. Bits outside the listed fields read 0 and ignore writes. Any address not
listed completes with status 3 and no effect. A write to ID has no effect and completes
with status 1.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 40 16

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x0000
     - ID
     - RO
     - [7:0] NUM_VCS, [15:8] *D*, [23:16] local depth (5)
     - constant
   * - 0x0001
     - COORD
     - RW
     - [5:0] own *x*, [13:8] own *y*
     - 0
   * - 0x0002
     - SIZE
     - RW
     - [5:0] *SX* - 1, [13:8] *SY* - 1
     - 0 (1 by 1 torus)
   * - 0x0003
     - CONTROL
     - RW
     - [0] configured
     - 0
   * - 0x0020 + *p*
     - DROP_FULL
     - RW
     - [15:0] flits of input *p* dropped for a full VC
     - 0
   * - 0x0028 + *p*
     - DROP_BAD
     - RW
     - [15:0] flits of input *p* dropped for route 7, U-turn or an unused VC code
     - 0
   * - 0x0030 + *p*
     - CREDIT_OVER
     - RW
     - [15:0] credits ignored at output *p*
     - 0
   * - 0x0040 + 8 *p* + *v*
     - LIMIT
     - RW
     - [5:0] credit limit of output *p*, VC *v* (*v* < NUM_VCS)
     - 63

*p* is the port index 0 to 6. The error counters saturate at 0xFFFF, and a write sets
their value. A register written at edge *w* reads its new value from cycle *w*. Software
writes COORD and SIZE only while CONTROL.configured is 0. A write of COORD or SIZE takes
effect within 4 cycles, and each route and VC computed meanwhile is that of the old or of
the new value. The VC is taken in the grant cycle and the route in the cycle after, so a
flit granted in the cycle of the write edge can leave with the old VC and the new route.
Between a write of COORD and a write of SIZE, routes and VCs use the new value of the
first and the old value of the second, which can be neither position, so a flit that
leaves then can reach its neighbour as a U-turn and be dropped there (DROP_BAD). Software
that changes both therefore lets the held flits leave before the writes.

Resets
------

Each domain has its own reset, retimed by two flip-flops of its own clock, and either
can be applied alone.

A scan load must be followed by both resets, as at power-up, because it can leave the
ring node holding a word or with a request up. The master sends no word and ignores
``ring_out`` while ``scan_en`` is 1 and until both resets have ended, ring cycle *q* + 2 of
the ring reset (see Ring reset). While ``scan_en`` is 1, ``ring_out_valid`` carries chain
data.

Core reset
~~~~~~~~~~

* Every flit held in the router is discarded and not counted.
* Every core register returns to its reset value, so the router must be configured
  again. The core's read data register is not reset.
* Output counts return to 0 and pending counts to each VC's depth, and the restarts
  follow the Restart section.
* The core sets its reset flag at the first reset edge. The ring node sees the flag
  through a synchronizer, drops any request it has up and raises its flag acknowledge.
  The core clears the flag when it sees the acknowledge, and the node lowers the
  acknowledge when it sees the flag low. The core carries out only a request that it
  has seen low after the flag cleared.
* A ring word that the node holds while it sees the flag ends with status 2, and so does
  an access in progress at the first reset edge unless the node had already seen its
  acknowledge (see Ring words around a reset). An access that reaches the node 12 ring
  cycles or more after the core reset ends is carried out normally.

Ring reset
~~~~~~~~~~

* The ring node loses any word it holds or that arrives during the reset, and
  ``ring_out_valid`` is 0. A handshake in progress runs to its end, so a write whose
  request was up may take effect. The master sees no word come back and may retry.
* Flits, credits, configuration and counters are not affected.
* The node's view of the core reset flag is not reset, so a word taken after a ring reset
  is handled by the table of Ring words around a reset.

When ``ring_rst_n`` is sampled low at ring edges *p* to *q*, the node is reset at edges
*p* + 2 to *q* + 2. A word that it has sent by edge *p* + 1 comes back normally. A word on
``ring_in`` in ring cycles *p* + 1 to *q* + 1 is lost, those in ring cycles *q* and *q* + 1
included, although ``ring_rst_n`` is high at the pin by then. A lost write is still
carried out when its request went up by edge *p* + 2. The idle node takes a word in ring
cycle *r* at edge *r* + 1 and raises its request at *r* + 2, so a write in ring cycle *p*
takes effect, also when *q* = *p* (a ring reset of one ring cycle, where that write is in
cycle *q*). The first ring cycle after a ring reset is *q* + 2, and the master may send
again from there.

Ring words around a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The reset flag and its acknowledge, like the request and its acknowledge, each cross
through two flip-flops of the receiving clock. When ``rst_n`` is sampled low at edges *a*
to *b*, the core sets the flag at edge *a* + 2. The node sees it from the second
``ring_clk`` edge after that, ring edge *s*, and raises its flag acknowledge there. The
core clears the flag at the third ``clk`` edge after *s*, or at edge *b* + 3 if that is
later, and the node sees it low from the second ring edge after the clear, ring edge *f*,
where its acknowledge falls. The node therefore sees the flag in ring cycles *s* to
*f* - 1, which are two at least. It raises no request in ring cycle *f*, so the request
of a word that it first holds there goes up at ring edge *f* + 2 at the earliest. A level
that changes at the receiving edge itself may be taken at that edge or at the next.

A word on ``ring_in`` in ring cycle *r* is taken at edge *r* + 1, so the node first holds
it in ring cycle *h* = *r* + 1. The table gives the outcome by *h*.

.. list-table:: Ring word addressed to the node around a reset
   :header-rows: 1
   :widths: 30 32 38

   * - case
     - returned
     - access
   * - *h* before *s*, the word taken before the core reset or in its first ring cycles
     - status 1, or 3 for an unlisted address, and the read data from before the reset
       when the core carried out the access before edge *a* + 2 and the node saw the
       acknowledge before ring edge *s*, else status 2
     - With status 1 or 3 it was carried out before edge *a* + 2, and with status 2 it
       may have been. The reset returns the register to its reset value in every case.
   * - *h* from *s* to *f* - 2, the node sees the flag
     - status 2
     - not carried out
   * - *h* = *f* - 1, the last ring cycle in which the node sees the flag
     - status 2
     - not carried out
   * - *h* = *f* or *f* + 1, the node seeing the flag of a second core reset in ring
       cycle *f* + 1
     - status 2
     - not carried out
   * - *h* = *f*, the first ring cycle after it, or later, in every other case
     - status 1 or 3, as without a reset
     - carried out
   * - ring reset alone, the node still holding the word at edge *p* + 2
     - nothing
     - carried out when its request went up at edge *p* + 2 or earlier, else not. The
       request goes up at the ring edge after the node takes the word, or once the
       previous handshake has ended, and at edge *f* + 2 at the earliest after a core
       reset.
   * - core reset alone while the node holds the word
     - as for *h* before *s*
     - as for *h* before *s*
   * - core reset and ring reset together while the node holds the word
     - nothing
     - carried out at most before edge *a* + 2, and then undone by the reset

A read returned with status 2 carries data 0. The next word after any of these gets the
status and read data of its own access.

A second core reset can start while the core still sees the flag acknowledge of the
first, which it does up to the second ``clk`` edge after ring edge *f*. If the flag is
still up from the first reset, the two make one flag that the core clears at edge *b* + 3
of the second. If the core has already cleared it and still sees the acknowledge at edge
*b* + 2 of the second reset, the stale acknowledge clears the new flag at edge *b* + 3, so
the flag is up for exactly the length of that reset, and the core is armed again right
after it. If the acknowledge has fallen by then, the flag stays up for a whole handshake,
and the node sees the second reset as an ordinary one from ring cycle *f* + 1. The node misses such a flag, or sees it in ring cycle *f* + 1 alone
when it is up at ring edge *f*, or, when it is up at ring edge *f* - 1, sees the flag for
one ring cycle longer, so that *f* comes one ring cycle later. Every register is back at
its reset value after the second reset. A write returned with status 2 has no effect,
and one returned with status 1 was carried out after both resets unless the node took it
before edge *a* of the first, in which case the first reset undid it.

Releases 1.0 to 1.3 differ in two cases. For *h* = *f* - 1 the word came back with status
2, yet the node raised its request as it sent the word, and the core carried out the
access afterwards. The node then gave that access's acknowledge, status and read data to
the next word, whose own access was not carried out (trunkfish_rtr design review, L9).
Release 1.4 raises no request for a word that is done. For *h* = *f* the node raised the
request in ring cycle *f*. When it saw the flag of a second core reset in ring cycle
*f* + 1, it aborted the word and returned status 2, while the core, armed again after that
reset, carried out the access, so a write took effect (trunkfish_rtr design review, N1).
Release 1.4 raises no request in ring cycle *f*.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - reset
     - event in the first cycle after it
     - outcome
   * - core
     - flit on ``rx_<p>`` or ``inj``
     - discarded, not counted, no credit
   * - core
     - credit on ``crd_in_<p>``
     - ignored, not counted
   * - core
     - ``rx_<p>_restart`` or ``crd_in_<p>_restart``
     - taken normally
   * - core
     - ring word addressed to the node
     - by the ring cycle *h* in which the node first holds it (see Ring words around a
       reset): status 2 for *h* before *f*, and as without a reset from *f*. After a core
       reset longer than about two ring cycles the flag clears at edge *b* + 3, so a word
       sent in the first ring cycle that begins after ``rst_n`` rises is held from *f* and
       returns with status 1 or 3, unless that ring cycle begins within about three
       ``clk`` cycles of the rise.
   * - ring
     - ring word in ring cycle *q* or *q* + 1, after ``ring_rst_n`` has risen at the pin
     - lost, because the node is reset at edges up to *q* + 2
   * - ring
     - ring word in ring cycle *q* + 2, the first cycle after the ring reset
     - handled normally, as if no reset had happened

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - two inputs request one output
     - one grant, by class (aged buffered, bypass, other buffered) and then the
       output's aged pointer or pointer, at ``yp``, ``ym``, ``ep`` and ``em``; by the
       pointer alone at ``xp``, ``xm`` and ``lc``
   * - bypass candidate and a buffered head at one input
     - the head takes the input, the bypass candidate stays buffered and requests as a
       head from the next cycle
   * - bypass and buffered request at one output
     - the bypass wins unless the buffered request is aged
   * - heads of two VCs at one input
     - the VC pointer picks, among aged heads first
   * - a grant and a DROP_BAD drop return credits in one cycle
     - both raise *P*, one credit leaves per cycle and the VC order is free
   * - a credit is applied at the edge at which a grant spends one on the same VC
     - both apply, so ``avail`` is unchanged and ``in_use`` is unchanged (rises to 1 from
       0). At ``avail`` = 63 the credit is ignored and counted, and the grant still
       spends one.
   * - a credit and ``crd_in_<p>_restart`` in one cycle
     - the credit is ignored
   * - a flit for a VC whose last entry is freed at the same edge
     - dropped as full
   * - a flit that is both bad and for a full VC
     - counted in DROP_FULL, no credit returned, because it held none
   * - a ring write and an error increment on one counter at one edge
     - the written value is stored and the increment is lost
   * - a ring read and an error increment on one counter at one edge
     - the read returns the value before the increment
   * - a ring write of LIMIT at the edge of a grant
     - the grant used the old limit, requests from the next cycle use the new one, and
       the counts do not change
   * - a ring write of 0 to CONTROL.configured in mid-traffic
     - every input restarts as after a reset. Flits arriving from the next cycle are
       discarded, and flits already held still leave.
   * - a ring access while the core is in reset
     - status 2 (see Core reset)
   * - a ring access racing a core reset
     - status 1 if completed before the node saw the flag, else status 2
   * - the SRAM reads and writes one address at one edge
     - the read returns the old word and the write stores the new one. The input port
       never does this, because a VC's head entry holds a flit while its write goes to a
       free entry, and an entry freed at an edge is not written at that edge.
