Hold correlation between the ECO stage and sign-off
===================================================

The ECO stage repairs hold at FF up to a 9 ps margin on its own timing, so that a die
which times the router flat still finds a few ps inside the block. On the signed-off
layout (flow of commit 8398449) the stage read FF hold +9.1 ps, while sign-off read
+5.8 ps on the same layout. The margin that the block was given was therefore about
3 ps smaller than the flow meant. Commit 9c746e0 removes the difference.

Cause
-----

The signed-off final layout was timed in the ECO stage's own session, changing one
input at a time, and compared end by end with sign-off's FF run. Two differences explain
the gap, and each acts on a different kind of path.

The router's own extractor and the open extractor that sign-off runs read the same
rules file, and both had the same cut resistances (17.2 ohm on V1 to V3 down to 6.3 ohm
on V8). Over all 76,264 signal nets the router's extractor gave 156,733 fF against
145,256 fF (7.9 % more, with 56,245 fF of coupling against 82,011 fF) and 1.6 % less
resistance. With sign-off's SPEF read into the flow's session, every
register-to-register end agreed with sign-off within 0.05 ps, where the flow's own
extraction had read them 2.1 to 3.4 ps better.

The input delays of the functional constraints refer to the register nearest the mean
clock arrival, which is chosen when the constraints are read. The ECO stage read them
before any parasitics and chose ``u_input_lc.in_flit[11]$_DFF_P_/CLK``. Sign-off reads
them after its SPEF and chose ``u_input_lc.in_flit[137]$_DFF_P_/CLK``. On sign-off's
parasitics the first one is clocked at 170.1 ps and the second at 166.4 ps, so every
input path launched 3.7 ps later in the flow and its hold read that much better.

The other candidates were ruled out. A session with the FF libraries alone gave the same
figures as the stage's SS and FF session (worst hold +9.08 ps, 10.23 ps at
``rx_em_flit[208]``), so the slow corner does not leak into the fast one here. The wire
values of ``setRC.tcl`` and ``set_wire_rc`` are replaced on every net by the SPEF. The
SRAM's typical-only view, the derates and the clock uncertainty are the same in both.

FF hold on the signed-off layout is given below in ps, at some of sign-off's 20 worst
ends. The flow's session is shown as it was, with sign-off's SPEF alone, and as changed.
The first two ends are reached from the inputs ``rx_em_flit[208]`` and ``rst_n``, and
the SRAM end is the write data pin 29 of ``u_input_xp.u_vc_buffer.g_slice[0]``.

==========================================  ========  ======  ============  =======
end                                         sign-off  flow    flow on       flow
                                                      before  sign-off's    changed
                                                              SPEF
==========================================  ========  ======  ============  =======
``u_input_em.in_flit[208]$_DFF_P_/D``       5.77      10.23   9.49          6.14
``u_core_reset_sync.stage1_q$_DFF_P_/D``    6.21      11.04   9.94          6.58
``u_input_lc.read_flit[204]$_DFF_P_/SI``    6.55      9.95    6.53          6.53
``u_input_ym.xi_flit[228]$_DFF_P_/SI``      6.61      9.52    6.61          6.61
``u_input_lc.read_flit[174]$_DFF_P_/SI``    6.63      9.41    6.64          6.64
SRAM ``wdata_in[29]``                       7.06      9.38    7.70          7.70
==========================================  ========  ======  ============  =======

Over all 20 ends, the flow after the change reads the 10 register ends within 0.04 ps of
sign-off, the 8 input ends 0.32 to 0.38 ps better and the 2 SRAM write-data ends 0.58
to 0.64 ps better.

Change
------

Routed timing in the flow now writes the design as DEF, runs the open extractor on it
in a process of its own with the cut resistances of the extraction settings, and reads
its SPEF. The ECO stage reads its constraints after that first extraction, so the
reference register is chosen on extracted clock wires. The SPEF of the stage's last
round was the same as the one that sign-off extracted from the result, apart from the
date line. Each extraction takes about 85 s on one thread, and the stage took 5 min 41 s.

Result
------

