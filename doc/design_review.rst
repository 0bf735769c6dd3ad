trunkfish_rtr design review
===========================

The plan was reviewed twice by working concrete cases through it. Rows R1 to R14 come
from the first review and S1 to S6 from the second, and the plan was changed for each of
them. Rows L1 to L11 are faults that the protocol models, the testbench, the mutant runs,
the layout runs and later readings of the RTL and constraints found, each of which changed
the plan or the specification or stays listed as a
weakness. The age guard of release 1.3, which closes L5, was reviewed in the same way:
rows T1 to T6 come from the review of its first version, which was then revised, and rows
U1 onwards from the review of the revised rule.

The last column names what exists for the row: a testbench run by its plusargs (``make
bench`` runs all fourteen, the sign-off twelve of them), a target of ``make model``, or a
run record by title and section. It says yes where that run exists in the repository and
passes. All fourteen testbench runs pass on the RTL of 1.5, with 100% of lines and
branches covered, and the mutant runs of sign-off caught 28 of 30 mutants (20 of 20 in
the control logic) on 1.2, 28 of 30 (19 of 20) of the ECO configuration's draw on 1.3,
and 30 of 30 (19 of 20) of the draws of 1.4 and 1.5, which proved 3 more equivalent.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 22 18 21

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - exists
   * - R1
     - With the bypass first at the input stage, a turning flit behind a straight
       stream on its input lost four times and left in cycle 9 (bound 7), and
       alternating VCs took 6 cycles straight through (bound 5).
     - high
     - Buffered heads take the input stage first. Bypass priority applies only at
       the output stage.
     - turning flit followed by a straight stream, and an alternating-VC straight
       stream, both against the latency bounds
     - ``test=latency``, yes. ``make model`` (``input_pipeline_wait``, and
       ``input_pipeline_bypass_first`` fails as it should), yes.
   * - R2
     - Express hops never wrap from the highest coordinate to 0, so they never set the
       dateline, and four flits on the even express ring of X size 8 deadlock.
     - high
     - A hop wraps when the neighbour's coordinate is below its own (+) or above it
       (-), on every link.
     - route and VC against the reference model at X sizes 8 and 9, and the dateline
       case in the pipeline model
     - ``test=routing`` (X sizes 8 and 9), yes. ``make model`` (``dateline``, and
       ``dateline_highest_to_zero`` fails as it should), yes.
   * - R3
     - With express hops first, ``xp`` and ``xm`` inputs could only turn and no pattern
       loaded every port (211.2 Gb/s at most).
     - medium
     - The regular hop comes first in X, and the workload runs in two contention-free
       phases.
     - workload run, lowest port rate over both phases
     - ``test=workload``, yes (281.63 Gb/s at the slowest port).
   * - R4
     - Limits were loaded into the counts only at reset and were reset with the core,
       so a written limit of 8 let 16 flits go.
     - medium
     - Credits are initialized by the receiver and the limit is a live condition on
       requests.
     - limit lowered and raised in mid-traffic against a receiver model of the new
       depth
     - ``test=ring`` (limits lowered and raised in mid-traffic), yes. ``make model``
       (``credit_link``), yes.
   * - R5
     - One VC's rate depends on the link round trip, which the plan never stated.
     - medium
     - The round trip is stated (8 cycles) and NUM_VCS must give a depth that covers
       it.
     - workload with its link model at the stated round trip
     - ``test=workload`` and ``test=credit_loop``, both at the stated round trip, yes.
   * - R6
     - A core reset alone cleared the queues without returning credits and refilled
       the senders' counts, so the next 16 flits overflowed.
     - high
     - The die resets link layers and endpoint with the core, and credits are
       initialized by the receiver.
     - core reset in mid-traffic on every port, then traffic in the first cycle a
       credit allows
     - ``test=core_reset``, yes.
   * - R7
     - A core reset during the ring handshake dropped the acknowledge under a waiting
       node and hung the ring, and a read could return a reset value as good data.
     - high
     - The node aborts on the core's reset flag with status 2, and the read data
       register is not reset.
     - core reset at each handshake step for a read and a write, and a ring access in
       the first cycle after each reset
     - ``test=ring_reset`` (core reset at each step, read and write, then an access), yes.
   * - R8
     - A flit dropped for route 7 never returned its credit, and 16 such drops closed
       the VC.
     - medium
     - A pending count per VC collects grants, bypass wins and credited drops and
       returns one credit per cycle.
     - error injection of each drop kind, with the credits counted afterwards
     - ``test=errors``, yes.
   * - R9
     - The kit's measured IR drops scale to 6.75% and 3.75% at the plan's power
       density, against 3%.
     - high
     - Each bump pad (40 um pitch) feeds the M9 straps under it, and an early static
       run sizes the M8 and M9 mesh.
     - early static IR run at the floorplan, then the sign-off IR check
     - Early static IR run, yes: 2.87% at placement (First placement of the synthesized
       router, section Power grid and static IR drop) and 2.35% on the routed grid
       by the flow's estimate (Clock tree, routing and the first GDS, section Static
       IR). Sign-off IR check: result in the README.
   * - R10
     - The SRAM Liberty charges 1.345 pJ per clock edge, about 5.9 mW a macro with
       free-running clocks, not 1.5 mW.
     - high
     - Read and write clocks are gated by their enables, and the plan states how SRAM
       power is counted.
     - power check's macro figure on the workload, and the IR run
     - Both SRAM clocks are gated in the RTL. Sign-off power and IR checks: result in the
       README.
   * - R11
     - Requests from the west edge and credit counts at the east edge put about 346 um
       of wire (236 ps) in the allocator loop.
     - high
     - Loop state and control bits sit beside the allocator, and credits are
       registered at the east edge first.
     - placed timing of the loop at SS by path group
     - Placed timing by path group, yes: allocator loop +59.8 ps at SS (First placement of
       the synthesized router, section Placed timing by path group).
   * - R12
     - Crossbar wiring spread over the full width put 1,020 to 1,190 wires across each
       band's macro row, more than its horizontal tracks.
     - medium
     - The crossbar's vertical wiring stays east of the SRAM columns.
     - global-route congestion map at the first placement
     - Global route at placement, yes: no overflow (First placement of the synthesized
       router, section Congestion).
   * - R13
     - Four local flits per VC gave a sender that registers credits a 5-cycle loop
       and 225 Gb/s.
     - medium
     - Five flits per VC, and the local band may spread into its neighbours.
     - workload's local phase with a registering sender
     - ``test=workload`` (local phase, with an endpoint that registers credits) and
       ``test=credit_loop``, yes.
   * - R14
     - The kit's simulation model of the macro is single-port, differs from its LEF and
       Liberty pins, and ORs writes into the old word.
     - medium
     - The project writes its own two-port model of the macro.
     - direct test of the model against the Liberty pins, and gate-level simulation
     - ``make test-sram-model``, yes. The gate-level scan shift and four-state runs
       (``make gatesim``) use the model, yes.
   * - S1
     - Resetting one die leaves its neighbour's router with no credit to return, or
       with 16 stale credits that overfill the reset die's buffer.
     - high
     - Each link restarts its credits by a handshake of restart bits, held 16 cycles.
     - core reset of the router alone with the neighbour models left running, and the
       credit-link model with a reset at either end
     - ``test=core_reset`` and ``test=link_restart``, yes. ``make model``
       (``credit_link``, and ``credit_link_short_hold`` fails as it should), yes.
   * - S2
     - After a core reset the router takes traffic before its coordinates are written
       back and ejects flits meant for other dies without a count.
     - high
     - CONTROL.configured, cleared by the reset, holds every input's restart up until
       16 cycles after it is set.
     - core reset in mid-traffic, checking that nothing enters before configured is
       written
     - ``test=core_reset`` (unconfigured phase), yes.
   * - S3
     - A core reset shorter than a ``ring_clk`` period is missed by the node, which
       waits for an acknowledge while the core waits for the request to fall.
     - high
     - A core reset flag is held until the node acknowledges it, and the node never
       raises a request at the edge its flag acknowledge falls.
     - a 5-cycle core reset at each step of a ring access, and a second reset just
       after a flag handshake, each followed by an access
     - ``test=ring_reset`` (5-cycle core reset between two ring edges, and a second
       5-cycle reset 0 to 114 core cycles after a first, each followed by an access),
       yes.
   * - S4
     - Lowering a limit to 0 on an idle VC capped its credits, and raising it again
       could not restore them, so the VC stayed dead.
     - medium
     - Credits held and credits in use are counted apart, and the limit only gates
       requests.
     - limit 0 then 16, and 4 then 16, on an idle VC, which must resume at full rate
     - ``test=ring`` (limit 0, 2 and 8 and back in mid-traffic, every credit counted
       afterwards), yes. ``make model`` (``credit_link``), yes.
   * - S5
     - An injected flit could keep dateline class 1 from ``inj_vc``, and four dies of
       an X ring of 8 then deadlock on the class 1 express buffers.
     - high
     - Every injected flit starts in class 0 before the wrap rule is applied.
     - injected flits with class 1 in ``inj_vc`` at X size 8, first-hop VC against the
       reference model
     - ``test=routing`` (random ``inj_vc`` at X sizes 8 and 9 against the reference
       model), yes. ``make model`` (``dateline``, and ``dateline_inject_class`` fails as
       it should), yes.
   * - S6
     - A buffered flit's credit loop is 8 cycles, not 7, so the stated round trip left
       one VC at 265 Gb/s.
     - medium
     - The plan uses 8 cycles, so the link round trip is at most *D* - 8 = 8.
     - workload with a link delay of 4 each way and a single-VC turning stream
     - ``test=credit_loop``, yes.
   * - L1
     - Clearing CONTROL.configured and setting it again by two ring writes raised the
       input restart for one cycle. A flit sent before it was accepted after it, and the
       VC held one credit more than its entries (credit link model).
     - high
     - The input restart is held for 16 cycles after CONTROL.configured is set, as after
       a core reset.
     - credit link model, and CONTROL.configured cleared and set again in mid-traffic as
       fast as the ring allows
     - ``make model`` (``credit_link``, and ``credit_link_no_hold_after_configured``
       fails as it should), yes. ``test=link_restart``, yes.
   * - L2
     - With CONTROL.configured cleared while flits were buffered, their grants raised a
       pending count already held at the depth, so the input owed more credits than its
       buffer holds (credit link model).
     - high
     - During a restart the pending count of a VC is its depth less the flits that the VC
       holds and has not granted.
     - credit link model, and CONTROL.configured cleared with flits held behind a
       stalled neighbour
     - ``make model`` (``credit_link``, and ``credit_link_pending_at_depth`` fails as it
       should), yes. ``test=link_restart``, yes.
   * - L3
     - A flit that was both bad and for a full VC was counted in DROP_BAD and returned a
       credit that it never held (testbench error run).
     - medium
     - The full VC is judged first. Such a flit counts in DROP_FULL and returns no credit.
     - a bad flit for a full VC, with every credit counted afterwards
     - ``test=errors``, yes.
   * - L4
     - At ``xp``, ``xm`` and ``lc`` the allocator took requests by the pointer alone,
       where the specification gave an aged request priority (testbench latency run).
     - low
     - The specification was changed. No bypass competes at these outputs, and the
       pointer alone already bounds a wait to one grant of each other input.
     - an aged request and a young one at an output that no bypass reaches
     - ``test=latency``, yes.
   * - L5
     - The age guard bounds a head's wait only while it keeps its credit. A head whose
       credit comes and goes loses its age count while another VC of its input takes the
       output, and can wait without bound (input pipeline model).
     - medium
     - Release 1.3: each head counts its own refusals, and the count holds while the
       head has no credit. Aged heads take the input first, and an aged pointer that
       never passes a waiting input orders aged requests at ``yp``, ``ym``, ``ep`` and
       ``em`` (trunkfish_rtr plan, section Allocator). Releases 1.0 to 1.2 keep the
       weakness.
     - a head whose credit is present one cycle in four, with another VC of its input
       streaming to its output and a competitor aged (``intermittent_credit``, in
       ``test=latency``), held to the bound of 15 *N* - 5 = 55
       cycles with *N* = 4 and expected at 12
     - ``make bench``, yes: 12 cycles. On the RTL of 1.0 to 1.2 the head is not granted
       in 400 cycles (Functional ECO of release 1.3). ``make model``
       (``input_pipeline_credit_pattern`` fails on the 1.2 rule, the
       ``input_pipeline_revised_*`` targets pass on the 1.3 rule), yes.
   * - L6
     - A restart acts one cycle after its pin. An output can still grant in the first
       restarting cycle, and an input can return a credit in the first cycle of its own
       restart.
     - low
     - None needed, both are harmless. The sender ignores such a credit and the receiver
       discards such a flit. The specification states the timing.
     - core and link restarts in mid-traffic, with credits leaving in the cycle before
       the restart reaches them
     - ``test=core_reset`` and ``test=link_restart``, yes.
   * - L7
     - The constraint audit of sign-off searches from each of the 3,899 ports on its own
       and takes over an hour per mode, past the time-out of its tools.
     - medium
     - The sign-off configuration gives its tools six times their time-out.
     - clocks check of the sign-off run on the routed layout
     - Not yet: no clocks, sdc, constrained or exceptions result from a whole run. The
       early run on the final layout passed sdc, constrained and exceptions (Whole
       sign-off of the final layout, section Not run).
   * - L8
     - Each supply stack from M5 to M8 filled its 2 um crossing, and its M6 landing broke
       the 0.64 um width rule of M6 775 times.
     - high
     - The stacks are held to five rows of cuts.
     - drc check of the sign-off run on the routed layout
     - Whole sign-off of the final layout, yes (0 markers outside the stock rules).
   * - L9
     - Ring node: a word taken in the last ring cycle in which the node sees the core
       reset flag is aborted in that cycle, and in the next one the node both sends it
       with status 2 and raises its request, since the request's condition lacks the word's
       done flag. The core carries out the access that the master was told had no
       effect, and the node keeps its owned flag with no word held, so the handshake of
       the next word can take that stale access's acknowledge and status. The ring node is
       the same in every release (1.0 to 1.3). Found by
       working through the mutant that holds ``holding`` at 1 in ``holding & done``, which
       the runs of 1.0 took to equal ``done`` in every reachable state.
     - high
     - Release 1.4 raises the request only while the held word is not done (``& ~done``
       in the raise term of the ring node), so ``done`` with ``owned`` implies
       ``holding``. Releases 1.0 to 1.3 keep the fault. The interface document, section
       Ring words around a reset, states the case and how 1.0 to 1.3 differ.
     - ``test=ring_abort`` of the 1.4 testbench: a read and a write at every ring cycle
       from the start of core resets of 5 to 27, 46 and 65 cycles to the first ring cycle
       after *f*, each judged by *h* against the flag window that the bench works out from
       the pins, each status 2 write read back with no effect and the next word checked
       to get its own status and data, and a bounded proof that ``done`` with ``owned``
       implies ``holding`` (``make ring-node-proof``)
     - ``make bench``, yes: ``test=ring_abort`` passes on the RTL (14 words of
       each kind first held in *f* - 1) and failed on the 1.3 RTL (ECO of release 1.4) with 13 status 2 writes in effect, 14 reads after such a write
       given its stale data and 14 writes after an aborted read not carried out, before it
       stops at 41 errors. ``make ring-node-proof`` proves by k-induction that
       ``owned``, and so ``done`` with ``owned``, implies ``holding`` on the 1.4 node, and
       ``make ring-node-proof-selftest`` finds the counterexample on the frozen node at
       step 5 (Formal proofs of trunkfish_rtr). The probe that preceded the run (tests/ring_abort_probe.patch,
       run at commit 6f38da3) stops on the frozen node at a write sent 2 ring
       cycles after the end of a 5-cycle reset that came back with status 2 and took
       effect.
   * - L10
     - Route constants after a COORD or SIZE write: at (29,23) of a 31 x 32 torus with
       flits held at ``em`` and COORD written to (6,14) at edge *w*, the own coordinate
       and the x size's odd bit were new from *w*, the neighbour coordinates from *w* + 1
       and the wrap bits and thresholds from *w* + 2. A flit for (18,4) granted in *w* + 1
       left on VC 1, where both positions give VC 0, and a flit for x = 22 granted in *w*
       left with route ``ep``, where both give ``xm``, so the neighbour dropped it as a
       U-turn. Releases 1.0 to 1.4.
     - high
     - Release 1.5 registers every route constant once from COORD and SIZE, so all of
       them change at the edge after the write. The interface document, section Register
       map, says that each route and VC computed within the 4 cycles is that of the old
       or of the new value.
     - ``test=coord_write``: flits held at all six network outputs, 7 COORD and 4 SIZE
       writes with CONTROL.configured at 0 and at 1, grants in every cycle from *w* - 2
       to *w* + 4, each departing flit's VC and route judged against both positions
     - ``make bench``, yes: passes on the RTL. ``make coord-write-probe``, which CI runs,
       puts the route constants of 1.0 to 1.4 back on a copy, where the run fails with 12
       VCs and 18 routes of neither position.
   * - L11
     - ``scan_en`` timed in no mode: the functional constraints hold it at 0 and the
       shift constraints held it at 1 by case analysis, so sign-off saw no path from the
       port, and its 40% input delay constrained nothing. The arrival of the scan enable
       tree at every scan flip-flop and clock gate test enable, and the clock gating checks
       there, went unchecked in releases 1.0 to 1.4.
     - medium
     - The shift mode leaves ``scan_en`` free with its input delay of 40% of 10 ns, so
       setup and hold from it are timed at SS, TT and FF as it switches between shift
       and capture.
     - slack and corners checks of sign-off in the ``shift`` mode
     - Whole sign-off of the 1.5 layout, yes (signoff_record15: setup from ``scan_en``
       +4.00 ns at SS, hold met at every corner; Release 1.5, section Scan enable).
   * - T1
     - First 1.3 rule, at ``lc``: input ``yp`` holds an aged VC 0 head and streams VC 1,
       ``ym`` streams VC 0, and the endpoint frees VC 0 one cycle in three. When ``yp``
       wins with VC 1 the pointer passes it although its aged head waits, and ``ym``
       takes each credit: the head waited 19,597 cycles against a claimed 160 *N*.
     - high
     - ``xp``, ``xm`` and ``lc`` keep the round robin of release 1.2, and the bound is
       claimed only at ``yp``, ``ym``, ``ep`` and ``em``. The case stays a weakness of
       the plain outputs, as in 1.2 (W2).
     - the case at ``lc`` (``plain_output_wait`` in ``test=latency`` of the patched
       testbench), recorded as a figure with no bound
     - ``make bench``, yes: ``plain_output_wait_cycles`` 400, the cap, on both rules.
   * - T2
     - First 1.3 rule, at input ``xp``: its aged VC 0 is paused by LIMIT, VC 1 streams,
       and a lone flit on VC 3 is never granted (19,697 cycles), because the round
       started at the aged VC whether or not it could request.
     - high
     - The round starts at the VC pointer as in 1.2, and aged heads that can request
       come before young ones.
     - a lone flit on a third VC beside a paused aged VC and a streaming VC, at the pins
       in cycle 5 (``paused_aged_sibling``)
     - ``make bench``, yes.
   * - T3
     - First 1.3 rule: while one VC of an input was aged, the input counted no refusals,
       so a head with a steady credit on another VC, behind a straight stream at its
       output, was never granted (19,947 cycles) while the aged VC was paused.
     - high
     - Each head counts its own refusals.
     - a steady head beside a paused aged VC, against a straight stream, granted after
       four refusals (``paused_aged_sibling``, latency 9)
     - ``make bench``, yes.
   * - T4
     - First 1.3 rule, at ``lc``: with one ejection VC paused, the pointer was held in
       front of the waiting input, and the inputs behind it were served in a fixed order
       (19,919 cycles for one of them).
     - high
     - No pointer hold at ``xp``, ``xm`` and ``lc`` (T1).
     - two inputs streaming to ``lc`` beside a paused ejection VC, served in turn
       (``paused_eject``), and the pointer moving past an aged head without credit
       (``round_robin_kept``)
     - ``make bench``, yes.
   * - T5
     - First 1.3 rule: the table of requests that meet and the Input stage text gave
       different VCs for one state of an input.
     - medium
     - One statement: the VC pointer picks, among aged heads first.
     - aged heads of one input taken in the order of its VC pointer (``aged_heads_first``)
     - ``make bench``, yes.
   * - T6
     - First 1.3 rule: the change lengthens the allocator loop. Before layout the worst
       path into a loop register went from -44.7 to -67.1 ps on ideal clocks, with the
       new aged VC registers near the end, though the sized estimate still closed the
       clock (+3.2 ps against +0.8 ps).
     - low
     - None in the rule. The layout of 1.3 records the loop's paths at SS.
     - loop paths of the ECO layout at SS
     - runs/eco1.rst, yes: the SS setup margin of 31.8 ps is met there (W3).
   * - U1
     - Revised rule, at ``yp`` with *N* = 4 and one head per input: the aged head of ``xp``
       is granted in cycle 43 against the claimed 10 *N* = 40, because an input ahead of
       the first waiting one can start to wait and take its place (exhaustive search of
       one output with six inputs, replayed on the RTL; 11 *N* - 1 and 14 *N* - 5 with two
       and three outgoing VCs).
     - medium
     - The derivation counts those takeovers: 15 *N* - 5 cycles.
     - the intermittent-credit test held to 55 cycles; the search's trace replayed on the
       allocator
     - ``make bench``, yes (12 cycles). The search and its replay ran in the review
       and are not kept in the repository.
   * - U2
     - Revised rule, at ``yp``: an aged head of ``ym`` paused by LIMIT held the aged
       pointer, so the aged class took a fixed order, and an ``xm`` head with a steady
       credit was not granted in 19,492 cycles (1.2: 4). A lone ``xm`` flit for an idle
       ``lc`` waited as long behind its input's aged head.
     - high
     - Only the first waiting input takes precedence by the aged pointer; other aged
       requests go by the output's pointer.
     - a paused aged head beside steady streams, with a victim head and lone flits of
       another input held to 14 cycles and to 5 (``paused_first_waiting``)
     - ``make bench``, yes: up to 6 cycles; on the rule before, up to 157. The
       review's case on the final RTL: granted after 4 cycles.
   * - U3
     - The aged check adds about two levels, not one, ahead of the VC choice: before
       layout 19 of the 20 worst loop paths ran 22 to 25 cells against 16 to 19 in 1.2.
     - low
     - The RTL of 1.3 writes the input stage as a matrix arbiter whose order comes from
       registered state (aged flags, VC pointer), as deep as 1.2's round robin; the plain
       form stays as eco/rtl_plain.patch, which the reviews and the model read.
     - proof that the two forms are equal, with a self test on a wrong order (made on the
       ECO of 1.3 at commit 6f38da3); loop paths of the ECO layout at SS
     - runs/eco1.rst, yes: EQUIVALENT by the equivalence checker, which ends undecided
       on a wrong order (inconclusive, exit 2); SymbiYosys refutes a wrong order on the
       allocator and proves the two forms equal there.
   * - U4
     - The plan pointed to design review rows that did not yet exist, and its scan chain
       figures described only the frozen netlist.
     - low
     - The rows above, and the plan gives the ECO's chains (1,053 to 1,075 flip-flops).
     - by reading
     - Yes.
   * - W1
     - An input with several aged heads takes them in the order of its VC pointer, which
       only a grant moves, so a head whose credit comes and goes can be passed by the
       input's other aged heads, and an aged head that can request but keeps losing at its
       output holds up the young heads of its input. The bound excludes both.
     - low
     - None. An own order for aged heads at the input would add depth to the loop.
     - by the plan's derivation; no testbench case
     - Not yet.
   * - W2
     - At ``xp``, ``xm`` and ``lc`` a head whose credit comes and goes can be passed
       without end by round robin, as in releases 1.0 to 1.2 (T1).
     - medium
     - None in 1.3. An aged class there changes the specified order that the locked
       testbench checks (an aged request has no priority at these outputs).
     - ``plain_output_wait`` in ``test=latency``
     - ``make bench``, yes: 400 cycles, the cap.
   * - W3
     - The ECO layout of 1.3 missed SS setup in the allocator loop: -15.5 ps against the
       margin of +31.8 ps, with the placement of 1.2 held, because the patch reused
       standing logic and its new cells had no room beside it.
     - high
     - The patch copies the whole fan-in cone of every state point whose function moves,
       reading only registers, and standing duplicates hand their loads to it, so the
       loop is laid out anew where its old cones stood (runs/eco1.rst, The patch). An
       SLVT budget stage keeps the threshold share.
     - slack check and setup goal of the ECO configuration
     - runs/eco1.rst, yes: +33.9 ps by sign-off (signoff_record13b).
   * - W4
     - The new register that ends scan chain 0 in place of its output inverter drives
       ``scan_out[0]`` and so is a port register, and it took a clock net that also feeds
       buffers of the tree: 80.6 ps of port register skew at SS against 45.45 ps.
     - medium
     - A last stage on the routed layout (``flow/eco1_port.tcl``) moves any ungated
       register of a port path that lies beyond 5% of the period from the mean arrival
       to the nearest ungated leaf within 30 ps, rerouting only the two clock nets, so
       the repairs and power of the ECO stand as they were. That register went from
       80.6 to 6.9 ps (eco1_port_final). Earlier tries: new registers on nets without
       tree buffers only moved the repairs off their aims (eco1_leaf_only); moving the
       register before the repairs put power 0.05 mW over its aim (eco1_port_try); the
       nearest leaf of any kind lay behind a clock gate and the ECO proof rejected it
       (eco1_port_gated).
     - clocks check of the ECO configuration and the proof of every state point of its
       netlist, clock pins included (made at commit 6f38da3)
     - Proof passes (37,769 of 37,769). The whole run signoff_record13c on
       eco1_port_final passed every clocks item (port register skew 40.8 ps, limit
       45.45) and failed clocks only on its stale pending row, since removed. The run
       without the row passed (signoff_pass13), as did the release run (release_1_3).

