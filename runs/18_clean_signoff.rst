=====================================================================
Run 18: release 1.1
=====================================================================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``1858c4d`` with an empty build folder, four threads for every
OpenROAD stage and eight for detailed routing, the ECO and the trunk pass.
Both levels gave ``SIGNOFF PASS``, ``signoff run --release`` passed at both
levels on its build, and every project check passed except the clock trunk
rule, which still misses at both levels. This is release 1.1. The design is
not signed off, because of the trunk rule.

The changes since run 17
========================

* ``bd2c51d``: the trunk pass's grid search charges a change of layer as 10
  um of wire instead of 1.5 um (trial 17b of the run 17 record).
* ``1858c4d``: the ECO repairs hold to a margin of 0.05 ns instead of 0.03
  ns, and its delay cells ahead of single register inputs take the same
  margin. In run 17 the partition's repair left every endpoint at +0.034 ns
  or more, and the ECO's own placement and route then took
  ``u_segment_buffer.load_phase[7]`` (SCD) to +0.004 ns in the ECO's report
  and +0.001 ns at sign-off.

Trial 18a, before the run
=========================

The ECO of ``1858c4d`` ran by hand, with its trunk pass, on a copy of run
17's build folder from the partition's routed database. ``signoff run
signoff/scp_channel.toml --only slack,parasitics,routing,electrical,clocks``
on its output, in a folder of its own, passed all five: setup +0.112 ns,
hold +0.029 ns (run 17: +0.111 ns and +0.001 ns). The ECO's report gave
+0.038 ns of hold with the fast corner's derates (run 17: +0.004 ns). The
clean run started while the trial ran; a failing trial would have stopped
it.

The clean run
=============

``make signoff SIGNOFF_FLAGS=--record`` ran from 10:02 to 13:17 (3 h 15
min, beside trial 18a for its first 22 minutes and the release run of the
partition from 11:21) and stopped with ``signoff: failed: signoff-trunk``.
Its stages:

=================================== ======== ==================================================
stage                               end      result
=================================== ======== ==================================================
partition synthesis to routing      10:31    route-stage pass: 778 pins on 353 nets, 12 groups
                                             left, 839 nets routed again, 0 antenna nets
partition ECO and trunk pass        10:48    44 hold buffers and 1 delay cell, 451 trunk nets
                                             kept, 168 nets routed again; pass: 32 pins on 9
                                             nets, 9 groups left, 0 antenna nets
partition GDS, extraction, views    10:51    --
partition sign-off                  11:14    ``SIGNOFF PASS scp_channel``
top synthesis to routing            11:40    route-stage pass: 766 pins on 325 nets, 15 groups
                                             left, 641 nets routed again, 0 antenna nets
top first ECO round and pass        12:13    150 hold buffers, 413 trunk nets kept, 377 nets
                                             routed again; pass: 114 pins on 28 nets, 11
                                             groups left
flat arrivals                       12:15    16,391 arrivals
top second ECO round and pass       12:33    18 hold buffers, one pad buffer at
                                             ``u_channel1/clk_core``, 433 trunk nets kept, 46
                                             nets routed again; pass: 9 pins on 4 nets, 10
                                             groups left
top GDS and extraction              12:34    --
top sign-off                        12:56    ``SIGNOFF PASS enping_scp``
own checks                          13:17    every check passes but the trunk rule
=================================== ======== ==================================================

The tool's last lines for each level::

   figures: ... setup_slack_ns=0.11274 hold_slack_ns=0.028286 timed_endpoints=27171 ...
   SIGNOFF PASS scp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   figures: ... power_mw=210.38 period_ns=7.14 setup_slack_ns=0.13181 hold_slack_ns=0.049331 timed_endpoints=33189 ...
   SIGNOFF PASS enping_scp: 30 passed; not applicable: frozen, rebuilt, faults, record

With ``--record`` the command writes the run's figures into
``runs/signoff.csv`` and does not judge the record check, hence ``not
applicable: record``. ``runs/signoff.csv`` now holds run 18's figures.

The project's own scripts:

=================== ======== ===========================================================
script              verdict  figure
=================== ======== ===========================================================
flat_timing         PASS     setup +0.153 ns, hold +0.028 ns; all nine sessions pass
clock_tree          PASS     clk_core skew 0.575 / 0.352 / 0.287 ns (slow, typical,
                             fast), insertion 4.320 ns, worst clock slew 0.36 ns at slow
liberty_check       PASS     worst row 0.024 ns at slow, 0.018 ns at fast
utilization         PASS     partition 52.77 %, channels 20 um
tm2_spacing         PASS     no pair closer than 5 um over more than 50 um
derates             PASS     aging and OCV read as set
scan_shift          PASS     every chain of both levels
xcheck              PASS     no unknown control output
trunk_rule          FAIL     partition final 0.07 of 45.0 mm, top final 0.11 of 69.0 mm
bad inputs          PASS     every check failed on its bad input
=================== ======== ===========================================================