The ECO stage was rebuilt from the signed-off routed layout with the 9 ps margin
unchanged, and its log reads::

    eco: setup 41.62738037109375 ps, hold 0.15073013305664062 ps, 0 limit violations
    eco: round 1, 1454 cells added, 3095 nets rerouted
    eco: after round 1 setup 41.62774658203125 ps, hold 8.714950561523438 ps, 0 limit violations
    eco: round 2, 11 cells added, 36 nets rerouted
    eco: after round 2 setup 41.62760925292969 ps, hold 9.080642700195312 ps, 0 limit violations

That is 1,465 cells against 1,211 before, and 72,942 cells in the layout against 72,688.
Sign-off's slack and parasitics checks were run on the result (``signoff run
signoff/trunkfish_rtr.toml --only slack,parasitics``), and both passed::

    PASS  parasitics   3 of 3 items passed, 1488 s
    PASS  slack        36 of 36 items passed, 1489 s
    figures: period_ns=0.909 setup_slack_ns=0.043293 hold_slack_ns=0.008697

Its worst FF hold ends are now write-data pins of the SRAMs, and the worst register end
follows at +9.07 ps::

    slack  min  hold  0  0.008697  u_input_xp.u_vc_buffer.g_slice[2].u_sram.u_macro/wdata_in[59]  u_input_xp.in_flit[187]$_DFF_P_/QN
    slack  min  hold  0  0.008744  u_input_xp.u_vc_buffer.g_slice[0].u_sram.u_macro/wdata_in[53]  u_input_xp.in_flit[53]$_DFF_P_/QN

Worst slack in ps, before on the signed-off layout and after on the rebuilt one. The
ECO stage times SS and FF only, so the flow's TT figures come from the same session with
the TT libraries added.

==========  ===========  ===============  ==========  ==============
check       flow before  sign-off before  flow after  sign-off after
==========  ===========  ===============  ==========  ==============
FF hold     +9.1         +5.8             +9.1        +8.7
TT hold     +17.6        +16.5            +15.9       +15.9
SS hold     +27.9        +26.2            +23.2       +23.2
SS setup    +33.0        +43.3            +41.6       +43.3
==========  ===========  ===============  ==========  ==============

Open points
-----------

Only the slack and parasitics checks of sign-off ran on the rebuilt layout. Routing
DRC, LVS, IR drop, equivalence, the audit and the scan runs were not repeated, and the
floorplan, placement, clock tree and route stages were not rebuilt with the change.

Three differences remain and were not traced to the end. The SRAM write-data ends read
0.6 ps better in the flow, because the output of the write clock gate
(``ICGx8DC_ASAP7_75t_L``) arrives 0.67 ps earlier there. Sign-off's copy of the
sequential library lacks the ``when`` condition of the clock gates' CLK to GCLK arcs,
which is the likely reason. The input ends read 0.37 ps better, because the reference
register chosen in the flow is clocked 0.37 ps later at FF than sign-off's. The flow
chooses it for SS and FF together, which is the likely reason. SS setup reads 1.7 ps
worse in the flow, at ``u_output_lc.credit_ok[3]$_SDFF_PP0_/D`` (4.6 ps worse on that
end), where the rising output of ``_075182_`` (``AO32x1_ASAP7_75t_R``) takes 3.7 ps
more than at sign-off. The next three SS setup ends agree within 0.3 ps.

The route stage's reports still read the constraints before extraction, so they keep
the input difference above. The hand-off SPEF is written by the same extraction as the
ECO stage's (``extract_for_timing``), and equals sign-off's in total capacitance
(145.26 pF over 76,264 nets on the layout of this record).

Final layout
------------

The layout of commit 4585a25 adds the scan order behind the clock tree
(runs/hold_buffers.rst). Its ECO stage and the sign-off run signoff_record read:

=================  ==========  ===========
check              ECO stage   sign-off
=================  ==========  ===========
FF hold            +9.0 ps     +8.6 ps
SS setup           +26.9 ps    +31.8 ps
=================  ==========  ===========

FF hold binds at sign-off at an SRAM write-data pin
(``u_input_xp.in_flit[53]`` to ``wdata_in[53]``), where the flow reads about 0.5 ps
better for the reason given above. SS setup reads 4.9 ps worse in the flow. Both worst
ends lie in the allocator loop, the flow's at ``u_input_xm.pending[14]`` (from
``u_output_lc.credit_ok[2]``) and sign-off's at ``u_input_yp.count[9]``; the difference
was not traced.
