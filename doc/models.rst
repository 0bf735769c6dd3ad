Protocol models
===============

The credit link between two routers and the input port's pipeline are checked as small Murphi models
in ``model/``. Each is explored exhaustively at the smallest size at which requests collide. ``make
model`` builds every model under ``build/model/``, runs it with a limit of five minutes, and fails
unless every passing model ends without error and every counterexample model reports the violation
that it was kept to show. The models are not part of CI.

Each model is compiled to C with ``gcc -std=c11 -O2 -mcx16`` and run on two threads. Fields that do
not hold data (the VC and mark of an empty link stage, a free entry, an empty register) are undefined,
so they do not multiply the state count. Flit data is followed by marking two flits of a VC (a first
and a later second) and checking that the second never leaves before the first and that neither
leaves twice. Any pair can be marked, so this covers the order of every pair.

Credit link
-----------

``model/credit_link.m`` holds one direction of a link. The output port of router A keeps ``avail``,
``in_use`` and a credit limit for each VC. The input port of router B keeps a queue and a pending
return count for each VC. Flits with the sender's restart, and credits with the receiver's restart,
travel through link stages in order. Every cycle the sender may send on any VC that its counts allow,
the receiver may grant any queued head, and the receiver returns one pending credit when its restart
paths are low. Between cycles either router may be reset, router B's configured bit may be set or
cleared, and any credit limit may be written. All of these are free at every edge, including during
a restart of the other end.

.. list-table:: Credit link model sizes
   :header-rows: 1

   * - item
     - model
     - router
   * - VCs
     - 2
     - ``NUM_VCS``
   * - depth per VC
     - 2
     - 16
   * - link stages each way (registers included)
     - 2
     - link delay plus the registers on both sides
   * - ``RESTART_HOLD``
     - 3
     - 16
   * - credit limit values
     - 0 to 3 (3 stands for any limit above the depth)
     - 0 to 63

The checks are:

* a flit sent with a credit never finds its VC full at the receiver,
* a credit never lifts ``avail`` above the depth, and ``avail + in_use`` never exceeds it,
* when no restart is high anywhere (both ends, the configured bit and every link stage), the credits
  of each VC add up to the depth: ``avail`` + flits on the link + queued flits + pending returns +
  credits on the link,
* a marked flit is delivered once and in order, unless a restart discarded it,
* once traffic stops and router B is configured, both ends reach full credit (``avail`` at the depth,
  everything else empty, no restart) within 12 cycles, whatever state the stop found. This is also the
  deadlock check, since the clock rule is always enabled.

Decisions
~~~~~~~~~

* A reset is a pulse at one edge, so the end is in reset for one cycle. A longer reset is the same
  pulse repeated, which the model also explores.
* A reset of either router does not flush the link. The link keeps carrying restart, as the
  restart handshake assumes.
* A flit finds its VC full when the entries held before that cycle's grant equal the depth.
* A credit beyond the depth is an error in the model. The router ignores and counts a credit only
  above 63, and such a credit can come only from a fault of the protocol.
* The receiver may return the pending credit of any VC, and traffic may stop at any edge.

Findings
~~~~~~~~

**Configured bit cleared without a reset (counterexample, high).** The restart is held for
``RESTART_HOLD`` cycles only after a reset, so clearing and setting the configured bit by two ring
writes can raise the credit restart for a single cycle. Trace: both ends leave reset, B is configured
and returns both credits of VC 0, and one reaches A. B's configured bit is cleared and set again at
the next edge. B's restart is high for one cycle, B sets its pending count back to the depth and
returns credits at once, and meanwhile A spends its credit on a flit. A zeroes its counts when the
one-cycle restart arrives, but the flit that it sent before reaches B after B's restart has ended and
is accepted. VC 0 then holds three credits for two entries. The fix is to reload the hold counter
while the configured bit is 0, so the credit restart stays high for ``RESTART_HOLD`` cycles after
the bit is set, as after a reset.

**Pending count held at the depth (counterexample, high).** While the credit restart is high the
pending count is held at the depth, because the buffer is empty after a reset. When the configured
bit is cleared with flits in the buffer, their grants add to a count that is already at the depth.
Trace: A sends one flit on VC 0 and B queues it, the configured bit is cleared, and B grants the flit
in the next cycle, which takes pending to 3 with a depth of 2. The fix is the rule already used for
the sender's restart: while the credit restart is high, pending is the depth less the VC's entries
that hold flits not yet granted. After a reset this is the depth.

**Length of the restart (limit found).** The restart stays high for one reset cycle plus
``RESTART_HOLD``. That must be at least the restart round trip, counted from the register that drives
the restart to the far end's register that acts on it and back to the counter that uses the returning
credit. With two stages each way, ``RESTART_HOLD`` = 3 passes and 2 fails. Trace: A is reset, and B
returns a credit in the cycle before A's restart reaches it. The credit reaches A one cycle after A's
restart has ended and is counted, while B has also set its pending count back, so the VC holds one
credit too many. The router's assumption (link round trip at most ``RESTART_HOLD``) is sufficient only
if the round trip includes the input register, the east-edge credit register and the cycle in which
the counter takes the credit.

