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

**Status: not signed off.** SIGNOFF_STATUS_PLACEHOLDER

## Targets and results

FIGURES_PLACEHOLDER

## Closed and open

STATUS_PLACEHOLDER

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
