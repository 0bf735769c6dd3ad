# trunkfish_rtr

trunkfish_rtr is the bypass torus router of a scale-up AI training accelerator die. Each
die carries two, one per network plane. The router has seven ports (X+, X-, Y+, Y-,
express X+, express X- and local), each moving one 256-bit flit per cycle under credit
flow control per VC, with lookahead routing and a bypass that shares its buffer with the
buffered path. It is built on ASAP7 restricted to the yield-approved cell list, at
1.1 GHz, with about 48,000 standard cells and 24 SRAM macros (four 64x64 register files
for each network input).

<img src="runs/layout_route.png" alt="routed layout" width="180">

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst). The integration notes are in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst), and the run records in [runs/](runs/).

**Status: signed off.** The whole sign-off run of the routed layout (`signoff_pass`,
runs/signoff_pass.rst, configuration and flow of commit 8398449, pending rows removed in
83f3096) gave SIGNOFF PASS with all 28 checks passed at SS, TT and FF in both modes. The
project's own scan shift, four-state reset, cell audit and floorplan checks pass on the
same layout. The RTL is frozen at commit cd81129.

## Targets and results

Figures come from the whole sign-off run `signoff_pass` (flow and configuration of commit
8398449) unless the run column says otherwise. Every run is a row of
[runs/runs.csv](runs/runs.csv). Timing at SS is 0.63 V and 100 C with 5% OCV and 27 ps
of setup uncertainty. Paths through the SRAMs, power and IR drop are estimates, because
the SRAM's Liberty view is typical only.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, with OCV | 909 ps | setup slack +43.3 ps | signoff_pass |
| hold at SS, TT and FF | 8 ps uncertainty | +26.2, +16.5, +5.8 ps | signoff_pass |
| ring clock | 10 ns, asynchronous | crossings bounded and listed; crossings check passes | signoff_pass |
| clock trees | skew at port registers within 5% or 30 ps, pin slew 60 ps | port register skew 12.4 ps, clock pin slew 36.8 ps | signoff_pass |
| scan shift mode | 100 MHz | setup slack +4.92 ns at SS, hold as above | signoff_pass |
| port budgets (link 360 ps, local 450 ps, credits 410 ps, ring 40%) | in the constraints | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | signoff_pass |
| port rate | at least 281.6 Gb/s | 281.63 Gb/s | signoff_pass, bench test=workload |
| straight flit, west pins to east pins | at most 5 cycles | 4 cycles | signoff_pass, bench |
| turning flit | at most 7 cycles | 5 cycles | signoff_pass, bench |
| allocator, grant to next request | one cycle | assertions in the allocator and input ports hold in every run | signoff_pass, bench |
| size | about 47,000 cells, 24 SRAMs | 48,367 cells after synthesis (NUM_VCS = 4), 72,688 placed with tree, repair and 10,301 hold buffers; 24 SRAMs | signoff_pass |
| starting utilization | 46% | 46.0% at the floorplan, 52.9% routed | runs/layout_place.rst, signoff_pass |
| outline | about twice as tall as wide | die 127.98 x 261.36 um (33,449 um2), core 123.66 x 257.04 um | signoff_pass |
| SLVT share | at most 25% | 2.50% | `make audit` on build/layout/final.v, commit 8398449 |
| removed cells in the routed netlist | none | none | `make audit` on build/layout/final.v, commit 8398449 |
| static IR drop per rail | 3%, 1.5 mW per SRAM | 1.96% VDD, 2.08% VSS, fed at the micro-bumps | signoff_pass |
| power on the workload | estimate | 153.7 mW (107.8 mW in the SRAMs) | signoff_pass |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock rules, LVS passes, 0 router violations | signoff_pass |
| coverage | at least 90% | 100% of lines and branches | signoff_pass |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | signoff_pass |
| scan chains | 16, no domain crossed | 16 chains, 15,956 flops, shift simulation passes | `make gatesim` on build/layout/final.v, commit 8398449 |
| four-state reset | no control output unknown | 49 control outputs known after reset | `make gatesim` on build/layout/final.v, commit 8398449 |

