=======================================================
Run 20: clock trees planned from the floorplan (trials)
=======================================================

Run 20 is the work that took both levels from the tree builder's clock
trees of release 1.2 to the planned trees of the specification's section
10: a diagnosis of run 19's trees on its databases, the plan and its
review, and trials on copies of run 19's build. None of the trials is a
sign-off. Run 21, the clean run of the same flow, has its own record.

Diagnosis of the release 1.2 trees
==================================

The figures below come from ``scripts/analysis/clock_report.tcl`` on run 19's
build, with no flow run. Each level's ``final.odb`` was read with its
``final.spef`` at the slow corner in the functional mode, with propagated
clocks and sign-off's derates (late 1.113, early 0.95). The flat figures
come from the same script with ``DESIGN=flat``, which loads both levels'
sign-off netlists and parasitics through ``scripts/signoff/flat_load.tcl``.
Power comes from sign-off's ``power/instances.tsv`` of each level (typical
Liberty, workload activity). All delays are late arrivals in ns.

Insertion by segment
--------------------

The partition's paths are given in the following table, from its own
session. That session drives ``clk_core`` through the partition SDC's
``sg13g2_buf_2`` driving-cell model (``set_driving_cell`` on all inputs).

=========================================== ======= ========= ======= =============== ===============
group (sinks)                               port    root      trunk   gates           below gate
                                                                      (trunk between)
=========================================== ======= ========= ======= =============== ===============
ungated (106)                               0.519   0.315 (a) --      --              22 cells, 16
                                                                                      delay, 2.543 to
                                                                                      2.592
``u_channel_gate`` > ``u_output_stage``     0.519   0.325     1 cell, 0.330, 0.231    2 cells, 0.368
``cell_417`` (33)                                             0.140   (9 cells, 3     to 0.374
                                                                      delay, 1.553)
``u_pipeline_gate`` > ``u_hilbert_filter``  0.519   0.325     3 cells 0.239, 0.226    5 to 6 cells,
``cell_6249`` (560)                                           (2      (5 cells, 1     0.732 to 0.870
                                                              delay), delay, 0.673)
                                                              0.360
``u_resampler_gate`` > ``u_resampler``      0.519   0.325     6 cells 0.343, 0.228    3 cells, 0.420
``cell_2324`` (24)                                            (5      (3 cells, 1     to 0.423
                                                              delay), delay, 0.470)
                                                              0.697
=========================================== ======= ========= ======= =============== ===============

(a) ``delaybuf_49_clk_core``, the head of a run of 17 delay cells of 2.108
ns. Each partition register sits behind one RTL gate and, for all but the
ungated 106 and the RTL gates' own 136, a synthesized gate nested inside its
domain. The partition's latest register is in the output stage's
``cell_417`` group at 3.473 ns and its earliest at 2.993 ns
(``u_segment_buffer.cell_2089``).

The top's paths are given in the following table. The port figure is the
top SDC's ``sg13g2_buf_2`` model plus the wire to the first cell.

============================================ ======= ===================== =============== ===============
group (sinks)                                port    trunk                 gate            below gate
============================================ ======= ===================== =============== ===============
partition clock pins (4)                     0.293   ``clkbuf_0_clk_core`` --              arrival 1.321
                                                     0.257, 5 to 6 cells                   to 1.459
                                                     (0 to 1 delay),
                                                     0.771 to 0.909
ungated registers (585)                      0.293   22 cells, 17 delay    --              arrival 3.839
                                                     cells in series                       to 4.288
                                                     (2.016)
``u_ref_frontend.u_hilbert_filter``          0.293   1 + 22 cells (18      0.226           4 to 5 cells,
``cell_6296`` (544)                                  delay), 2.767                         0.623 to 0.768
``u_phase_estimator.cell_5760`` (86)         0.293   1 + 21 cells (16      0.413           4 cells, 0.577
                                                     delay), 2.714                         to 0.595
============================================ ======= ===================== =============== ===============