The ring node fix of release 1.4 was reviewed in the same way, given the requirements,
the plan and the fix, and rows N1 to N6 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 22 18 21

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - exists
   * - N1
     - A second short core reset whose flag the core sets just before ring edge *f* of
       the first reset is cleared as soon as it ends by the first flag's acknowledge,
       still high in the core's synchronizer, and the core arms again. The node's first
       stage has taken the new flag at edge *f*. A write held from edge *f* raises its
       request at *f* + 1, where the node sees the flag and returns the word with status
       2, while the armed core carries out the write after the reset and the register
       keeps it. The interface document says that the reset undoes such a write.
       Releases 1.0 to 1.3 behave the same.
     - medium
     - Release 1.4 raises no request in ring cycle *f*: the raise term of the ring node
       takes ``~flag_previous``, a register of the synchronized flag, so a request is
       raised only in a ring cycle after one in which the node saw the flag low. A word
       held in *f* or *f* + 1 is aborted before any request when the second flag reaches
       the node in *f* + 1, and is otherwise carried out after both resets. The plan
       (Register ring) gives the reason, and the interface document (Handshake, Ring words
       around a reset) states the two close resets and how 1.0 to 1.3 differ.
     - ``test=ring_abort``: two core resets of 1 or 5 cycles, the second 20 to 44 cycles
       after the first, at three ring clock phases (0.15, 0.45 and 0.75 of a ``clk``
       period after a ``clk`` edge), with a write from 3 ring cycles before the first
       reset to 5 after it (every gap for the words first held in *f* and *f* + 1, every
       fourth otherwise) and a read at every eighth gap, 594 writes and 216 reads. A
       status 2 write must read back at the reset value, and a status 1 write that the
       node took after the first reset must read back in effect. The run must see writes
       held in *f* both aborted by the second flag and done.
     - Yes. On the 1.4 RTL it passes, with 57 writes held in *f* aborted by the second
       flag and 93 done. On a copy of the 1.4 RTL without ``& ~flag_previous`` it fails
       with 9 writes returned with status 2 and in effect (1-cycle resets 40 cycles apart,
       5-cycle resets 36 and 37 apart, at each phase). It fails on the 1.3 RTL too, where
       fault L9 stops it before this part.
   * - N2
     - The interface's table of the first cycle after a reset gives status 2 for a ring
       word after a core reset. After a reset longer than about two ring cycles the flag
       clears at edge *b* + 3, and a write in the first ring cycle that begins after
       ``rst_n`` rises is then held from edge *f*. It comes back with status 1 and is
       carried out unless that ring cycle begins within about three ``clk`` cycles of the
       rise, in 9 of 12 resets of 100 to 111 cycles. The testbench checks the row only
       after a 10-cycle reset, where status 2 holds.
     - medium
     - The row of the core reset in the interface's table of the first cycle after a
       reset now gives the outcome by *h*: status 2 before *f*, as without a reset from
       *f*, so either status can occur in the first ring cycle after a long core reset.
     - a write in the first ring cycle after core resets of 100 to 111 cycles
     - Partly. ``test=ring_abort`` judges every word by *h*, through the first ring cycle
       after *f*, for resets of 5 to 27, 46 and 65 cycles, and passes on the 1.4 RTL. No
       run sweeps resets of 100 to 111 cycles, and the row of the first cycle is not
       checked on its own.
   * - N3
     - The same table says that a ring word in the first cycle after a ring reset is
       handled normally. The node is reset at edges *p* + 2 to *q* + 2, so a word in ring
       cycle *q* or *q* + 1, while ``ring_rst_n`` is already high at the pin, is lost and
       never comes back.
     - low
     - The interface document (Ring reset, and the table of the first cycle after a
       reset) states that words on ``ring_in`` in ring cycles *p* + 1 to *q* + 1 are lost,
       *q* and *q* + 1 included, and that the master may send again from *q* + 2, the
       first cycle after a ring reset.
     - ``test=ring_abort``: ring resets of 1 and 2 ring cycles, each followed by writes of
       COORD, SIZE and DROP_FULL of ``xm`` in ring cycles *q*, *q* + 1 and *q* + 2. The
       third write must return status 1 in ring cycle *q* + 2 or later and nothing else
       may come back within 40 ring cycles after it. The three registers are then read
       back.
     - Yes. The run passes on the 1.4 RTL. On a copy of the 1.4 RTL whose node takes a
       word while its reset is on (``accept`` ahead of the ring reset of ``holding``), it
       fails because the write in *q* of the reset of 2 ring cycles takes effect, and the
       write in *q* + 1 of a reset of 8 ring cycles comes back. The words in *q* and *q* + 1 are lost and have no effect after the reset of
       2 ring cycles. After a reset of one ring cycle, *q* equals *p*, so the node takes
       the word in *q* at edge *p* + 1 and raises its request at edge *p* + 2. By the row
       of a ring reset alone that write is carried out, and the run expects it to stand.
       The interface document says only that this word is lost.
   * - N4
     - For a ring reset alone the table of ring words around a reset says that the word
       is carried out when its request was up, else not. A write in ring cycle *p* is
       taken at edge *p* + 1 and its request rises at edge *p* + 2, the node's first reset
       edge, so the word is lost and the write is carried out although no request was up
       while the node held it.
     - low
     - The row of a ring reset alone in the table of ring words around a reset says that
       the access is carried out when its request went up at edge *p* + 2 or earlier, and
       that the request goes up at edge *f* + 2 at the earliest after a core reset.
     - a write at each ring cycle from *p* - 1 to *p* + 8, with the register read in
       cycle *q* + 2. ``test=ring_abort``: ring resets of 8 ring cycles (*q* = *p* + 7), each with one
       write of COORD in a ring cycle from *p* - 1 to *p* + 8 and COORD read in *q* + 2.
       The idle node takes a word in ring cycle *r* at edge *r* + 1 and raises its
       request at edge *r* + 2, so the text decides every offset. The writes in *p* - 1
       and *p* must stand, the later ones must have no effect, and no reply may come back
       for any of them.
     - Yes. The run passes on the 1.4 RTL. On a copy of the 1.4 RTL that raises no
       request while the node's reset is on, it fails at *p*, where COORD keeps its old
       value. On the copy that takes a word while its reset is on, it fails at *p* + 1 to
       *p* + 7. The older sweeps of ring resets of 2 ring cycles at 8 offsets into a word
       in ``test=ring_reset`` and ``test=ring_abort`` still accept either value.
   * - N5
     - The row of a word held before *s* gives status 1 when the node saw the
       acknowledge before edge *s*, else status 2. A word for an unlisted address whose
       acknowledge came before *s* returns status 3, as for *h* = *s* - 4 and *s* - 5 in
       the scratch run.
     - low
     - The row of a word first held before *s* now gives status 1, or 3 for an unlisted
       address, when the node saw the acknowledge before *s*.
     - ``test=ring_abort``: a read and a write of the unlisted address 0x0004 sent 0 to 11
       ring cycles before a core reset of 6 cycles, at two ring clock phases (0.15 and
       0.65 of a ``clk`` period after a ``clk`` edge), 48 words judged by *h*. Every word
       held before *s* must return status 2 or 3 with read data 0. The acknowledge of a
       request raised at edge *h* + 1 is seen at edge *h* + 3 at the earliest, so *h*
       from *s* - 3 must give status 2, and a word back before *s* must give status 3.
       From *s* - 4 down, the text leaves the status to the core's response time when the
       word comes back from *s* on. The run must see status 3 there at least once.
     - Yes. The run passes on the 1.4 RTL. Of the words held before *s* that came back
       after the core reset began, 8 reads and 8 writes returned status 3 and 6 of each
       returned status 2. A copy of the testbench that expects status 2 from *s* - 5 fails
       on the words held in *s* - 4 and *s* - 5 that returned status 3.
   * - N6
     - Neither document says what the ring does in scan shift or after a load, although
       chain 15 holds the ring node. While ``scan_en`` is 1, ``ring_out_valid`` carries
       chain data. A load that leaves ``holding`` set, followed by a core reset alone,
       which the Resets section allows, sends a status 2 word on ``ring_out`` that no
       master sent. The request and releasing flags are cleared only by the core reset
       flag, so a ring reset alone after a load can leave a loaded request up for the
       core to carry out.
     - low
     - The plan (Resets) and the interface document (Resets) state that a scan load is
       followed by both resets as at power-up, why neither alone is enough, and that the
       master sends no word and ignores ``ring_out`` during shift and until both resets
       have ended.
     - a load that leaves ``holding`` set, then a core reset alone
     - Not yet. The RTL has no chains, so no bench run can load the node, and the bench
       may not force it. ``test=core_reset`` shifts for 50 cycles with the master silent
       and ``ring_out`` not judged, then applies both resets and configures the router by
       the ring, and passes on the 1.4 RTL.

