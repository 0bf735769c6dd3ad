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
rule (for the 1.3 rules see Decisions). Flits are straight (bypass-eligible, to the straight output),
turning (to the turn output) or dropped for route 7 or a U-turn. A flit without a credit may also
arrive for a full VC.

The pipeline follows the plan and nothing more. A straight flit whose VC queue is empty requests the
bypass in RX and is written to its entry in the same cycle. A bypass win frees that entry at the same
edge, and a loss leaves the flit as a buffered head that requests from the next cycle. Buffered heads
take the input stage before the bypass candidate, round robin among VCs with the pointer moved by a
grant. At the output stage an aged buffered request (four losses in a row) wins over a bypass, a
bypass wins over a young buffered request, and equal requests alternate. A grant, a bypass win and a
dropped flit that held a credit each add one to the pending count, and one credit leaves per cycle.
A flit that finds its VC full is dropped without a credit. This is the age rule of releases 1.0 to
1.2 (``AGED_ORDER`` = 0).

With ``AGED_ORDER`` = 1 the wait run follows the first version of the release 1.3 rule, which design
reviews then revised. The input keeps one refusal count, an aged flag and the last aged VC. The
count rises in every cycle in which a head that can request is not granted, holds while heads wait
without a credit, and clears when no head waits. The refusal that reaches the age limit ages the
first waiting VC after the last aged one. That VC stays aged, with or without its credit, until its
head is granted, and the count stays at 0 meanwhile. While a VC is aged the input stage's round
starts at it. At the output stage the classes are as before, with the input's aged head as its aged
request, and two aged requests are ordered by an aged pointer per output. An input waits at an
output while its aged head routes there, and the aged pointer moves only when the first waiting
input at or after it is granted with its aged head. The competing input follows the same rule with
its one buffered head.

With ``AGED_ORDER`` = 2 the wait run follows the revised rule of release 1.3, which the patched
RTL implements (trunkfish_rtr interface, section Allocation). Every head keeps its own refusal
count. The count rises in each cycle in which the head can request and is not granted, whether or
not the input stage picked it, holds while the head has no credit, and clears at its grant. A head
is aged at the age limit. At the input stage the aged heads that can request come first, in round
robin from the VC pointer, and the other heads follow the 1.2 round robin. The VC pointer moves at
every buffered grant, and the bypass candidate requests only when no head can. The output classes
are as before. Among aged requests the first waiting input goes first, that is the first input at or
after the aged pointer that has an aged head routed to the output, with or without its credit.
The aged pointer moves past that input only when it is granted with an aged head. The competing
input's one head follows the same rule.

The model runs in two settings. The order run lets any request win or lose at the output stage, which
covers every arbitration outcome, and marks two flits on VC 0. The wait run uses the arbiters as
described, marks one flit on VC 0 and counts the cycles in which it is a head with a credit and is not
granted, or with ``WAIT_EVERY_CYCLE`` = 1 every cycle in which it is a head and is not granted. In the
wait run the sender has no credit loop and may send whenever the flit will find a free entry, which
allows every arrival pattern that credits allow.

The credit flags of the wait run are free, except that ``STEADY_CREDIT`` = 1 holds the marked head's
credit, and ``CREDIT_GAP`` = *N* gives a head its credit at least once in every *N* cycles in which it
is a head (the hypothesis of the 1.3 bound). ``GAP_EVERY_HEAD`` = 1 applies the gap to every head
of the input. With 0 the gap applies only to the marked head and, with the first rule, the head of
the aged VC, or with the revised rule the aged heads that route to the marked head's output. This
is a weaker hypothesis, and for the revised rule it is the bound's own. The competing input's
credit stays free.

The revised rule's bound also assumes that no input waiting at the head's output holds a second
aged head. ``ONE_AGED_HEAD`` = 1 keeps to that hypothesis. In the first state in which this input
waits at the marked head's output and holds two aged heads, the marked flit loses its mark and is no
longer followed. Its wait up to that state has been checked.

