Power of trunkfish_rtr
======================

The router draws its power in three places: the 24 SRAMs, the clock network and the
registers. The SRAMs are fixed by their model (the power check takes the table's figure
and 1.5 mW a macro on top, as the specification sets), so every change of
layout shows in the other two. This record breaks the workload power of releases 1.0
and 1.1 down by class, traces the hold cells and the read data setup that release 1.1
left open, and follows the tries for release 1.2.

All power figures are sign-off's, on the workload run (``test=workload``, mode
``func``, corner TT, activity counted from 324.1 to 1678.5 ns), taken from the power
check's instance table (``power/instances.tsv``) and split by
``scripts/power_classes.py``, which fails unless its classes add up to the check's
total within 0.05 mW. The clock network is every buffer, inverter and clock gate that
the tree reaches from ``clk`` and ``ring_clk``, which equals sign-off's
``clock_power_mw`` to the microwatt on both releases.

Where the power goes
--------------------

Release 1.1 is the power check of run signoff_record11, release 1.0 that of the rebuilt
1.0 layout (run rebuild_1_0, the same 153.76 mW as its release run). Hold cells are
classed by ``scripts/hold_buffers.py``, and the logic that carries no unit in its name
(synthesis and repair names) is given by the unit whose registers it feeds.

.. list-table:: Workload power by class, 1.0 and 1.1 (mW, cells in brackets)
   :header-rows: 1
   :widths: 44 28 28

   * - class
     - 1.0
     - 1.1
   * - SRAMs (table 71.791 and 24 x 1.5 mW)
     - 107.791 (24)
     - 107.791 (24)
   * - clock buffers, free-running
     - 3.078 (193)
     - 8.724 (397)
   * - clock buffers behind a clock gate
     - 5.037 (829)
     - 0 (0)
   * - clock gates and copies
     - 0.575 (96)
     - 5.048 (1,216)
   * - registers clocked every cycle
     - 4.829 (3,633)
     - 4.856 (3,633)
   * - registers behind a clock gate
     - 15.696 (12,323)
     - 15.822 (12,323)
   * - hold cells, inputs (link, inject, credit, reset)
     - 1.645 (4,954)
     - 1.681 (5,393)
   * - hold cells, scan, SRAM pins and between registers
     - 0.593 (2,243)
     - 0.092 (643)
   * - port buffers, inputs / outputs
     - 0.721 / 1.563 (1,950 / 1,947)
     - 0.711 / 1.614 (1,950 / 1,947)
   * - other logic
     - 12.228 (39,840)
     - 12.336 (40,078)
   * - total
     - 153.757
     - 158.675
   * - clock network (buffers and gates)
     - 8.690
     - 13.772

Of the other logic of 1.1, 5.30 mW feeds registers of several units (mostly the
crossbar's wires from each input to the six outputs), 1.71 mW the local input
(``u_input_lc``), 0.29 to 0.55 mW each link input unit, 0.10 to 0.36 mW each output
unit and 0.90 mW no register.

The difference between the releases lies in the clock network. In 1.0 the 96 gates sat
high in the tree with 829 buffers behind them, which toggled only when their gate was
enabled. In 1.1 the 1,216 gates and copies stand at the leaves, so the tree above them,
now reaching 1,216 gate clock pins instead of 96, runs every cycle (8.72 against
3.08 mW), and each gate's latch and clock pin toggle every cycle as well (5.05 against
0.58 mW). Most of the copies are of the DC gate cells, whose clock pin loads 5.75 fF
against 2.13 fF for ICGx5, so the pins alone were some 6 pF of load that switches
every cycle. The gated registers themselves are enabled often on this workload (the
gated clock of a gate toggles on 9 to 79% of the cycles, averaged by cell type), so
their own power changed little.

Power that only the RTL can recover
-----------------------------------

Registers that hold their value through an enable, but sit on the free-running clock,
pay for their clock pin every cycle (about 1.33 uW a flop at TT). The largest groups in
1.1, from the same instance table, are listed for a later functional change. The
layout can't gate them, because the enable is the flop's own data mux.