The final ring node fix of release 1.4, which adds the register ``flag_previous``, was
reviewed in the same way, given the requirements, the plan and the fix, and rows P1 to P3
come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 22 18 21

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - exists
   * - P1
     - A second core reset of one cycle that the stale flag acknowledge clears holds the
       flag for one core cycle, not two. The core sets the flag at edge *a* + 2 and clears
       it at edge *b* + 3, so the flag is up for exactly the length of the reset. The plan
       (Register ring) and the interface document (Ring words around a reset) give the
       length of the reset and one core cycle more, and the comment on ``flag_previous``
       gives a core cycle or two, which holds only for resets of one or two cycles.
     - low
     - None in the RTL, since a shorter flag only narrows the window that
       ``flag_previous`` covers. Both documents and the comment on ``flag_previous`` now
       give the length of the second reset.
     - second core resets of 1 to 5 cycles cleared by the stale acknowledge, with the
       flag's length counted in core cycles
     - Scratch run of the ring node and the configuration block at four clock phases,
       not kept in the repository. Every such flag was up for exactly the length of its
       reset.
   * - P2
     - A second core reset that starts while the core still sees the stale acknowledge
       and ends after the acknowledge has fallen is not cleared at edge *b* + 3. The core
       holds the flag for a whole handshake (14 to 16 core cycles), and the node sees it
       from ring cycle *f* + 1 for two ring cycles. This happened with a first reset of
       one cycle and a second of 3 cycles starting 41 ``clk`` cycles after it, at each
       of the four clock phases run. The plan says that the node sees such a flag in
       ring cycle *f* + 1 and in no later one, and the interface document says that the
       stale acknowledge clears it at edge *b* + 3 and that the node sees it in *f* + 1
       alone. The outcome is still as specified. Words first held in *f* and *f* + 1 came
       back with status 2 and no effect, and one held in *f* + 2 did as well, as for *h*
       from *s* to *f* - 2 of the second reset.
     - low
     - None in the RTL, because the node raises no request in *f* and aborts a held word
       in *f* + 1 for any flag that it sees there. Both documents now say that the stale
       acknowledge clears the new flag only when the core still sees it at edge *b* + 2,
       and that otherwise the second reset is an ordinary one that the node sees from
       *f* + 1.
     - two core resets, the first of 1, 5 or 40 cycles and the second of 1 to 5 cycles
       starting 2 to 90 cycles after it, with a write in each of 15 ring cycles around
       them and a read after each
     - Scratch run, not kept: 67,380 cases at four clock phases, 1,080 of them with such
       a flag (second resets of 3 to 5 cycles). No write returned with status 2 took
       effect, every write returned with status 1 stood unless a later reset that the
       node saw undid it, and every read after a case returned the register with status
       1.
   * - P3
     - The 1.4 node adds ``flag_previous``, a ``ring_clk`` flip-flop, which the 1.4
       layout stage puts into chain 15 after the ring register that shares its clock
       leaf. Chain 15 then holds 161 flip-flops, while the plan (Test and clock gating)
       gives the ring chain as 160 and no chain figures for release 1.4.
     - low
     - The plan (Test and clock gating) gives the ring chain of 1.4 as 161 flip-flops.
     - chain list of the 1.4 layout and the scan shift simulation of its netlist (made at
       commit 6f38da3)
     - Yes. The chain list of the 1.4 layout holds 161 ring flip-flops, and the scan shift
       simulation passes through all 16 chains (16,048 flip-flops).