.. list-table:: Input pipeline constants
   :header-rows: 1

   * - constant
     - values
   * - ``FOLLOW_WAIT``
     - 0 order run, 1 wait run
   * - ``HEADS_FIRST``
     - 1 buffered heads take the input stage first, 0 the bypass candidate first
   * - ``AGED_ORDER``
     - 0 age rule of releases 1.0 to 1.2, 1 the first rule of 1.3, 2 the revised rule of 1.3 (1 and
       2 in the wait run only, with ``COMPACT`` = 1)
   * - ``STEADY_CREDIT``
     - 1 the marked head keeps its credit while it waits, 0 free
   * - ``CREDIT_GAP``, ``GAP_EVERY_HEAD``
     - 0 free credit flags, *N* a credit at least once in every *N* cycles as a head, for every head
       (1) or for the marked head and the aged heads named above (0)
   * - ``ONE_AGED_HEAD``
     - 1 the marked flit is let go once its input waits at its output with two aged heads, 0 it is
       followed to its grant
   * - ``WAIT_EVERY_CYCLE``
     - 0 the wait counts cycles with a credit, 1 every cycle as a head
   * - ``AGE_LIMIT``, ``WAIT_BOUND``
     - losses or refusals that age a request, and cycles of wait allowed
   * - ``COMPACT``
     - 1 the reduced wait run (see Decisions)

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
   * - the marked head waits at most ``WAIT_BOUND`` cycles (see Wait runs for the counting)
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
* With the 1.3 rules the competing input has one buffered head with a fixed route until it is
  granted, because the aged order depends on where an aged head waits. Its head requests at its
  route, also at the output that this input does not request, where it is granted alone. Its
  refusal count rises when it loses to this input, there being no third input, and clears with the
  grant of its head. A new head may appear in any cycle in which it has none, and requests in that
  cycle at the output that this input requests: a new head that does not request, or that is granted
  alone at once, is the same as no head. Its bypass requests are free at the output that this input
  requests, as with the 1.2 rule. With one head, its refusal count is the same under both 1.3 rules.
* With the first 1.3 rule the last aged VC starts as VC 1, so that the first VC to age is found from
  VC 0, as after the router's reset.
* With the revised rule the per-head count is the model's loss count of each VC head, kept from 0 to
  the age limit, so that the rule adds no state of its own to this input.
* With one competing input, two aged requests at one output both come from inputs that wait there.
  The first waiting input is then always one of the two, and it is the one that the aged pointer
  names. The revised rule's precedence of the first waiting input and the first rule's tie-break by
  the aged pointer therefore coincide, and the output pointer never orders aged requests. An
  assertion checks that every aged tie has a first waiting input. At this size the two 1.3 rules
  differ only in the refusal counts, the input stage and the second aged head that the revised
  rule allows an input.
* Both outputs keep the classes, the turn output standing for ``yp`` or ``ym``. Neither 1.3 rule
  is modelled at the outputs without bypass (``xp``, ``xm`` and ``lc``). The first rule's pointer hold
  there would change nothing with two inputs and a pointer that moves only when both request,
  because a grant that passes a waiting input is a lone grant. The revised rule keeps the 1.2 round
  robin there.
* A new head's credit gap counts from 0, and the gap holds for the heads of VC 0 and VC 1 alike. A
  head whose gap no longer applies (for example an aged VC 1 head once the marked flit is granted)
  is free again at once. With ``STEADY_CREDIT`` = 1 the marked head has its credit in every cycle.
* ``COMPACT`` = 1 runs the wait run in less state. A cycle is one rule (credit flags, competing
  request and sent flit together), so only the states between cycles are stored. Each queue keeps
  its head in slot 0, and the crossbar input register is checked at the grant edge and kept empty.
  Nothing is sent on VC 0 behind the marked flit, because such a flit can neither request nor bypass
  before the marked flit is granted. With the 1.2 rule the compact wait run gives the same results
  as the full one: the least bound of the wait run is 10 both ways (see Wait runs), and both 1.2
  counterexamples are reported.

Findings
~~~~~~~~

**Input stage order (design review R1 confirmed).** With the bypass candidate taking the input stage first
(``HEADS_FIRST`` = 0), a buffered head waits without bound behind a stream of straight flits on its
own input. With buffered heads first, as the plan now has it, the wait run passes.

