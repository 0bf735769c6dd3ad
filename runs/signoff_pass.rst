Whole sign-off after the hold margin ECO
========================================

The final layout of commit e341316 met hold at FF by only 1.4 ps at sign-off
(runs/signoff_final.rst), while the flow's own timing of the same layout read 4.1 ps.
The router stands twice in the die, and a die that times its blocks flat can read hold
inside a block a few ps worse than the block alone, so 1.4 ps left nothing for it. An
ad hoc timing run of the final layout on sign-off's fast-corner parasitics counted 295
hold ends under 6 ps and 940 under 8 ps, almost all at the scan inputs of the local
buffer's read registers (``u_input_lc.read_flit``).

The ECO stage's hold margin was raised from 4 to 9 ps (commit 8398449). ``make gds``
rebuilt every stage from the floorplan with identical results up to the route, and the
ECO stage then padded the short ends in two rounds::

    eco: setup 33.004310607910156 ps, hold -0.35070037841796875 ps, 0 limit violations
    eco: round 1, 1206 cells added, 2460 nets rerouted
    eco: after round 1 setup 33.00127410888672 ps, hold 8.826942443847656 ps, 0 limit violations
    eco: round 2, 5 cells added, 10 nets rerouted
    eco: after round 2 setup 33.00127410888672 ps, hold 9.0830078125 ps, 0 limit violations

The router reported no violations. The cell audit of the routed netlist (0 removed
cells, SLVT 2.50%), the floorplan check (6 of 6), the scan shift run (16 chains of
15,956 flops) and the four-state reset run (49 control outputs known) passed on it, and
the hand-off views were rebuilt.

The run
-------

The sign-off command judged the layout in a whole run, every check included, with the
configuration of commit 8398449 and signoff/pending emptied (its four rows are removed
in the commit of this record)::

    signoff run signoff/trunkfish_rtr.toml -j 8 --record

It took 2 hours and 4 minutes, almost all of it in the four checks that read the
constraint audit (7,407 to 7,414 s). The report ends::

    PASS  slack        36 of 36 items passed, 769 s
    PASS  ir           2 of 2 items passed, 2267 s
    PASS  drc          3 of 3 items passed, 2287 s
    PASS  mutants      2 of 2 items passed, 2340 s
    PASS  exceptions   3 of 3 items passed, 7407 s
    PASS  clocks       16 of 16 items passed, 7408 s
    PASS  constrained  19 of 19 items passed, 7409 s
    PASS  sdc          21 of 21 items passed, 7414 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS trunkfish_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the timing items read::

    hold/func/FF   0.005773 ns (at least 0), rx_em_flit[208] to u_input_em.in_flit[208]$_DFF_P_/D
    hold/func/TT   0.01654 ns (at least 0), u_input_xm.bypass_flit[252]$_DFF_P_/QN to
                   u_input_lc.g_buffer_vc[1].g_buffer_entry[4].stored[130]$_DFF_P_/SI
    setup/func/SS  0.043343 ns (at least 0), wrap[1]$_DFF_P_/QN to u_input_em.pending[14]$_SDFF_PP1_/D
    port_skew/func/SS/clk  0.012437 ns (at most 0.04545); 0 of 3802 port registers over
    slew/func/TT   36.834 ps (at most 60); 0 of 15956 pins over

The run's notes say what it left unjudged: the DRC deck ran on 71 of the die's 351
windows, 68,588 markers lie in 12 rules that stock blocks also break and were not
judged, and the 24 SRAMs have no layout and were taken as their LEF pins.

A first whole run on the layout of e341316 was started at the beginning of this work and
stopped after five checks, when the hold margin was raised; it decided nothing.

Before and after
----------------

=====================  ======================  ======================
figure                 final layout (e341316)  hold ECO (8398449)
=====================  ======================  ======================
hold slack, FF         +1.4 ps                 +5.8 ps
hold slack, TT / SS    +6.4 / +14.1 ps         +16.5 / +26.2 ps
setup slack, SS        +43.3 ps                +43.3 ps
placed cells           71,522                  72,688
hold buffers           9,135                   10,301
utilization, routed    52.6%                   52.9%
SLVT share             2.54%                   2.50%
IR drop VDD / VSS      1.96 / 2.08%            1.96 / 2.08%
power, workload        153.6 mW                153.7 mW
port register skew     10.7 ps (layout_v2)     12.4 ps
clock pin slew         44.6 ps (layout_v2)     36.8 ps
checks                 24 passed, 4 not run    28 passed
=====================  ======================  ======================

Hold at FF now binds at a link input register, not at a scan path, and the worst path
between the block's own registers has 6.5 ps (``u_input_lc`` buffer entry to read
register). The flow's own timing still reads it about 3 ps better than sign-off does
(9.1 against 5.8 ps). Paths through the SRAMs and the power figure rest on the SRAM's
typical-only view and are estimates.
