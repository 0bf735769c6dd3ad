Formal proofs of the ring node and the allocator
================================================

Three properties are proved with SymbiYosys on single modules, by k-induction with
Yices, and each proof has a self test that must end in a counterexample. The versions
are in Tools, section Versions. Every target passes only on the status it expects, so a
time-out (20 minutes), an undecided induction or an error fails it.

.. list-table:: Targets and results (commit 5edec72)
   :header-rows: 1

   * - Target
     - Design
     - Result
     - Time
   * - ``make ring-node-proof``
     - ring node of 1.4
     - PASS, induction closed at its first step
     - under 1 s
   * - ``make ring-node-proof-selftest``
     - ring node of 1.0 to 1.3
     - FAIL, ``owned_holding`` at step 4, ``done_owned_holding`` at step 5
     - under 1 s
   * - ``make alloc-mutant-proof``
     - 1.3 allocator against mutant 91
     - PASS, induction closed at its first step
     - 69 s
   * - ``make alloc-mutant-proof-selftest``
     - 1.3 allocator against young heads served against the VC pointer
     - FAIL, outputs differ at step 2
     - 59 s
   * - ``make alloc-rule-proof``
     - plain rule against the 1.3 allocator
     - PASS, induction closed at its first step
     - 70 s
   * - ``make eco1-rule-equiv-selftest``
     - plain rule against young heads served against the VC pointer
     - FAIL, outputs differ at step 2
     - 61 s

About 55 s of each allocator run is spent reading and elaborating the two copies of the
allocator. All six targets together take under five minutes, but CI does not run them.

Ring node of 1.4
----------------

Fault L9 (trunkfish_rtr design review, row L9) leaves the ring node with ``owned`` set and no word
held. The fix of 1.4 raises the request only while the held word is not done. A bind
file adds two assertions to the node, which hold in every state after the first ring
clock edge that samples the ring reset: ``done & owned`` implies ``holding``, and the
stronger ``owned`` implies ``holding``. Ring words, acknowledge, status, core reset flag
and ring reset are free in every cycle, and the registers that the ring reset does not
set (the request, the releasing flag and both synchronizers) power up at any value.

On the 1.4 node the stronger assertion is inductive by itself. ``owned`` is set only by
``raise``, which needs ``holding``, and ``holding`` is cleared only by ``send``, which
needs ``done`` and clears ``owned`` at the same edge. Since ``raise`` now needs
``~done``, the two never fire together. The depth of 12 only bounds the base case.

On the frozen node the base case finds the fault five cycles after the reset:

.. list-table:: Counterexample on the frozen node
   :header-rows: 1

   * - Step
     - State and inputs in that cycle
   * - 0
     - ring reset
   * - 1
     - nothing held, a word addressed to the node arrives
   * - 2
     - ``holding``, the synchronized core reset flag aborts the word
   * - 3
     - ``holding`` and ``done``, no word passing: ``send`` and ``raise`` fire together
   * - 4
     - ``owned`` and the request up with nothing held (``owned_holding`` fails), the
       synchronized acknowledge completes the access
   * - 5
     - ``done`` and ``owned`` with nothing held (``done_owned_holding`` fails)

The acknowledge is free, so in step 4 it arrives before the request it completes. The
abort and the raised request of steps 2 and 3 do not depend on it, and they are what the
testbench probe of fault L9 shows on the whole router (trunkfish_rtr design review, row
L9).

Allocator mutant 91
-------------------

Mutant 91 of the 1.3 draw holds the reset input at 1 in the clear of the refusal count
and the aged flag of head EM VC 0, so reset leaves both. The equivalence checker was run
first, as the project drives it, on the synthesis of the whole router with the mutant
against the 1.3 RTL (``make equiv``, by hand). It found the next state of three register
bits different, the two count bits and the aged flag of that head, and ended
INCONCLUSIVE with exit 2 after 591 s, since no run reached a difference at the outputs
and no relation between the registers was found.

The proof uses a miter of the 1.3 allocator and a copy with exactly that mutation.
Both copies share every input, and every register of both powers up at any value. The
miter assumes one thing, that no head requests in a cycle that follows a reset edge,
because the input ports clear their head routes with the same reset. It asserts that
every output of the two copies is equal in every cycle after the first reset edge.

The outputs alone cannot close by induction at any depth, because an aged flag can
differ for as long as its head has no credit. The miter therefore also asserts that
every register of the two copies is equal after a reset, except the mutant's counts and
aged flags in the cycle after a reset edge. With this invariant the induction closes at
its first step. Two scratch runs show that both parts are needed:

.. list-table:: Scratch runs of the mutant 91 miter (depth 4)
   :header-rows: 1

   * - Change
     - Result
   * - without the register invariant
     - UNKNOWN, the induction fails on the outputs (67 s)
   * - without the assumption on head requests
     - FAIL at step 1: heads request right after the reset edge and the mutant's aged
       flag still holds its power-up value (63 s)

Self test of the rule proof
---------------------------

The equivalence checker ended undecided on both wrong forms of the 1.3 rule that were
given to it (Functional ECO of release 1.3, section The rule in two forms), so the self
test of the rule proof now refutes the second of them on the allocator miter, with the
plain form as the reference. Two young heads of input ``xm`` (VCs 2 and 3) request in
the second cycle after the reset edge, and the two copies choose different VCs.

.. list-table:: Self test of the rule proof
   :header-rows: 1

   * - 
     - Release run of 1.3
     - Now
   * - method
     - equivalence checker on the synthesized router
     - SymbiYosys on the allocator miter
   * - wrong form
     - a young VC put ahead of an aged one
     - young VCs served against the VC pointer
   * - result
     - INCONCLUSIVE, exit 2, taken as a rejection
     - FAIL with a trace, outputs differ at step 2
   * - time
     - about 9.5 minutes
     - 61 s

The young-order form also ended INCONCLUSIVE on the checker, after 568 s.
``make alloc-rule-proof`` proves the timed rule equal to the plain one on the same
miter, so the counterexample comes from the wrong order and not from the miter.

What failed or was not run
--------------------------

- The equivalence checker refuted neither wrong form of the rule and could not decide
  mutant 91. Its runs on the young-order form and on mutant 91 were made once and are
  not targets (rule_selftest_young and equiv_mutant91 in the run table).
- The proofs cover single modules. The allocator's assumption on head requests after a
  reset edge is read from the input ports' RTL, not proved at the top.
- The allocator's own concurrent assertions are not read, because the Yosys reader
  cannot take them.
- CI does not run the six targets.