**Wait bound needs a steady credit (counterexample, medium, fixed by both 1.3 rules).** The age guard
bounds a head's wait only while the head's VC keeps its credit. If the credit comes and goes, a head
can lose in every cycle in which it can request. Trace, with an age limit of 2: the head of VC 0
waits for the straight output and has a credit in one cycle of three. In the other two cycles, VC 1
of the same input sends straight flits to that output and beats the competing buffered head, whose
loss count reaches the limit. In the cycle in which VC 0 can request, both requests are aged, the
pointer is on the competitor's side after VC 1's grants, and the competitor wins. The pattern
repeats. The 1.2 wait run therefore holds the marked head's credit while it waits (``STEADY_CREDIT``
= 1), and the case is kept as a counterexample target (``model-input_pipeline_credit_pattern``). The
pattern meets the 1.3 hypothesis, so ``model-input_pipeline_credit_gap_old_rule`` (1.2 rule, every
head's credit at least once in three cycles, the wait counted in every cycle) fails the same way:
the hypothesis alone does not bound the wait. Both 1.3 rules bound it, because refusals hold
through the cycles without credit and the aged pointer does not move on VC 1's young grants. Under
the same hypothesis the marked head waits at most 23 cycles at an age limit of 2 and 29 at 3 with
the first rule (``model-input_pipeline_aged_order``, ``model-input_pipeline_aged_order_age3``), and
at most 17 and 20 with the revised rule (``model-input_pipeline_revised_gap``,
``model-input_pipeline_revised_age3``).

**The first 1.3 rule needs the aged head's credit (counterexample, medium, fixed by the revision).**
While a VC of an input is aged, the input's refusal count stays at 0, so no other VC of that input
can age before the aged head is granted. If the aged head has no credit, another head of the input
that keeps its credit waits as a young request and loses to every bypass. Trace
(``model-input_pipeline_aged_order_free_credit``, age limit 4): VC 0's turning head is refused three
times by the competitor's bypasses at the turn output, while a straight flit arrives on VC 1 and the
marked straight flit behind the turning head. In cycle 6 VC 0's head is granted and VC 1's head,
which can request, is refused. This fourth refusal ages VC 1, the only waiting VC. From cycle 7 VC 1
has no credit, and the marked head, which keeps its credit, loses to a competing bypass at the
straight output in every cycle. When VC 1's credit returns in cycle 17 its head is granted, and the
marked head needs four more refusals to age. It waits 15 cycles against a bound of 14, and without
bound if VC 1's credit stays away. The 1.2 rule's count per head does not have this case (the wait
run passes, least bound 10). With the aged head's credit at least once in three cycles, the head
that keeps its credit waits at most 14 cycles (``model-input_pipeline_aged_order_wait``). With the
first 1.3 rule a bound for a head that keeps its credit therefore holds only if the input's aged
head also has its credit at least once in every *N* cycles. The design review lists the same case
(trunkfish_rtr design review, T3), and the revised rule gives every head its own count. With the
revised rule and the same constants the marked head counts its own refusals while VC 1 waits without
credit, is aged after four, and waits at most 6 cycles
(``model-input_pipeline_revised_free_credit``). Holding the aged head's credit to a gap of three
cycles does not lower this (``model-input_pipeline_revised_wait``, also 6).

**Revised rule within its hypothesis (bound met at this size).** With ``ONE_AGED_HEAD`` = 1 and
the gap of three cycles on the marked head and on this input's heads that wait at its output, the
marked head waits at most 11 cycles at an age limit of 2 and 14 at 3
(``model-input_pipeline_revised_one_aged``, ``model-input_pipeline_revised_one_aged_age3``), and
17 at 4 in a run by hand. The plan's derivation with one other input instead of five gives
*A* *N* + *N* + (*N* - 1) + *N* = *A* *N* + 3 *N* - 1 cycles for an age limit *A*, which is 14, 17
and 20 for *N* = 3, so the model waits 3 cycles less than that at each age limit. The competing
input's credit is free, which is weaker than the hypothesis. In the longest wait at an age limit of
2, VC 1 of this input holds an aged head and wins while the marked head is still young, which moves
the aged pointer to the competitor, the marked head ages in cycle 6, and the competitor's aged head,
whose credit was away for eight cycles, beats it in cycle 9. The marked head has no credit in cycles
10 and 11 and is granted in cycle 12.

**A second aged head of the same input (outside the bound, low).** Without ``ONE_AGED_HEAD`` the
revised rule's wait at a gap of three cycles is longer: 17 cycles at an age limit of 2, 20 at 3 and
20 at 4 (the last by hand). A wait longer than the one within the hypothesis passes through a state
in which this input holds two aged heads, since until then the two runs are the same. When the input
is the first waiting one and VC 1's aged head is granted, the aged pointer moves to the competitor,
although the marked aged head still waits there. Trace (``model-input_pipeline_revised_gap`` with a
bound of 16), counting from the first cycle in which the marked straight flit is the head of VC 0:

* cycles 1 to 8: the marked head is refused by competing bypasses in cycles 3 and 6 and is aged.
  The other cycles have no credit for it. Two straight flits arrive on VC 1. The first bypasses in
  cycle 5 and beats the competitor's new head. The second becomes VC 1's head and is aged by
  bypasses in cycles 7 and 8.
* cycle 9: both heads can request and the VC pointer is on VC 1, so VC 1's aged head is picked and
  beats the competitor's young head, which ages. This input is the first waiting one, so the aged
  pointer moves to the competitor.
* cycles 10 and 11: VC 1's next straight flit becomes its head and is refused once.
* cycle 12: the marked head loses to the competitor's aged head, which is now the first waiting
  input. VC 1's new head is aged by the same refusal.
* cycles 13 and 14: VC 1's aged head beats the competitor's new head and moves the aged pointer to
  the competitor again. A straight flit of VC 1 then bypasses and ages the competitor's head.
* cycle 15: the marked head loses to the competitor's aged head a second time. It has no credit in
  cycles 16 and 17 and is granted in cycle 18.

The bound excludes this case, and the design review lists the order of several aged heads of one
input as a weakness (trunkfish_rtr design review, W1). The model adds that the grant of one aged
head also moves the aged pointer past the input's other aged head, so a competing input's aged head
can pass that head once for each such grant. With two VCs the wait stays bounded.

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

The figures below were made by ``make model`` with two threads, which takes about 30 minutes in
all. Run times vary with the machine's load, and a counterexample run's state count varies from run
to run, since its threads stop at the first error.

.. list-table:: Model runs
   :header-rows: 1

   * - target
     - result
     - states
     - time
   * - ``model-credit_link``
     - no error
     - 2,591,536
     - 39 s
   * - ``model-input_pipeline_order``
     - no error
     - 253,336
     - 4 s
   * - ``model-input_pipeline_wait``
     - no error
     - 8,825,693
     - 132 s
   * - ``model-input_pipeline_aged_order``
     - no error
     - 1,668,829
     - 172 s
   * - ``model-input_pipeline_aged_order_gap_aged``
     - no error
     - 666,894
     - 71 s
   * - ``model-input_pipeline_aged_order_age3``
     - no error
     - 1,417,065
     - 148 s
   * - ``model-input_pipeline_aged_order_wait``
     - no error
     - 965,220
     - 117 s
   * - ``model-input_pipeline_revised_gap``
     - no error
     - 1,506,096
     - 164 s
   * - ``model-input_pipeline_revised_gap_waiting``
     - no error
     - 465,861
     - 56 s
   * - ``model-input_pipeline_revised_age3``
     - no error
     - 1,172,587
     - 134 s
   * - ``model-input_pipeline_revised_one_aged``
     - no error
     - 388,774
     - 50 s
   * - ``model-input_pipeline_revised_one_aged_age3``
     - no error
     - 1,045,204
     - 127 s
   * - ``model-input_pipeline_revised_wait``
     - no error
     - 960,173
     - 140 s
   * - ``model-input_pipeline_revised_free_credit``
     - no error
     - 947,253
     - 122 s
   * - ``model-dateline``
     - no error
     - 3,344
     - 0 s
   * - ``model-credit_link_no_hold_after_configured``
     - credits conserved outside restarts: violated
     - 29,120
     - 1 s
   * - ``model-credit_link_pending_at_depth``
     - pending return beyond depth
     - 33,216
     - 1 s
   * - ``model-credit_link_short_hold``
     - credits conserved outside restarts: violated
     - 6,730
     - 0 s
   * - ``model-input_pipeline_bypass_first``
     - wait past the bound
     - 3,477,293
     - 52 s
   * - ``model-input_pipeline_credit_pattern``
     - wait past the bound
     - 4,558,933
     - 68 s
   * - ``model-input_pipeline_credit_gap_old_rule``
     - wait past the bound
     - 320,963
     - 27 s
   * - ``model-input_pipeline_aged_order_free_credit``
     - wait past the bound
     - 763,886
     - 78 s
   * - ``model-dateline_highest_to_zero``
     - no deadlock: violated
     - 480
     - 0 s
   * - ``model-dateline_inject_class``
     - no deadlock: violated
     - 836
     - 0 s

Wait runs
~~~~~~~~~

.. list-table:: Wait runs of the input pipeline
   :header-rows: 1

   * - target
     - rule
     - age limit
     - marked head's credit
     - other heads' credit
     - wait counted
     - bound
     - least bound
   * - ``model-input_pipeline_wait``
     - 1.2
     - 4
     - steady
     - free
     - cycles with credit
     - 13
     - 10
   * - ``model-input_pipeline_bypass_first``
     - 1.2, bypass first
     - 2
     - steady
     - free
     - cycles with credit
     - 13
     - none
   * - ``model-input_pipeline_credit_pattern``
     - 1.2
     - 2
     - free
     - free
     - cycles with credit
     - 13
     - none
   * - ``model-input_pipeline_credit_gap_old_rule``
     - 1.2
     - 2
     - gap 3
     - gap 3
     - every cycle
     - 23
     - none
   * - ``model-input_pipeline_aged_order``
     - 1.3 first
     - 2
     - gap 3
     - gap 3
     - every cycle
     - 23
     - 23
   * - ``model-input_pipeline_aged_order_gap_aged``
     - 1.3 first
     - 2
     - gap 3
     - gap 3 for the aged head
     - every cycle
     - 23
     - 23
   * - ``model-input_pipeline_aged_order_age3``
     - 1.3 first
     - 3
     - gap 3
     - gap 3 for the aged head
     - every cycle
     - 29
     - 29
   * - ``model-input_pipeline_aged_order_wait``
     - 1.3 first
     - 4
     - steady
     - gap 3 for the aged head
     - every cycle
     - 14
     - 14
   * - ``model-input_pipeline_aged_order_free_credit``
     - 1.3 first
     - 4
     - steady
     - free
     - every cycle
     - 14
     - none
   * - ``model-input_pipeline_revised_gap``
     - 1.3 revised
     - 2
     - gap 3
     - gap 3
     - every cycle
     - 17
     - 17
   * - ``model-input_pipeline_revised_gap_waiting``
     - 1.3 revised
     - 2
     - gap 3
     - gap 3 when waiting at its output
     - every cycle
     - 17
     - 17
   * - ``model-input_pipeline_revised_age3``
     - 1.3 revised
     - 3
     - gap 3
     - gap 3 when waiting at its output
     - every cycle
     - 20
     - 20
   * - ``model-input_pipeline_revised_one_aged``
     - 1.3 revised, one aged head
     - 2
     - gap 3
     - gap 3 when waiting at its output
     - every cycle
     - 11
     - 11
   * - ``model-input_pipeline_revised_one_aged_age3``
     - 1.3 revised, one aged head
     - 3
     - gap 3
     - gap 3 when waiting at its output
     - every cycle
     - 14
     - 14
   * - ``model-input_pipeline_revised_wait``
     - 1.3 revised
     - 4
     - steady
     - gap 3 when waiting at its output
     - every cycle
     - 6
     - 6
   * - ``model-input_pipeline_revised_free_credit``
     - 1.3 revised
     - 4
     - steady
     - free
     - every cycle
     - 6
     - 6

The runs of the 1.3 rules and the 1.2 gap run use ``COMPACT`` = 1, and the 1.2 wait run does not.
A least bound is the lowest ``WAIT_BOUND`` that passes. Each was found by a run one lower, which
fails (run by hand, not a make target): 9 for the 1.2 wait run (8,768,487 states, 129 s). With the
first 1.3 rule, 22 at an age limit of 2 (1,657,658 states, 161 s, and 665,095 states, 69 s, with the
gap for the aged head only), 28 at 3 (1,373,911 states, 141 s) and 13 for the steady run (958,646
states, 109 s). The runs one lower of the revised rule are in the table below. They ran two at a
time on two threads each.

.. list-table:: Revised rule, runs one below the least bound
   :header-rows: 1

   * - target
     - bound
     - states
     - time
   * - ``model-input_pipeline_revised_gap``
     - 16
     - 1,362,813
     - 132 s
   * - ``model-input_pipeline_revised_gap_waiting``
     - 16
     - 460,343
     - 54 s
   * - ``model-input_pipeline_revised_age3``
     - 19
     - 1,140,020
     - 135 s
   * - ``model-input_pipeline_revised_one_aged``
     - 10
     - 379,315
     - 52 s
   * - ``model-input_pipeline_revised_one_aged_age3``
     - 13
     - 985,741
     - 131 s
   * - ``model-input_pipeline_revised_wait``
     - 5
     - 631,228
     - 74 s
   * - ``model-input_pipeline_revised_free_credit``
     - 5
     - 595,564
     - 61 s

The revised rule at an age limit of 4 with a gap of three cycles ran by hand, with the gap on the
marked head and the heads waiting at its output. With ``ONE_AGED_HEAD`` = 1 it passes at 17
(2,291,461 states, 269 s) and fails at 16 (2,004,134 states, 227 s). Without it, it passes at 20
(2,487,058 states, 285 s) and fails at 19 (2,303,189 states, 254 s). These runs end too close to the
limit of five minutes to be targets.

Cuts
~~~~

The wait run with an age limit of 4 and a credit that comes and goes did not finish in five minutes
(over 15 million states), and neither did a wait run that also followed the order of two flits. The
wait run was therefore split from the order run, given a sender without a credit loop, and limited to
a head whose credit stays present. The two wait counterexamples run with an age limit of 2 (the
bypass-first one also fails at 4, in 282 s). The same credit pattern starves a head at an age limit
of 3 (9.9 million states, 209 s).

The 1.3 rules run only with ``COMPACT`` = 1. Without it the first rule's run at an age limit of 2
did not finish in five minutes (over 19 million states). With the gap on every head, the runs at age
limits 3 and 4 did not finish either (over 3.2 million states, with about 50,000 and 220,000 still
queued at 300 s), so they hold the gap for the marked and the aged head only. At an age limit of 2
both forms give a least bound of 23. With the revised rule the gap on every head at an age limit of
3 did not finish (over 2.8 million states, about 360,000 still queued at 300 s), so the runs at 3
hold the gap for the marked head and the heads waiting at its output. At an age limit of 2 both
forms give a least bound of 17. Only *N* = 3 was run.

The 1.3 runs leave out a second competing input, and with it the contention of three inputs at an
output, the aged order among more than two waiting inputs, aged ties that the output pointer breaks,
the rules of the outputs without bypass and the refusals of the competitor's head by other inputs.
The model therefore cannot check how the 15 *N* - 5 bound counts several inputs, that is the turns
of up to five other inputs and their takeovers of the first waiting place, of which the derivation
for one competing input has one each. They also leave out more than two VCs, so a head never waits
behind more than one other aged head of its input, a second buffered head of the competing input and
an output pointer moved by a lone grant. The model's bounds hold for this size only, and the revised
rule's figures at an age limit of 4 only for *N* = 3 and *N* = 1. No model follows the router's
traffic classes or the 16-entry depth of ``NUM_VCS`` = 4.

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
   * - aged head without a credit
     - A head that keeps its credit while another VC of the same input is aged and that VC's credit is
       held away, and a competing input streams bypass flits to the first head's output. The test
       records the first head's wait against the bound that the specification states for release 1.3.
   * - second aged head of one input
     - Two aged heads of one input wait at one bypass output, one of them with a credit one cycle in
       three, while a competing input's head there ages. The grant of the other aged head moves the
       aged pointer to the competitor. The test records the first head's wait, which the 1.3 bound
       does not cover.
   * - drop order
     - A flit without a credit, with route 7, for a full VC: ``DROP_FULL`` counts it and no credit
       is returned.
   * - express dateline
     - At X size 8, the flits 0 to 4, 2 to 6, 4 to 0 and 6 to 2 injected together, once with the
       ``inj_vc`` dateline bit clear and once with it set, all delivered (design review R2).
