Whole sign-off of the final layout
==================================

After the supply stacks were held to five rows of cuts (commit e341316), ``make gds``
rebuilt every stage from the floorplan in ``build/layout`` (about seven minutes at 8
threads), and the sign-off command judged it with the configuration of commit d7ae224,
again leaving out the four checks that read the constraint audit::

    signoff run signoff/trunkfish_rtr.toml --only lock,design,bench,coverage,mutants,gatesim,\
      size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,\
      drc,lvs,corners,parasitics,slack,electrical,rebuilt,levels,goals,faults -j 8 --record

It took 36 minutes, and every check that ran passed::

    PASS  drc          3 of 3 items passed, 1990 s
    PASS  slack        36 of 36 items passed, 1307 s
    PASS  ir           2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL trunkfish_rtr (not signed off): 24 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record; not run: clocks, sdc, constrained,
        exceptions

Before and after
----------------

=====================  =====================  =====================
figure                 first run (layout_v2)  final run (layout)
=====================  =====================  =====================
DRC outside stock      775 (M6.W.2)           0
setup slack, SS        +37.4 ps               +43.3 ps
hold slack, FF         +2.6 ps                +1.4 ps
hold slack, TT / SS    +12.5 / +23.8 ps       +6.4 / +14.1 ps
placed cells           73,201                 71,522
utilization            52.8%                  52.6%
IR drop                0.41% (VDD)            2.08% (VSS), 1.96% (VDD)
power                  92.9 mW, whole run     153.6 mW, 324 to 1678 ns
=====================  =====================  =====================

The power of the first run was taken over the whole workload run, idle time included;
the final run counts the loaded window that the workload prints. Of the 153.6 mW,
107.8 mW is in the 24 SRAMs (their Liberty power plus 1.5 mW each), so power and IR drop
are estimates that rest on the typical-only SRAM view, as are the paths through the
SRAMs. The IR drop rose with both the power and the fewer cuts, and stays under 3%.

Other figures: coverage 100% of lines and branches; mutants 28 of 30 and 20 of 20 (the
survivors are an SRAM clock gate's test enable, which changes no pin in functional mode,
and the ring node's ``holding & done``, which was taken to equal ``done`` in every
reachable state, wrongly: see row L9 of the design review);
wire length 803 mm on M2 to M7; DRC ran on 71 of the 351 windows of the die.

Not run
-------

The four checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` stand in
signoff/pending, as in the first run. The early run on this DEF passed ``sdc`` (21 of
21), ``constrained`` (19 of 19) and ``exceptions`` (3 of 3). No whole run without
``--only`` has been made, so the design is not signed off.
