trunkfish_rtr design review
===========================

The plan was reviewed twice by working concrete cases through it. Rows R1 to R14 come
from the first review and S1 to S6 from the second. The plan was changed for every
row, and each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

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
     - planned
   * - R2
     - Express hops never wrap from the highest coordinate to 0, so they never set the
       dateline, and four flits on the even express ring of X size 8 deadlock.
     - high
     - A hop wraps when the neighbour's coordinate is below its own (+) or above it
       (-), on every link.
     - route and VC against the reference model at X sizes 8 and 9, and the dateline
       case in the pipeline model
     - planned
   * - R3
     - With express hops first, ``xp`` and ``xm`` inputs could only turn and no pattern
       loaded every port (211.2 Gb/s at most).
     - medium
     - The regular hop comes first in X, and the workload runs in two contention-free
       phases.
     - workload run, lowest port rate over both phases
     - planned
   * - R4
     - Limits were loaded into the counts only at reset and were reset with the core,
       so a written limit of 8 let 16 flits go.
     - medium
     - Credits are initialized by the receiver and the limit is a live condition on
       requests.
     - limit lowered and raised in mid-traffic against a receiver model of the new
       depth
     - planned
   * - R5
     - One VC's rate depends on the link round trip, which the plan never stated.
     - medium
     - The round trip is stated (8 cycles) and NUM_VCS must give a depth that covers
       it.
     - workload with its link model at the stated round trip
     - planned
   * - R6
     - A core reset alone cleared the queues without returning credits and refilled
       the senders' counts, so the next 16 flits overflowed.
     - high
     - The die resets link layers and endpoint with the core, and credits are
       initialized by the receiver.
     - core reset in mid-traffic on every port, then traffic in the first cycle a
       credit allows
     - planned
   * - R7
     - A core reset during the ring handshake dropped the acknowledge under a waiting
       node and hung the ring, and a read could return a reset value as good data.
     - high
     - The node aborts on the core's reset flag with status 2, and the read data
       register is not reset.
     - core reset at each handshake step for a read and a write, and a ring access in
       the first cycle after each reset
     - planned
   * - R8
     - A flit dropped for route 7 never returned its credit, and 16 such drops closed
       the VC.
     - medium
     - A pending count per VC collects grants, bypass wins and credited drops and
       returns one credit per cycle.
     - error injection of each drop kind, with the credits counted afterwards
     - planned
   * - R9
     - The kit's measured IR drops scale to 6.75% and 3.75% at the plan's power
       density, against 3%.
     - high
     - Each bump pad (40 um pitch) feeds the M9 straps under it, and an early static
       run sizes the M8 and M9 mesh.
     - early static IR run at the floorplan, then the sign-off IR check
     - planned
   * - R10
     - The SRAM Liberty charges 1.345 pJ per clock edge, about 5.9 mW a macro with
       free-running clocks, not 1.5 mW.
     - high
     - Read and write clocks are gated by their enables, and the plan states how SRAM
       power is counted.
     - power check's macro figure on the workload, and the IR run
     - planned
   * - R11
     - Requests from the west edge and credit counts at the east edge put about 346 um
       of wire (236 ps) in the allocator loop.
     - high
     - Loop state and control bits sit beside the allocator, and credits are
       registered at the east edge first.
     - placed timing of the loop at SS by path group
     - planned
   * - R12
     - Crossbar wiring spread over the full width put 1,020 to 1,190 wires across each
       band's macro row, more than its horizontal tracks.
     - medium
     - The crossbar's vertical wiring stays east of the SRAM columns.
     - global-route congestion map at the first placement
     - planned
   * - R13
     - Four local flits per VC gave a sender that registers credits a 5-cycle loop
       and 225 Gb/s.
     - medium
     - Five flits per VC, and the local band may spread into its neighbours.
     - workload's local phase with a registering sender
     - planned
   * - R14
     - The kit's simulation model of the macro is single-port, differs from its LEF and
       Liberty pins, and ORs writes into the old word.
     - medium
     - The project writes its own two-port model of the macro.
     - direct test of the model against the Liberty pins, and gate-level simulation
     - planned
   * - S1
     - Resetting one die leaves its neighbour's router with no credit to return, or
       with 16 stale credits that overfill the reset die's buffer.
     - high
     - Each link restarts its credits by a handshake of restart bits, held 16 cycles.
     - core reset of the router alone with the neighbour models left running, and the
       credit-link model with a reset at either end
     - planned
   * - S2
     - After a core reset the router takes traffic before its coordinates are written
       back and ejects flits meant for other dies without a count.
     - high
     - CONTROL.configured, cleared by the reset, holds every input's restart up until
       16 cycles after it is set.
     - core reset in mid-traffic, checking that nothing enters before configured is
       written
     - planned
   * - S3
     - A core reset shorter than a ``ring_clk`` period is missed by the node, which
       waits for an acknowledge while the core waits for the request to fall.
     - high
     - A core reset flag is held until the node acknowledges it, and the node never
       raises a request at the edge its flag acknowledge falls.
     - a 5-cycle core reset at each step of a ring access, and a second reset just
       after a flag handshake, each followed by an access
     - planned
   * - S4
     - Lowering a limit to 0 on an idle VC capped its credits, and raising it again
       could not restore them, so the VC stayed dead.
     - medium
     - Credits held and credits in use are counted apart, and the limit only gates
       requests.
     - limit 0 then 16, and 4 then 16, on an idle VC, which must resume at full rate
     - planned
   * - S5
     - An injected flit could keep dateline class 1 from ``inj_vc``, and four dies of
       an X ring of 8 then deadlock on the class 1 express buffers.
     - high
     - Every injected flit starts in class 0 before the wrap rule is applied.
     - injected flits with class 1 in ``inj_vc`` at X size 8, first-hop VC against the
       reference model
     - planned
   * - S6
     - A buffered flit's credit loop is 8 cycles, not 7, so the stated round trip left
       one VC at 265 Gb/s.
     - medium
     - The plan uses 8 cycles, so the link round trip is at most *D* - 8 = 8.
     - workload with a link delay of 4 each way and a single-VC turning stream
     - planned