Release runs and hand-off
=========================

``signoff run signoff/scp_channel.toml --release`` and ``signoff run
signoff/enping_scp.toml --release``, in the clean checkout on the run's
build, each with an output folder of its own, gave::

   SIGNOFF PASS scp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS enping_scp: 31 passed; not applicable: frozen, rebuilt, faults

Both gave the notes ``the kit's extra rules were not run: this is a release
of over 10,000 cells`` (the ``make signoff`` run ran them) and ``density was
not checked``. ``make handoff`` on the same build wrote
32 views with their checksums into ``build/handoff``; its GDS check passed
(``build/enping_scp/final.gds`` holds 4 placements of ``scp_channel``, 239
cells equal to the partition's GDS).

Timing before and after each pass
=================================

The following table gives each routed database's timing on the flow's
extraction (``flow/lib/extract.tcl``, nominal rules, slow and fast roles in
one session with shared derates, so hold here is not sign-off's), before the
pass and after it, in ns. The ECO databases before their pass were
extracted by hand with the same script.

=============================== ============ ============ ============ ============
database                        setup before setup after  hold before  hold after
=============================== ============ ============ ============ ============
partition, detailed route       +0.128       +0.128       -0.486       -0.486
partition, ECO                  +0.201       +0.201       -0.188       -0.188
top, detailed route             +0.311       +0.311       -0.335       -0.335
top, first ECO round            +0.403       +0.403       -0.322       -0.322
top, second ECO round           +0.322       +0.322       -0.322       -0.322
=============================== ============ ============ ============ ============

The summary figures did not move at any pass. At sign-off the partition has +0.113 ns of setup at the slow corner and
+0.028 ns of hold at the fast one (run 17: +0.111 ns and +0.001 ns), the
top +0.132 ns and +0.049 ns (run 16, release 1.0: +0.055 ns and +0.027
ns). The ECO's reports with the fast corner's derates gave +0.038 ns
(partition) and +0.049 ns (top, second round) of hold. The worst paths are
in the run 18 worst paths record.

The trunk rule by database
==========================

The trunk figures by database and class, in mm (off the rule, of the trunk
length), from ``scripts/signoff/trunk_rule.tcl`` on every routed database
of the run, those before each pass included. The minimum-width class is
part of the total and is given only where it is not zero.

=============================== ============= ====== ============ =========== =====
database                        off / total   ECO    pin access   delay chain nets
=============================== ============= ====== ============ =========== =====
partition, detailed route       3.20 / 43.8   --     --           0.18        363
partition routed, after pass    0.09 / 44.2   0      0.09         0           12
partition ECO, before pass      0.26 / 45.0   0.17   0.09         0           18
partition final, after pass     0.07 / 45.0   0      0.07         0           9
top, detailed route             3.68 / 68.2   --     --           0.27        336
top routed, after pass          0.17 / 68.7   0      0.09         0.07        19
top first round, before pass    1.36 / 68.8   1.19   0.08         0.08        39
top first round, after pass     0.28 / 69.0   0.20   0.04         0.04        15
top second round, before pass   0.39 / 69.0   0.31   0.04         0.04        16
top final, after pass           0.11 / 69.0   0.03   0.04         0.04        14
=============================== ============= ====== ============ =========== =====

Run 16 (release 1.0) against run 18 (release 1.1) in the final databases:
the partition from 1.30 mm to 0.07 mm, the top from 4.77 mm to 0.11 mm (run
17: 0.14 mm and 0.24 mm). In the detailed route before the first pass the
class split is not given, since the check compares ECO wire against that
same database. The top's detailed route and its final database each have
4.80 to 5.28 um at minimum width on Metal5 into the partitions' clock pins.

The first round's pass left 0.20 mm of ECO wire on one net,
``clknet_4_7_0_clk_core_regs`` (197 um of Metal2), which the second round
routed again on the trunk layers. The second round's pass left 0.03 mm on
one net, ``clknet_pinpad_u_channel1_0``: the pad buffer that the second
round's clock window put ahead of ``u_channel1/clk_core`` drives a new net
that has no trunk rule, because the flow's list of trunk nets counts a net
whose only load is a partition's clock pin as a leaf net, and the ECO's
rule assignment after its edits does not add the partitions' clock nets as
the top's clock and route stages do (``top_partition_clock_trunks``). The
router laid it on Metal2 and Metal3 at minimum width (32.3 um) and reached
the pin with 0.84 um of minimum-width Metal5. That net carries the clock
into u_channel1 and is trunk by the specification's definition.

The groups that the passes left are given by cause in the following table.

=============================================== ========== ========== ========== ========== ==========
cause                                           partition  partition  top        top first  top
                                                route      final      route      round      final
=============================================== ========== ========== ========== ========== ==========
the new path within the trunk spacing of the    7          6          5          5          4
net's own metal
another trunk net's wire at the pin             5          3          5          4          4
no grid path within 5 um                        0          0          3          1          1
no Via1 point within the pin                    0          0          2          1          1
a supply strap or via at the pin                0          0          0          0          0
=============================================== ========== ========== ========== ========== ==========

The flow's pass prints only the count of each cause. To name the nets, the
pass's planner ran again by hand on each final database, in a session that
wrote nothing, with one line added that prints each group left; it found
the same 9 and 10 groups as the run's last passes:

=============================================== =================================================
cause                                           nets in the final databases
=============================================== =================================================
the new path within the trunk spacing of the    partition: ``_16081_``, ``_20456_``, ``_20471_``,
net's own metal                                 ``_20481_``, ``clknet_3_2_0__13220_``,
                                                ``clknet_3_5_0__06986_``; top: ``_23645_``,
                                                ``clknet_1_1_0__08442_``,
                                                ``clknet_2_2_0__21412_``,
                                                ``clknet_gatepad_u_ref_frontend_u_hilbert_filter_cell_6299_0``
another trunk net's wire at the pin             partition: ``_20474_``, ``clknet_0__15724_``,
                                                ``clknet_0__06986_``; top: ``_23648_``,
                                                ``clknet_3_2_1_clk_core_regs``,
                                                ``delaynet_158_clk_core``,
                                                ``delaynet_160_clk_core``
no grid path within 5 um                        top: ``delaynet_155_clk_core``
no Via1 point within the pin                    top: ``clknet_1_0_0_clk_core_regs``
=============================================== =================================================

The partition's ``_16081_``, ``_20456_``, ``_20471_``, ``_20474_`` and
``_20481_`` are clock gate outputs joined by a Metal2 jog to the
``clkbuf_0`` buffer a few microns away (run 17 had six such nets). The
top's three delay-chain nets belong to one chain whose wires lie within
about 50 by 5 um (x 484 to 532 um, y 867 to 872 um), so the chain's other
trunk nets pass by its pins; spacing the chain's buffers apart at placement
would be the fix at the stage that makes them, and has not been tried. Besides the groups, the top's final database has the
three partition clock nets with 1.32 um at minimum width into the pin
(``clknet_leaf_6``, ``_10`` and ``_11_clk_core``) and the pad buffer's net
above. No group is left for a supply strap.

Trial 18b, after the run
========================

The ECO's rule assignment after its edits now takes the nets into the
partitions' clock pins as the top's clock and route stages do
(``top_partition_clock_nets`` in ``flow/enping_scp/setup.tcl``). Trial 18b
ran the top's second ECO round and its pass with that change by hand, on a
copy of run 18's build folder from the first round's database: the ECO gave
the pad buffer's net the rule (438 trunk nets on the rule, 1 newly) with the
same timing as run 18's round (setup +0.087 ns, hold +0.049 ns with the
fast corner's derates), the pass left 10 groups by the same causes, and the
router laid ``clknet_pinpad_u_channel1_0`` on Metal4 and Metal5 at the
trunk's width but for the 1.32 um stub into the pin. The trunk rule on the
trial's final database: 78.9 um of 69.0 mm off the rule on 14 nets (run 18:
110.8 um), of which 0 um of ECO wire, 37.0 um at pins, 36.6 um of delay
chains and 5.3 um at minimum width into four partition clock pins.
``signoff run signoff/enping_scp.toml --only
slack,parasitics,antenna,routing,electrical,clocks`` on its database, in a
folder of its own, passed all six (setup +0.132 ns, hold +0.049 ns). The
trial reran one stage on run 18's build, so it is no sign-off, and the
change has not run in a clean ``make signoff``.

What went unchecked
===================

* The run shared the machine with trial 18a, the partition's release run,
  the hand-off and the trunk checks of the databases before each pass, so
  its stage times are longer than on an idle machine; the flow's thread
  counts were the pinned ones.
* The metal density rules were not run by the sign-off command (its note
  ``density was not checked``), and the release runs did not run the kit's
  extra rules (the ``make signoff`` run did).
* The timing before each ECO pass comes from extractions run by hand with
  the flow's script on the ECO's database, not from a stage of the flow.
* The random-start reset runs are not part of ``make signoff``. ``make
  signoff-reset-start`` ran afterwards in the clean checkout on run 18's
  final netlists: all six runs passed at each level (20 min for the
  partition, 28 min for the top).