.. list-table:: Free-running registers with an enable (release 1.1)
   :header-rows: 1
   :widths: 50 15 15

   * - registers
     - flops
     - mW
   * - ``u_input_*.route_store`` (six link units, 192 each)
     - 1,152
     - 1.53
   * - ``u_input_lc.route_store``
     - 60
     - 0.08
   * - ``u_config.limit``, ``drop_bad_count``, ``credit_over_count``, ``drop_full_count``
     - 504
     - 0.68
   * - ``x_thresholds``, ``y_thresholds``
     - 112
     - 0.15
   * - allocator pointers and grants, crossbar selects
     - 161
     - 0.22

Gating these behind their write enables would save most of the 2.7 mW, less the gates.
The RTL is frozen for this release, so none of it is taken up here.

The extra input hold cells of 1.1
---------------------------------

Release 1.1 holds 414 more hold cells than 1.0 on the paths from the flit ports to the
input flit registers (5,286 against 4,872; with the few on the VC, route and restart
paths, the 439 of the release notes). Each register needs 2.0 ps more hold-cell delay
(38.9 against 40.9 ps at FF). The paths were timed at FF on the final layouts of both
releases with the sign-off extraction, reading the parasitics before the constraints as
sign-off does, and the change of each term of the hold equation was converted into cells.

.. list-table:: Input flit register hold at FF, mean over the 1,792 registers
   :header-rows: 1
   :widths: 46 18 18 18

   * - term
     - 1.0
     - 1.1
     - cells of the change
   * - capture clock (late) minus the input delay's reference pin (early)
     - 26.3 ps
     - 26.4 ps
     - +6
   * - of it, clocks without derates
     - 
     - +3.8 ps
     - +480
   * - of it, derates on the shorter tree
     - 
     - -3.8 ps
     - -474
   * - library hold time of the registers
     - 5.2 ps
     - 6.7 ps
     - +196
   * - hold cell sizes (BUFx2 share 48 and 57%)
     - 14.3 ps a cell
     - 13.9 ps a cell
     - +165
   * - slack left over, port buffer and wire
     - 
     - 
     - +47

The gate copies at the leaves clock the input registers 3.8 ps later against the
reference than 1.0's gates with their trees, but the shorter tree puts as much less
derate on both clock paths, so the two cancel. The cells come from the registers' hold
time, which rose by 1.6 ps with the slower clock edge of the small gate copies (20.3
against 15.8 ps at the clock pin), and from the hold repair's choice of smaller cells
in the ``ym`` and ``yp`` units, which were also padded 3 to 6 ps beyond need at the
clock tree stage. Why that stage padded those two units more was not found, because
the final timing no longer shows the estimated wires that it repaired on.

The read data capture at SS
---------------------------

The figure to compare is the router's ``sram_read`` path group, +39.2 ps at SS in 1.1
against +55.7 ps in 1.0; the +37.5 ps of the release notes was the ``clk`` group. All
ten worst paths of both releases run from a slice 0 SRAM's ``rdata_out`` to the
``xi_route`` registers. Over 1.1's five worst, the read clock is 73.3 ps earlier and the
registers 71.6 ps earlier than in 1.0, and the smaller credit for the common clock path
(10.1 against 15.7 ps) leaves the clocks 3.9 ps worse. The data path lost 27.3 ps, of
which a smaller setup time gives back 9.0 ps. 1.0's data paths held a few SLVT cells that
1.1's power recovery above 25 ps of slack gave back. Over the 127 endpoints common to
both lists, 1.1 is 12.3 ps better on average, and only the worst ones got worse.

The clock gates
---------------

The plan (trunkfish_rtr plan, section Clock tree) was to keep the depth of 1.1 with far
fewer gates. Each try was judged at the clock tree stage: the tree builder's counts,
the clock report on placed wires at SS (latest register sink and largest clock pin slew) and an
estimate of the clock network power at TT on placed wires, with each gate's clock
activity taken from the workload of 1.1. That estimate reads 14.2 mW for 1.1 and 9.0 mW
for 1.0, against sign-off's 13.8 and 8.7 mW, so it reads some 3% high. Tries of one
cause ran two or three settings side by side.