The change that registers every route constant once from COORD and SIZE, so that the own
coordinate, the odd X size bit, the neighbour coordinates, the wrap bits and the thresholds
all change at the edge after a write, was reviewed in the same way, given the requirements,
the plan and the change, and rows V1 and V2 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 22 18 21

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - exists
   * - V1
     - The interface document (Register map) gives the bound of 4 cycles and allows either
       value only for a COORD or SIZE write made while CONTROL.configured is 1, and only for
       routes. Software writes them while it is 0, when the flits that the router holds
       still leave, so the document gives no VC and no next route for those flits. The RTL
       takes the VC from the position in force in the grant cycle and the next route from
       the cycle after, so a flit granted in the cycle of the write edge *w* leaves with the
       old VC and the new route. From (0, 0) to (7, 7) of an 8 by 8 torus, a flit from
       ``xm`` on VC 1 for (1, 5), granted at ``xp`` in cycle *w*, left on VC 0 (the new
       position gives 1) with route ``xp`` (the old position gives ``ym``).
     - low
     - None in the RTL, because each of the two belongs to one position, as the
       requirement asks. The interface document (Register map) gives the rule for every
       write of COORD or SIZE, whatever CONTROL.configured holds, for the VC as well as
       the route, and says that a flit granted in the cycle of the write edge can pair the
       old VC with the new route.
     - flits held on every input for want of credit, CONTROL.configured cleared, then
       COORD or SIZE written, with one credit per VC at every output so that each output
       grants in every cycle from *w* - 2 to *w* + 4, and every VC and next route checked
       against both positions
     - Scratch run of the router, not kept in the repository. 2,691 runs over 23 pairs of
       positions (sizes 1 to 9, 63 and 64, coordinates at 0 and at size - 1, SIZE writes
       that change the parity, a wrap bit and the thresholds) gave 69,561 flits, each with
       the VC and the next route of the old or the new position. The 2,008 flits that
       paired the old VC with the new route were all granted in cycle *w*. On the RTL
       before the change the same runs gave 1,731 flits outside both positions, granted in
       cycles *w* - 1 to *w* + 1. ``test=coord_write`` of ``make bench``, yes, judges the
       VC and the route of every held flit against both positions.
   * - V2
     - A router that moves changes both COORD and SIZE, by two ring accesses (77 core
       cycles apart in the scratch run, with the master next to the node). Between the two
       write edges every route and VC comes from the new COORD with the old SIZE, which is
       neither position, and neither document says so. From *x* = 1 of *SX* = 8 to *x* = 2
       of *SX* = 5 (*SY* = 1), with COORD written first, three held flits from ``xm`` for
       *x* = 0, granted at ``xp`` 26 to 30 cycles after the COORD write, left with route
       ``xm`` where the old position gives ``em`` and the new one ``ep``. The neighbour
       drops each of them as a U-turn and counts it in DROP_BAD. When *x* grows and *y*
       shrinks (*x* from 1 of 2 to 5 of 8, *y* from 5 of 8 to 1 of 2), either order of the
       writes leaves one coordinate outside the torus until the second write, where routes
       are not specified.
     - medium
     - None in the RTL. Each write must take effect within 4 cycles and COORD and SIZE are
       two registers, so the position in between cannot be avoided without a change of the
       register map. The interface document (Register map) states the mixed position
       between the two writes, that a held flit can then be dropped at its neighbour as a
       U-turn, and that software which changes both lets the held flits leave first. The
       comment on the route constants in the RTL speaks of one cycle's COORD and SIZE.
     - COORD and then SIZE written after CONTROL.configured is cleared, with the credits
       given between the two write edges
     - No run in the repository. The scratch run that found the case was not kept (write
       edges in cycles 559 and 636, the three flits above left with route ``xm``), and
       ``test=coord_write`` writes COORD or SIZE, never both in one move.