Every top register and gate hangs behind the run of 17 delay cells from
``delaybuf_202_clk_core`` (2.016 ns, ``longest delay-cell run`` in the
report). The partition clock pins are on a separate branch from
``clkbuf_0_clk_core`` and arrive at 1.321 to 1.459 ns.

Clock cells
-----------

The cells on the clock nets, as the script counts them per level, are given
in the following table. Dummy loads are the tree builder's ``clkload``
cells, which have no output net. No inverter drives a clock net.

=================================== ===================== ========================
kind                                partition (clk_core)  top (clk_core, clk_laser)
=================================== ===================== ========================
tree buffers                        1,018 buf_16          901 buf_16, 56 buf_8; 15
delay: ``delaybuf_`` (tree builder) 66 buf_16             53 buf_16; 3
delay: ``clkbuf_gatepad_``          8 buf_8               57 buf_8
delay: ``clkbuf_pinpad_``           --                    1 buf_8
delay: ``clkskew_`` (gate skew)     2 buf_4               --
clock gates                         76 slgcp_1 (3 RTL)    56 slgcp_1 (none RTL); 2
dummy loads                         202 (183 inv_1)       222 (158 inv_1); 3
=================================== ===================== ========================

Hold cells
----------

Hold-repair cells are counted by name in the final databases (``hold<N>``
from ``repair_timing`` at the clock stage and the ECO, ``holdload_`` and
``holdpin_`` from the ECO's own steps), as given in the following table.

========= ============================ ========= ==========
level     largest master               cells     area (um2)
========= ============================ ========= ==========
partition 582 ``sg13g2_dlygate4sd3_1``  606       9,912.1
top       574 ``sg13g2_dlygate4sd3_1``  585       9,492.9
========= ============================ ========= ==========

The partition figure holds one ``holdload_`` cell. The names do not tell
the clock stage's cells from the ECO's.

Arrival spread
--------------

The flat spread of late arrivals by level is given in the following table
(register and SRAM clock pins, ``DESIGN=flat``). It equals the own clock
tree check of run 19 (skew 0.581 ns, insertion 4.325 ns).

=========== ===== ===== ===== ===== ======
level       pins  min   mean  max   spread
=========== ===== ===== ===== ===== ======
top         3407  3.839 4.066 4.288 0.449
u_channel0  3246  3.744 3.906 4.225 0.480
u_channel1  3246  3.845 4.007 4.325 0.480
u_channel2  3246  3.786 3.948 4.266 0.480
u_channel3  3246  3.793 3.955 4.273 0.480
all         16391 3.744 3.977 4.325 0.581
=========== ===== ===== ===== ===== ======

Within the partition the groups' own spreads are small (0.000 to 0.049 ns,
but 0.119 ns behind ``u_channel_gate`` alone and 0.138 ns behind
``cell_6249``), so the 0.480 ns comes from the offsets between groups.
The top's ungated 585 registers spread over 0.449 ns on their own.

Clock power
-----------

The clock tree's share of each level's power is given in the following
table, in mW. The top's table lists the four partition instances at 0.000,
so its total excludes them, and 41.761 + 4 x 42.155 gives sign-off's 210.38
mW.

============================== ========= =========
item                           partition top
============================== ========= =========
level total                    42.155    41.761
clock tree cells               18.579    18.160
(buffers, delay, gates, dummy)  (44.07%)  (43.48%)
flip-flops, all                14.455    15.127
flip-flops, internal           13.487    14.091
============================== ========= =========

Over the whole design the tree is 92.476 of 210.38 mW (44.0%). The table
gives each flip-flop's internal power as one figure, so the clock pin's own
share is inside ``flip-flops, internal`` and is not counted in the tree.

Causes by segment
-----------------

*The partition pin's driving-cell model.* The partition SDC's
``set_driving_cell -lib_cell sg13g2_buf_2`` covers ``clk_core`` too. Its
sign-off report at the slow corner reads ``0.6175 0.5191 0.5191 ^ clk_core
(in)`` (slew, delay, time), and the script gives 0.519 ns. In the flat
design the top drives the pin from its own ``sg13g2_buf_16`` leaf, so this
0.52 ns is in the partition's insertion alone and its SDC's port budgets.