.. list-table:: Tries at the clock tree stage (gates include the 48 SRAM gates)
   :header-rows: 1
   :widths: 38 14 12 12 12 12

   * - try, and the cause it answers
     - gates / tree buffers
     - latest SS sink
     - largest slew SS
     - clock estimate
     - outcome
   * - 1.1 (try_1_1_cts): gate copies at the leaves
     - 1,216 / 383
     - 239.5 ps
     - 57 ps
     - 14.2 mW
     - reference
   * - copies of 64, 48 or 32 flops and no further copying (try_copies): 1.1's cost is its
       gate count
     - 247, 336, 439 / 1,023, 761, 764
     - 324, 293, 292 ps (the builder's)
     -
     -
     - the builder put up to three levels behind each copy; stopped
   * - trees on the clock nets only, or gates marked as leaves (try_leaf_gates): keep the
       builder off the gated nets
     - 336 / 356, 158
     - 279 ps (the builder's), 250.3 ps
     - 198, 192.5 ps
     - 8.8, 6.9 mW
     - no buffers behind the gates, but 48 flops were too many for the gate cells, and
       the builder resized the copies
   * - ICGx5 kept through the tree, ICGx8DC after it where slow (try_sized_gates): fix
       the gate cells
     - 480, 677, 656 / 247, 326, 218
     - 306.0, 285.1, 284.9 ps
     - 110, 73, 75 ps
     - 9.2, 10.2, 9.5 mW
     - the registers of one gate lie too far apart, so a span limit made many copies, and
       cells changed after the tree unbalanced it (spread 80 to 107 ps)
   * - a gate above four leaf buffers of up to 32 or 24 flops (try_gate_leaves): spread
       registers need a buffer behind the gate
     - 246, 310 / 257, 162
     - 261.4, 263.7 ps
     - 59, 59 ps
     - 8.1, 8.7 mW
     - taken, with 32 flops
   * - the nets behind the leaf buffers left to them (try_no_padding): the builder added a
       level under 1,360 registers
     - 246 / 140
     - 288.4 ps
     - 67 ps
     - 7.9 mW
     - the leaf buffers alone were slower
   * - BUFx12 leaf buffers, ICGx8DC gates with BUFx16f leaves, clusters within 30 um
       (try_faster_leaves): a faster gated branch
     - 246 to 374 / 195 to 276
     - 260.6 to 299.7 ps
     - 48 to 58 ps
     - 8.9 to 12.2 mW
     - at most 1 ps earlier, for 0.8 to 4 mW more; not taken

The tree of 1.2 is six cells deep where the builder adds nothing under a leaf buffer,
as 1.1 was, but the gate and its leaf buffer take about 80 ps at SS where 1.1's copy
took about 40, and the three levels above them take as long as 1.1's four. Stronger
leaf buffers or gates gained a picosecond at most and cost power, and more, smaller
clusters made the tree deeper. The aim of 245 ps at the latest SS sink is therefore
missed (section Release 1.2 against 1.1 and 1.0).

The input hold cells
--------------------

Each input register is about 20 ps short of hold at FF, because the derates on its whole
clock path count against a port path that shares nothing with it. The cure taken is to
clock the input flit registers one buffer level early: after the tree is built, the 15
gates of ``u_in_gate`` take their clock from a new buffer beside their branch buffer, fed
from the net above it. One level is all that the port register limit allows: at SS the
earliest input register then stands 42 ps before the mean of all registers, against the
limit of 45.45 ps. The port budgets still count from the mean, since the constraints are
unchanged.

The input registers feed the SRAM write data and the bypass and route registers, whose
hold then loses what the inputs gain, and the SRAM write pins want 50 ps of hold. The
write clocks therefore had to move ahead of the input registers by more than one level.

.. list-table:: Hold cells of full layouts (inputs: link, inject, credit, reset)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - layout, and the cause it answers
     - inputs
     - SRAM pins
     - scan
     - all
   * - 1.1 (layout_1_1)
     - 5,393
     - 384
     - 257
     - 6,036
   * - the new tree, inputs on time, write gates one level early (try_inputs_on_time)
     - 3,998
     - 1,271
     - 403
     - 5,678
   * - inputs one level early, write gates one level early as in 1.1 (try_inputs_early)
     - 2,772
     - 2,202
     - 424
     - 5,414
   * - write gates beside the input clock buffers: the write clock must lead the inputs
       (try_write_beside_inputs)
     - 2,816
     - 1,723
     - 431
     - 4,976
   * - write gates fed from the root net by a buffer at each unit's gates: the write
       gate cell alone takes 36 ps at FF (try_write_from_root)
     - 3,138
     - 0
     - 428
     - 3,576
   * - the same buffers beside the root buffer: the long stubs had delayed the whole tree
       by 21 ps (layout_1_2)
     - 2,906
     - 246
     - 420
     - 3,581
   * - hold cells of BUFx4 only, the most delay a cell (try_hold_cells_x4)
     - 2,882
     - 246
     - 417
     - 3,556

With the write clocks fed from the root net the SRAM pins need almost no hold cells, and
the inputs hold half of 1.1's. The aim of 3,000 is missed by 581 cells. What is left is
at the inputs (1.5 cells a link register, 1.9 a local inject register), which one buffer
level at FF (13.5 ps at the input register mean) cannot cover and the port register
limit allows no more of, and at the scan inputs (420), where the reordered chains cross
more clock leaves than in 1.1. BUFx4 cells alone, which give the most delay a cell,
saved 25 cells for 62 um2 and were not taken.

Release 1.2 against 1.1 and 1.0
-------------------------------

Release 1.2 is the layout of run layout_1_2 (flow of commit c774f6c), signed off by the
runs signoff_record12 (every check but the constraint audit) and signoff_audit12 (the
constraint audit), both with ``--record``. Release 1.1 is that of signoff_record11 and
signoff_audit11, release 1.0 that of release_1_0 and, for the power split, its rebuild
(rebuild_1_0). The insertion delays are the clock reports of each final layout with the
sign-off extraction (clock_report_10, clock_report_11 and clock_report_12: late analysis,
derates removed, register clock pins), and the hold cells are counted by
``scripts/hold_buffers.py`` on each final netlist.

.. list-table:: Release 1.0, 1.1 and 1.2
   :header-rows: 1
   :widths: 40 16 16 16 12

   * - figure
     - 1.0
     - 1.1
     - 1.2
     - run of 1.2
   * - power on the workload, total / clock network
     - 153.8 / 8.69 mW
     - 158.7 / 13.77 mW
     - 151.9 / 7.84 mW
     - signoff_record12
   * - clock buffers free-running / behind a gate / clock gates
     - 3.08 / 5.04 / 0.58 mW
     - 8.72 / 0 / 5.05 mW
     - 3.12 / 3.57 / 1.15 mW
     - signoff_record12
   * - registers free-running / behind a gate
     - 4.83 / 15.70 mW
     - 4.86 / 15.82 mW
     - 4.88 / 15.69 mW
     - signoff_record12
   * - hold cells / port buffers / other logic / SRAMs
     - 2.24 / 2.28 / 12.23 / 107.79 mW
     - 1.77 / 2.33 / 12.34 / 107.79 mW
     - 0.96 / 2.32 / 12.40 / 107.79 mW
     - signoff_record12
   * - clock gates (registers and SRAMs) / flops per register gate
     - 48 and 48 / 257
     - 1,168 and 48 / 10.6
     - 198 and 48 / 62
     - clock_report_12
   * - tree buffers behind the gates / leaves among them / flops per leaf
     - 829 / 620 / 19.9
     - 0 / 0 / -
     - 807 / 765 / 16.1
     - layout_1_2
   * - ``clk`` at SS: earliest / latest / port register mean / input registers against
       the mean
     - 285.4 / 310.9 / 298.0 / -2.0 ps
     - 212.7 / 238.7 / 229.7 / +1.5 ps
     - 197.1 / 270.3 / 230.5 / -25.7 ps
     - clock_report_12
   * - at TT
     - 216.8 / 236.1 / 226.8 / -1.3 ps
     - 166.1 / 185.5 / 176.4 / +2.0 ps
     - 148.2 / 203.8 / 176.2 / -17.5 ps
     - clock_report_12
   * - at FF
     - 175.7 / 196.0 / 186.8 / -1.0 ps
     - 137.2 / 157.8 / 148.0 / +2.1 ps
     - 121.0 / 167.5 / 146.7 / -13.5 ps
     - clock_report_12
   * - port register skew, sign-off (limit 45.45 ps)
     - 13.7 ps
     - 10.0 ps
     - 39.5 ps (32.0 at TT, 28.6 at FF)
     - signoff_audit12
   * - largest clock pin slew at TT, sign-off (limit 60 ps)
     - 38.0 ps
     - 38.8 ps
     - 42.5 ps
     - signoff_audit12
   * - hold cells: inputs / scan / SRAM pins / between registers / all
     - 4,954 / 514 / 1,729 / 0 / 7,197
     - 5,393 / 257 / 384 / 2 / 6,036
     - 2,906 / 420 / 246 / 9 / 3,581
     - layout_1_2
   * - placed cells / cell area
     - 69,544 / 10,773 um2
     - 69,116 / 11,274 um2
     - 65,116 / 10,447 um2
     - layout_1_2
   * - SS setup
     - +31.8 ps
     - +38.0 ps
     - +37.0 ps
     - signoff_record12
   * - hold at SS / TT / FF
     - +28.5 / +17.9 / +8.6 ps
     - +30.0 / +18.4 / +8.4 ps
     - +31.3 / +18.8 / +8.7 ps
     - signoff_record12
   * - static IR drop, VDD / VSS
     - 1.96 / 2.08%
     - 1.97 / 2.08%
     - 1.95 / 2.04%
     - signoff_record12
   * - SLVT share / removed cells
     - 1.32% / 0
     - 0.99% / 0
     - 0.76% / 0
     - ``make audit``, layout_1_2

The leaves behind the gates are the tree builder's buffers in 1.0, and in 1.2 the
flow's 723 leaf buffers, 42 of which drive the 84 buffers that the tree builder added
under the widest clusters instead of flops. The input registers are those that an input
port reaches, 1,792 of them input flit registers clocked early and the rest on time.

Gained: 6.8 mW of workload power against 1.1 (1.9 mW below 1.0), of it 5.9 mW in the
clock network, which now draws less than in 1.0 (7.84 against 8.69 mW); 2,455 hold cells
(inputs 5,393 to 2,906, SRAM pins 384 to 246); 4,000 placed cells and 827 um2 of cell
area; hold at every corner and the IR drop on both rails; 0.23 points of SLVT share; the
scan shift setup (+4.91 ns against +4.76 ns).

Lost: 31.6 ps at the latest SS sink against 1.1 (the aim of 245 ps is missed by
25.3 ps, section The clock gates), 1.0 ps of SS setup (+37.0 against +38.0 ps, within the
+31.8 ps that 1.2 had to keep), 3.7 ps of largest clock pin slew at TT (42.5 against
38.8 ps, within the 60 ps limit) and 163 more hold cells at the scan inputs. The port
register skew rose from 10.0 to 39.5 ps at SS on purpose, since the input registers are
clocked early, and stays within the limit of 45.45 ps at every corner. The aims missed are
150 mW of workload power (151.9 mW, 1.9 mW short, with the clock network already below
1.0's) and 3,000 hold cells (3,581). The outline and the die area are those of 1.0 and
1.1 (33,449 um2).