A clear of the configured bit in mid-traffic also discards, without counting them, the flits that
reach the input port while it is clear. The model allows this.

The configured bit's hold and the pending rule are in the passing model (``HOLD_AFTER_CONFIGURED`` and
``PENDING_MINUS_HELD`` set to 1). Each of the three cases above is kept as a counterexample target
with the constant changed.

Input pipeline
--------------

``model/input_pipeline.m`` holds one network input port cycle by cycle: the input register (RX),
the VC queues with head pointer, count and per-entry route store, the buffer entries, the bypass
register, the SRAM read data register, the crossbar input register (as a check point), the pending
return count per VC, one credit return register, and the allocator's VC pointer, per-VC loss counts
and output pointers. An upstream sender sends on credit. A competing input is a free requester at
the output that this input requests, with one buffered head whose loss count follows the same age
rule. Flits are straight (bypass-eligible, to the straight output), turning (to the turn output) or
dropped for route 7 or a U-turn. A flit without a credit may also arrive for a full VC.

The pipeline follows the plan and nothing more. A straight flit whose VC queue is empty requests the
bypass in RX and is written to its entry in the same cycle. A bypass win frees that entry at the same
edge, and a loss leaves the flit as a buffered head that requests from the next cycle. Buffered heads
take the input stage before the bypass candidate, round robin among VCs with the pointer moved by a
grant. At the output stage an aged buffered request (four losses in a row) wins over a bypass, a
bypass wins over a young buffered request, and equal requests alternate. A grant, a bypass win and a
dropped flit that held a credit each add one to the pending count, and one credit leaves per cycle.
A flit that finds its VC full is dropped without a credit.

The model runs in two settings. The order run lets any request win or lose at the output stage, which
covers every arbitration outcome, and marks two flits on VC 0. The wait run uses the arbiters as
described, marks one flit on VC 0 and counts the cycles in which it is a head with a credit and is not
granted. In the wait run the sender has no credit loop and may send whenever the flit will find a free
entry, which allows every arrival pattern that credits allow.

.. list-table:: Input pipeline checks
   :header-rows: 1

   * - check
     - run
   * - an entry is never written while it holds a flit, and never freed twice
     - both
   * - the queue count equals the entries held
     - both
   * - a credited flit never finds its VC full, pending never exceeds the depth
     - order
   * - credits conserved: sender's credits + credited flit in RX + held entries + pending + credit
       register = depth
     - order
   * - at most one flit enters the crossbar input register per cycle
     - both
   * - marked flits leave once and in order
     - order
   * - a waiting head is granted within 13 cycles in which it can request
     - wait

Decisions
~~~~~~~~~

* VC 1 carries no marked flits. The model is symmetric in the two VCs together with the VC pointer,
  so the checks on VC 0 stand for both.
* A flit that finds its VC full is dropped without a credit even if its route is 7 or a U-turn. The
  full check comes first, because such a flit held no credit. Checked by credit conservation.
* The loss count is kept per VC head and cleared only when that head is granted. It holds through
  cycles in which the head cannot request. A single count for the whole input, cleared by any grant of
  the input, let a head starve in an early run, because grants of the other VC cleared it.
* The output pointer moves only when both inputs request the same output in one cycle.
* The credit check at the output is a free flag per VC each cycle.

Findings
~~~~~~~~

**Input stage order (design review R1 confirmed).** With the bypass candidate taking the input stage first
(``HEADS_FIRST`` = 0), a buffered head waits without bound behind a stream of straight flits on its
own input. With buffered heads first, as the plan now has it, the wait run passes.

**Wait bound needs a steady credit (counterexample, medium).** The age guard bounds a head's wait only
while the head's VC keeps its credit. If the credit comes and goes, a head can lose in every cycle in
which it can request. Trace, with an age limit of 2: the head of VC 0 waits for the straight output
and has a credit in one cycle of three. In the other two cycles, VC 1 of the same input sends
straight flits to that output and beats the competing buffered head, whose loss count reaches the
limit. In the cycle in which VC 0 can request, both requests are aged, the pointer is on the
competitor's side after VC 1's grants, and the competitor wins. The pattern repeats. The wait run
therefore holds the marked head's credit while it waits (``STEADY_CREDIT`` = 1), and the case is kept
as a counterexample target. The specification should state the bound for a head whose credit is
present. A grant to a young request could leave the pointer between aged requests where it was, which
would remove this case, but that change has not been modelled.

Dateline
--------

``model/dateline.m`` holds the even express ring of an X ring of 8 (x = 0, 2, 4, 6) with one buffer per
dateline class at the receiving end of each express link. The four flits 0 to 4, 2 to 6, 4 to 0 and
6 to 2 each take two express X+ hops (X+ on the tie). A flit is injected into its first link's buffer
in its class, moves to the next link's buffer when that is free, and ejects at its destination. The
dateline bit that ``inj_vc`` carries is free for every flit (16 start states). The check is that in
every state either all flits have ejected or one of them can move.

