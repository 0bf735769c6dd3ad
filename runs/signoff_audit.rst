Constraint audit checks
=======================

The checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` read the sign-off
command's constraint audit, which times each of the 3,899 ports on its own, once with
the path exceptions held back and once with them, in each mode. On the routed netlist one
such search took 1.3 to 1.9 s in a session of its own, because each search from a port
propagates arrivals through the whole timing graph again.

They were run alone on the layout of the first whole sign-off run (``build/layout_v2``,
RTL cd81129, flow f19f68e, configuration b29bfc8, with six times the tools' time-out)::

    signoff run signoff/trunkfish_rtr.toml -D layout=build/layout_v2 -D synth=build/synth_v2 \
      --only clocks,sdc,constrained,exceptions -j 4

The run started at 19:36 and took 2 hours 1 minute, and all four checks passed::

    PASS  exceptions   3 of 3 items passed, 7237 s
    PASS  clocks       16 of 16 items passed, 7238 s
    PASS  constrained  19 of 19 items passed, 7239 s
    PASS  sdc          21 of 21 items passed, 7244 s
    figures: timed_endpoints=71654 exceptions=10 excepted_endpoints=2344 max_delays_ns=10.909

===========================  ===========================================
figure                       value
===========================  ===========================================
clock latency, clk, SS       322 ps (TT 247 ps, FF 206 ps)
clock latency, ring_clk, SS  130 ps
clock skew                   33 ps
port register skew           10.7 ps (limit 5% of the period or 30 ps)
clock pin slew               44.6 ps (limit 60 ps)
===========================  ===========================================

The final layout differs from this one in the supply stacks from M5 to M8, and with them
in its placement, tree and routing, so these four checks stay open for it in
signoff/pending. The same four checks were started on the final layout at 21:42; the
early run on its DEF passed ``sdc``, ``constrained`` and ``exceptions``.