*Balanced levels across gates.* ``-balance_levels`` in the partition's
``clock.tcl`` pads the shallow branches to the depth of the gated ones.
The 106 ungated registers reach their leaves through 17 ``delaybuf_``
cells in series (2.108 ns), and the RTL gates' own trunks carry 2 to 5
more (``u_resampler_gate``: 5 of 6 cells, 0.697 ns). The partition holds
66 such cells.

*Synthesized gates inside an RTL gate's domain.* ``clockgate
-min_net_size 4`` in ``synth.tcl`` gates every enable group of four or more
flops, also behind ``u_channel_gate``, ``u_pipeline_gate`` and
``u_resampler_gate``. 73 of the partition's 76 gates are synthesized, and
most registers pass two gates (0.23 to 0.34 ns each) and a trunk between
them of 0.47 to 1.55 ns.

*The trunk along the band.* ``clock_distance`` of 100 um sets the gaps
between buffers on a trunk that runs east along the 2,380 um band. The
trunk from ``u_channel_gate`` to the output stage's gates holds 7 to 9
cells (1.257 to 1.553 ns). The script does not split that trunk into
repeaters and level buffers by position.

*The top's balance against the partitions.* The top's tree builder
balances its registers against the latest register of the partition's
timing model, so every top register and gate lies behind 17 delay cells
(2.016 ns) after ``clock_delay_trim`` has taken 4 off the head. The
partition pins come at 1.321 to 1.459 ns on their own branch. The top's
57 ``clkbuf_gatepad_`` cells are the pads of ``clock_share.tcl`` and of
the ECO's clock window, which share one name.

*The ECO's delay buffers.* ``gate_skew.tcl`` put 2 ``clkskew_`` cells
(``sg13g2_buf_4``) ahead of ``u_output_stage.cell_417``, whose 9-cell
trunk (3 delay) makes its 33 registers the partition's latest, 3.468 to
3.473 ns against 3.291 ns for the next group. ``clock_trim.tcl`` added the
partition's 8 ``clkbuf_gatepad_`` cells and the top's one
``clkbuf_pinpad_`` cell.

What was run and what was not
-----------------------------

The script ran on each level's final database and on the flat sign-off
netlists, and once with a missing SPEF, where it stopped with ``clock
report: SPEF: no readable file at build/scp_channel/no_such.spef`` and
exit status 1. No flow stage ran. Not measured:

* The clock pin's own internal power in the flip-flops (not in the table).
* The split of hold cells and of ``clkbuf_gatepad_`` cells between the
  stages that made them.
* The flat grouping by gate (the flat run groups by level only).
* Repeaters on the trunk as distinct from level buffers.
* Corners other than slow, and modes other than func.

The plan and its review
=======================

The plan is the specification's section 10, written from the diagnosis
before the flow changed: spines of one double-width net and one
``sg13g2_buf_16`` each, taps at segment middles, fanout trees of at most
eight sinks a group with every sink of a tree at one depth, gates at their
registers' mean place with their root buffer abutting, delay cells that
balance groups to a 0.10 ns window, and an insertion and skew budget by
segment. One reviewer, given only the requirements and the plan, worked
cases through it and reported three high, four medium and one low fault,
each shown with a failing case. They are rows C1 to C8 of the design
review. The three high ones changed the design before any full run: the
trunk net definition now covers every clock net that reaches no register
or SRAM pin (C1), the partition pin's driving-cell figures were rewritten
(C2), and SRAM clock pins are sinks of the trees from the start (C3),
since trial 20c had split three leaf drivers that the SRAM pins had taken
over the fanout limit.

Trials
======

Trial 20a, the partition's clock stage
--------------------------------------

The clock stage ran alone on run 19's placed partition, four threads. A
first version kept the tree builder for the subtrees, with ``-clk_nets``
on the planned taps and gate outputs. Its latest register arrived at
2.105 ns at the slow corner, but the builder still made binary levels
(six buffers below the 560-register gate) and the ungated registers came
1.5 ns early. The planned fanout trees with the balance gave the figures
below. Two faults were found and fixed on the way: the balance walked
from an SRAM's data outputs into logic and read a register 7.3 ns late as
part of a tap's group, and 53 pairs of held clock cells overlapped, where
two gates had nearly the same registers' mean place or a buffer met the
core's east edge. The clock cells are now placed on free sites only.