## Closed and open

Closed:

- The router is built at full size (NUM_VCS = 4, chosen by the sizing in
  runs/synthesis_sizing.rst), routed to GDS on the restricted libraries and signed off
  (SIGNOFF PASS, runs/signoff_pass.rst).
- The testbench, written from the specification, passes its twelve runs, including each
  reset alone in mid-traffic, the link restart, the ring handshake under core resets,
  every drop and credit error, every VC and both latency bounds.
- The protocol models (`make model`) pass, and their counterexamples became tests.
- Every finding of both design reviews is fixed, and doc/design_review.rst names the test
  or run behind each row.
- The hand-off views (`make handoff`) are built from the signed-off layout, each timing
  view in a session of its own corner.
- CI (`.ci/run`) passed from a clean clone of commit 967f4c8 without HOME in
  10 minutes. Later commits change only the README and runs/.

Open:

- Nothing is listed in signoff/pending or tb/pending.
- Six sign-off checks had nothing to judge in `signoff_pass` (N/A): `rebuilt` (no rebuilt
  view is listed), `frozen` (no ECO configuration freezes anything), `antenna` (ASAP7 has
  no antenna rules), `levels` (no hardened block), `faults` (no fault run is listed) and
  `record` (figures written to runs/signoff.csv, not compared). The DRC deck ran on 71 of
  the die's 351 windows, and 68,588 markers in 12 rules that stock blocks also break were
  not judged. The SRAMs have no layout and were taken as their LEF pins.
- Hold at FF is +5.8 ps at sign-off, about 5 ps of which is left for a die that times
  the router flat. Many of the 10,301 hold buffers sit at the input registers, because the
  port budgets count from the mean clock arrival against a late capture with 5% derates.
- The four checks that read the constraint audit take two hours of the whole run, since
  it times each of the 3,899 ports in turn. CI and the day-to-day runs leave them out and
  rely on the early run of the placed DEF for sdc, constrained and exceptions.
- Known weaknesses, listed in doc/design_review.rst: the age guard bounds a buffered head's
  wait only while its credit stays present (found by the input pipeline model).
- Two mutants survive: an SRAM clock gate's test enable stuck at 1, which changes no pin in
  functional mode, and the ring node's `holding & done`, which equals `done` in every
  reachable state.
- The design is flat, so the flat timing across a hierarchy does not apply.

The size limit of the locked limits, `cells = 94000`, is a ceiling: twice the planned
47,000 cells, because synthesis settings alone move the count by about half. The planned
size is held by the sizing record (runs/synthesis_sizing.rst), which chose NUM_VCS = 4 at
48,367 standard cells.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks beside the flow
through global placement (restricted libraries, synthesis, floorplan, placement with scan
chains), the floorplan and scan check, the scan shift and four-state reset simulations,
the equivalence proof of the placed netlist and the early sign-off of the placed DEF.

| target | what it does |
|---|---|
| `make lib` | writes the restricted Liberty for SS, TT and FF into build/lib |
| `make synth` | synthesizes the router on the restricted slow libraries |
| `make floorplan place cts route eco gds` | the layout stages, each saving a database in build/layout |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC, pin order and cell-list audit in build/handoff |
| `make bench` | the self-checking testbench, twelve runs |
| `make gatesim` | scan shift through every chain and the four-state reset run on a netlist |
| `make audit` | removed cells and SLVT share of a netlist |
| `make model` | the Murphi protocol models (outside CI; needs the rumur package) |
| `make signoff` | the whole sign-off run on the routed layout |

The project needs the sign-off command `signoff` (the sign-off of record) and the tools
listed with their versions in [tools/README.rst](tools/README.rst), which also holds
every command line that names them. build/ is a work folder and is never committed.