With the wrap rule on every link, the hop from 6 to 0 wraps. Flit 6 to 2 travels in class 1 from its
first hop, and flit 4 to 0 takes class 1 on its second hop, so class 0 never closes a cycle and the
check passes for every injected bit.

**Old rule: wraps only from the highest coordinate to 0 (counterexample, design review R2).** No express hop goes
from 7 to 0, so every flit stays in class 0. Trace: all four flits inject into the class 0 buffers of
the links 0 to 2, 2 to 4, 4 to 6 and 6 to 0. Each now needs the class 0 buffer that the next flit holds.

**Injected class from ``inj_vc`` (counterexample).** If the dateline bit of ``inj_vc`` were kept
and the first hop's class were that bit or its wrap, flits injected with the bit set would fill class
1 the same way. Trace: flits 0, 1 and 2 are injected with the bit set and flit 3 without it, and all
four take the class 1 buffer of their first link (flit 3 because its first hop wraps), which closes
the same cycle in class 1. With every injected flit starting in class 0 the first hop's class is its
wrap alone, and the model passes.

The model leaves out the regular X links, the minus direction, odd X sizes and Y, and it holds one
flit per buffer with no traffic classes.

Runs
----

The figures below were made by ``make model`` with two threads, which takes about eight minutes in
all. Run times vary with the machine's load.

.. list-table:: Model runs
   :header-rows: 1

   * - target
     - result
     - states
     - time
   * - ``model-credit_link``
     - no error
     - 2,591,536
     - 61 s
   * - ``model-input_pipeline_order``
     - no error
     - 253,336
     - 7 s
   * - ``model-input_pipeline_wait``
     - no error
     - 8,825,693
     - 195 s
   * - ``model-dateline``
     - no error
     - 3,344
     - 0 s
   * - ``model-credit_link_no_hold_after_configured``
     - credits conserved outside restarts: violated
     - 24,830
     - 0 s
   * - ``model-credit_link_pending_at_depth``
     - pending return beyond depth
     - 62,463
     - 1 s
   * - ``model-credit_link_short_hold``
     - credits conserved outside restarts: violated
     - 8,319
     - 0 s
   * - ``model-input_pipeline_bypass_first``
     - wait past the bound
     - 3,475,425
     - 68 s
   * - ``model-input_pipeline_credit_pattern``
     - wait past the bound
     - 4,786,187
     - 96 s
   * - ``model-dateline_highest_to_zero``
     - no deadlock: violated
     - 276
     - 0 s
   * - ``model-dateline_inject_class``
     - no deadlock: violated
     - 473
     - 0 s

Cuts
~~~~

The wait run with an age limit of 4 and a credit that comes and goes did not finish in five minutes
(over 15 million states), and neither did a wait run that also followed the order of two flits. The
wait run was therefore split from the order run, given a sender without a credit loop, and limited to
a head whose credit stays present. The two wait counterexamples run with an age limit of 2 (the
bypass-first one also fails at 4, in 282 s). The same credit pattern starves a head at an age limit
of 3 (9.9 million states, 209 s). The
13-cycle wait bound was checked to hold and was not reduced to find the least bound. No model follows
more than one competing input, the router's traffic classes, or the 16-entry depth of ``NUM_VCS`` = 4.

Tests from the models
---------------------

.. list-table:: Testbench tests that the models call for
   :header-rows: 1

   * - case
     - test
   * - configured bit cleared and set again
     - In mid-traffic, with flits held in the input buffers and in flight on the link, write
       ``CONTROL`` = 0 and then 1 by two ring accesses as close together as the ring allows. The
       scoreboard checks that no flit overflows a buffer, that the discarded flits are only those that
       arrived while the bit was 0, and that every sender returns to full credit.
   * - restart round trip
     - Reset each router alone with its links loaded, with the bench's link at the assumed round trip
       and a credit leaving the receiver in the cycle before the restart reaches it. The sender's
       credits must return to the depth exactly.
   * - credit limits
     - Lower a limit below the flits in use and raise it again in mid-traffic. No credit is gained or
       lost.
   * - bypass and buffered heads on one input
     - A turning flit followed by a straight stream on the same input, and an alternating-VC straight
       stream, held to the latency bounds (R1).
   * - head with an intermittent credit
     - A head whose downstream credit comes back one cycle in four, while another VC of the same input
       streams straight flits to the same output and a competing input's head reaches the age limit.
       The test records the head's wait against the bound that the specification states.
   * - drop order
     - A flit without a credit, with route 7, for a full VC: ``DROP_FULL`` counts it and no credit
       is returned.
   * - express dateline
     - At X size 8, the flits 0 to 4, 2 to 6, 4 to 0 and 6 to 2 injected together, once with the
       ``inj_vc`` dateline bit clear and once with it set, all delivered (design review R2).