The clock stage's report, against run 19's::

   run 19  arrival clk_core slow registers 3242 min 2.439 ns mean 2.618 ns max 2.841 ns spread 0.403 ns
   run 19  arrival clk_core fast registers 3242 min 1.103 ns mean 1.163 ns max 1.347 ns spread 0.243 ns
   20a     arrival clk_core slow registers 3242 min 1.532 ns mean 1.617 ns max 1.749 ns spread 0.218 ns
   20a     arrival clk_core fast registers 3242 min 0.710 ns mean 0.751 ns max 0.785 ns spread 0.075 ns

The stage took 72 s against 51 s and inserted 270 hold buffers against
528. Its setup and hold after repair were +0.031 and +0.007 ns (run 19:
-0.055 and -0.252 ns), and utilization 50.1% against 52.6%. The latest
path, to the 560 registers of ``u_hilbert_filter.cell_6249``, is the
partition column of the budget in section 10.3.

Trial 20b, the top's clock stage
--------------------------------

The top's clock stage ran alone on run 19's placed top with, first, run
19's partition views and then those of trial 20c. It stopped once on
``DPL-0004`` (five clock cells not in rows), because the partition pin
buffers had been placed inside the hard placement blockage over the
partitions and their channel. Hard blockages are now taken places. Two
more faults showed in the balance against the partitions. The timer
counts the partitions' clock pins as registers, which made the top's
window start at 0.70 ns, and the delay cells of the top's own balance
were timed without the wire of their own nets: after a new estimate the
top's latest arrival moved from 1.721 to 1.892 ns. The centring now reads
the top's registers below its register spine and estimates the
parasitics again before and during its own steps. With trial 20c's views
the stage reported::

   clock: partition pins 0.703 ns, partition registers 1.529 to 1.844 ns from the model, middle 2.349 ns, top's middle 1.842 ns
   clock: 2 delay cells ahead of the register spine, +0.523 ns of +0.507

and the top's registers ended at 2.202 to 2.449 ns, inside the partitions'
2.19 to 2.50 ns (pin arrival plus the model's clock tree paths, less
0.04 ns). The partition pins arrive at 0.672 to 0.704 ns against 1.321 to
1.459 ns in run 19. The stage took 124 s against about 9 minutes, and
inserted 367 hold buffers against 295.

Global route on that database gave no overflow after eight extra
iterations of the router, at 14.75% usage against run 19's 15.85%::

   Metal2          179680         57638           32.08%             0 /  0 /  0
   Metal3          348302         82704           23.74%             0 /  0 /  0
   Metal4          455565         64838           14.23%             0 /  0 /  0
   Metal5          569340         23928            4.20%             0 /  0 /  0
   Total          1552887        229108           14.75%             0 /  0 /  0

Setup before the stage's repair was -0.668 ns (TNS -39.9 ns) on the
correlator's ``partial_sum`` paths, against -0.540 ns (-38.1 ns) in run
19, where the repair reached -0.059 ns.

Trial 20c, the partition's flow with the first version
------------------------------------------------------

The partition ran from its floorplan to its views on a copy of run 19's
build with the first version of the planned trees (before the review).
The routed database gave +0.295 ns of setup and -0.351 ns of hold before
the ECO, against +0.128 and -0.486 ns in run 19. The ECO's clock window
found a routed spread under its window (latest 2.097 ns, against 3.449 ns
in run 19) and added nothing, and its gate delay step added nothing. It
split three leaf drivers that the SRAM clock pins had taken to 9 and 10
loads (review row C3). The trunk pass left one group in the ECO's
database, under the old trunk definition. The slow timing view's clock
tree paths are 1.529 and 1.844 ns (run 19: 2.020 and 2.535 ns).

