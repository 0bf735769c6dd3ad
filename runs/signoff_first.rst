First whole sign-off run
========================

The sign-off command was run on the router as frozen at commit cd81129, routed in the
folder ``build/layout_v2`` by ``make gds`` with the flow of commit f19f68e and the
configuration of commit b29bfc8, with every check except ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` (see below)::

    signoff run signoff/trunkfish_rtr.toml -D layout=build/layout_v2 -D synth=build/synth_v2 \
      --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,... -j 8

It took 33 minutes. Its verdict was SIGNOFF FAIL, with one failing check::

    FAIL  drc          3 of 4 items passed, 1710 s
        fail rule/M6.W.2: 775 of 'Max. vertical width of M6 : 640nm' at (90.64, 147.16) in
        trunkfish_rtr, (93.88, 147.16) in trunkfish_rtr, (97.12, 147.16) in trunkfish_rtr and
        772 more; stock blocks have none
    SIGNOFF FAIL trunkfish_rtr (not signed off): 23 passed; failed: drc; not applicable:
        frozen, antenna, rebuilt, levels, faults; not run: clocks, sdc, constrained,
        exceptions, record

Cause and fix
-------------

The markers stand 3.24 um apart on the rows of the M8 straps, which is the pitch of the
M5 straps: one at every M5 and M8 crossing. The power grid joined M5 to M8 with a stacked
via whose cut array filled the whole crossing, 0.216 um by 2.0 um, and its M6 landing
took the same 2.0 um height, above the 0.64 um that M6 allows across its direction. The
stack is now held to five rows of cuts (``stack_max_rows``), which gives an M6 landing of
0.51 um. The IR drop of this run, 0.41% on VDD, left far more margin than the cuts that
were removed could use.

Figures of this run
-------------------

=========================  ===========================================================
check                      result
=========================  ===========================================================
bench, goals               12 runs pass; 281.63 Gb/s, 4 and 5 cycles
coverage                   100% of lines and of branches
mutants                    93.3% (28 of 30), control 100% (20 of 20)
gatesim                    24 of 24 on the synthesized and routed netlists
equiv, rtl                 pass (scan_en held at 0, scan_out not compared)
crossings, structure       pass, with the ring's three [[crossing]] entries
slack                      36 of 36; setup +37.4 ps at SS, hold +2.6 ps at FF
electrical, corners        13 of 13, 17 of 17
power                      92.9 mW over the workload, 68.7 mW of it in the SRAMs
ir                         0.41% VDD, 0.29% VSS, fed at the micro-bumps
placement, routing         73,201 cells, 52.8% utilization, 0 router violations
lvs, macros, grid          pass
drc                        775 markers of M6.W.2 (fixed above)
=========================  ===========================================================

What was not run
----------------

``clocks``, ``sdc``, ``constrained`` and ``exceptions`` all read the constraint audit,
which searches from each of the 3,899 ports in turn. On this netlist one search took
1.3 to 1.9 s (measured in a session of its own), so the audit needs two to four hours
per mode, and a run of these four checks started at 19:36 had not ended when this
record was written. The early run of the same configuration on the same routed DEF,
which groups the bits of a bus, passed ``sdc`` (21 of 21), ``constrained`` (19 of 19) and
``exceptions`` (3 of 3). The clock figures in the layout record stand in for ``clocks``.