Trial 20d, make signoff with the reviewed version
-------------------------------------------------

``make signoff`` ran on a copy of run 19's build with the reviewed
version. The kit set-up changed, so every stage ran again. The partition
gave the clock stage of trial 20a, 292 trunk nets against 207 under the
old definition, and in its ECO no clock step had work::

   eco: 0 clock buffers ahead of clock gates
   eco: clock trim of clk_core over 3246 pins: latest 2.030 ns, window from 1.730 ns
   eco: 0 clock buffers put in for the clock window
   eco: 0 clock buffers split for fanout
   eco: 0 registers moved from branch nets to leaf nets

Its final database gave +0.014 ns of setup and +0.046 ns of hold at the
fast corner's derates in the flow's own report (run 19: +0.034 and
+0.038 ns), with 75 hold buffers in the ECO. The trunk pass left 19 groups
in the final database under the wider definition, 126.10 um of 38.06 mm
off the rule (``scripts/signoff/trunk_rule.tcl``; run 19: 66.06 um of
45.0 mm in 9 groups), by cause::

   trunk access: 10 groups left: no stack fits on the pin: another trunk net
   trunk access: 4 groups left: own metal too close on the grid path
   trunk access: 4 groups left: no grid path fits
   trunk access: 1 groups left: no stack fits on the pin: no Via1 point within the pin

The sign-off command passed 28 checks on that partition and failed only
the record, whose figures it compares with release 1.2's (workload power
32.17 mW against 42.155 mW, wire length 1.174 m against 1.226 m). Its
setup slack was +0.046 ns and its hold slack +0.050 ns (run 19: +0.113 and
+0.028 ns). The worst setup path ran from ``fft_tready`` into the enable of
the output stage's gate ``u_output_stage.cell_417``, whose clock arrives at
the top of its subtree, 0.8 ns before the registers' mean arrival from
which the input's budget counts::

   0.0464   slack (MET)   fft_tready -> u_output_stage.cell_417 (clock gating check)

The ECO's gate delay step had taken only gates that failed setup, so it
added nothing. It now takes every gate under 0.15 ns of slack (commit
``7b919e6``). The random-start reset runs passed on that partition. The
trial was stopped before the top was built: the clock library was edited
during the run, and the content stamps then rebuilt the partition's clock
stage under the top's make.

Trial 20e, held clock cells apart
---------------------------------

After release 1.3's commit, the groups that trial 20d's trunk pass left
were traced to the planned placement. Legalization packed each delay chain
against the tap or gate that it delays, gate pairs stood in neighbouring
rows, and a tap abutted its spine's driver, so the pins of two trunk nets
had no free Metal4 column between them. Held cells of different groups
now keep four sites apart in their own row and the rows above and below,
and delay cells are held too (commit ``1ce0cd2``). The partition ran again
from its clock stage through its ECO on a copy of trial 20d's build, with
the ECO of release 1.3. The trunk pass left 3 groups in the final database
against 19, 26.31 um of 39.46 mm off the rule against 126.10 um of
38.06 mm::

   trunk access: 1 groups left: no stack fits on the pin: another trunk net
   trunk access: 2 groups left: no grid path fits

The clock stage gave 1.535 to 1.750 ns at the slow corner (spread
0.215 ns) and the ECO +0.190 ns of setup and +0.050 ns of hold at the fast
corner's derates. The wire from delay cells to the pins they delay grew
from 934 to 2,126 um, one cell standing 182 um from its pin. A second
version, which let a cell take the next row before a far site in its own
row, left 9 groups and was dropped. The top's clock stage alone ran with
the rule on run 21's placement and partition views and gave the same
figures as run 21's (partition pins at 0.702 ns, two delay cells ahead of
the register spine, setup +0.026 ns and hold +0.029 ns after its repair).
The top's routing and ECO have not run with the rule, and it is not in
release 1.3.

What went unchecked
===================

* No trial is a sign-off, and trials 20d and 20e built no top.
* The trials' clock-stage figures rest on placement estimates.
* Trial 20b's top stood on run 19's placement, which was made against run
  19's partition views.
