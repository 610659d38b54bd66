======================================================
Run 21: the planned clock trees from a clean checkout
======================================================

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``39d944a`` with an empty build folder, four threads for every
OpenROAD stage and eight for detailed routing, the ECO and the trunk pass,
started at 00:05. Both levels' clock trees are the planned trees of the
specification's section 10. The partition was built and signed off
(``SIGNOFF PASS scp_channel``, setup +0.220 ns, hold +0.041 ns), and its
``signoff run --release`` passed. The top's first ECO round stopped at
01:38 with a segmentation fault in the global router's antenna repair, so
the top was not finished, no flat figure was measured and release 1.3 is
not recorded. Release 1.2 stays the latest release.

The changes since run 19
========================

* ``00a54b6``: ``scripts/analysis/clock_report.tcl``, the clock insertion by
  segment, clock cells, hold cells, arrival spread and clock power of a
  level or of the flat design (the diagnosis in the run 20 record).
* ``dd8a1c6`` and ``fc7f917``: the plan in the specification's section 10
  and its review (design review rows C1 to C8).
* ``29574e5``: both levels build their trees by plan
  (``flow/lib/clock_plan.tcl``); the trunk net definition covers every
  clock net that reaches no register or SRAM pin; the gate offset check
  reads both levels' final databases and joins the own checks; the ECO's
  clock balance step, the top's delay trim and its gate moves leave the
  flow; the route stage prints the global router's congestion table.
* ``7b919e6``: the ECO holds every clock gate's enable to 0.15 ns of setup
  slack.
* ``60d6157``: the clock window's path walk, which the removed balance
  step had provided.
* ``1ce0cd2``: held clock cells of different groups keep four sites apart,
  and delay cells are held (trial 20e of the run 20 record).
* ``39d944a``: the ECO's fanout split keeps a held driver in place.

Three starts were stopped before this one, on the same build machine:

* The first (commit ``29574e5``) was stopped in the partition's detailed
  route, once trial 20d's partition sign-off had shown its worst path at
  +0.046 ns of setup into the output stage's gate, which the ECO's gate
  delay step left alone (``7b919e6``).
* The second (``7b919e6``) was stopped after the partition's ECO, whose
  clock window had failed with ``invalid command name "balance_path"``
  (``60d6157``).
* The third (``60d6157``) built and signed off the partition (``SIGNOFF
  PASS scp_channel``, setup +0.041 ns, hold +0.050 ns, its random-start
  reset runs passed) and stopped in the top's first ECO round::

     [ERROR ODB-0359] Attempt to change the origin of FIRM instance clkbuf_spine_registers

  The route stage's antenna repair had put a diode on the top's register
  spine, which then held nine loads, and the ECO's fanout split moved the
  spine's held driver (``39d944a``).

The fourth start also carries ``1ce0cd2``, which the third did not, so
its partition differs from the third's from the clock stage on.

Timeline
========

The stages of the fourth start, with the end time of each, are given in
the following table.

=================================== ======== ==================================================
stage                               end      note
=================================== ======== ==================================================
partition clock stage               00:07    latest register 1.750 ns at the slow corner,
                                             spread 0.215 ns (0.074 ns fast)
partition global route              00:08    no overflow, 20.98 % usage (run 19: 21.99 %)
partition detailed route and pass   00:27    pass: 8 groups left
partition ECO and pass              00:46    one gate delay buffer ahead of ``cell_417``; clock
                                             window latest 2.071 ns, nothing to delay; pass: 3
                                             groups left
partition views                     00:49    slow model clock tree paths 1.487 and 1.787 ns
top clock stage                     01:00    partition pins 0.703 ns; three delay cells ahead
                                             of the register spine; 258 hold buffers
top global route                    01:03    no overflow after 10 extra iterations, 14.79 %
                                             usage (run 19: 15.85 %)
top detailed route and pass         01:25    setup +0.299 ns, hold -0.310 ns before the ECO
partition sign-off                  01:20    ``SIGNOFF PASS scp_channel``
top first ECO round                 01:38    stopped: signal 11 in ``repair_antennas``
=================================== ======== ==================================================

The partition
=============

Sign-off's last lines for the partition::

   figures: ... power_mw=32.239 period_ns=7.14 setup_slack_ns=0.21992 hold_slack_ns=0.040937 timed_endpoints=27171 ...
   SIGNOFF PASS scp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and its release run, on the same build with an output folder of its own::

   SIGNOFF PASS scp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its six random-start reset runs passed beside the top's flow (1,011 s),
and their bad input failed as it must. The worst setup path
is still ``fft_tready`` into the output stage's gate ``cell_417``
(+0.220 ns), now with one ``sg13g2_buf_4`` ahead of the gate's clock pin,
and the next is ``fft_tready`` into ``skid_full`` (+0.222 ns).

The partition's figures against release 1.2 are given in the following
table, at the slow corner, from ``scripts/analysis/clock_report.tcl`` on
the final database and sign-off's power table, and from
``scripts/signoff/trunk_rule.tcl``.

================================= ======================== ==========================
figure                            run 19 (release 1.2)     run 21
================================= ======================== ==========================
setup / hold at sign-off          +0.113 / +0.028 ns       +0.220 / +0.041 ns
latest register from the pin      3.473 ns                 2.087 ns
register spread                   0.480 ns                 0.271 ns
pin model delay                   0.519 ns                 0.052 ns
clock cells                       1,372                    730
hold cells                        606, 9,912 um2           390, 6,347 um2
clock tree power                  18.58 of 42.16 mW (44%)  8.79 of 32.24 mW (27%)
trunk off the rule, final         66.06 um of 45.0 mm (9)  26.31 um of 39.46 mm (3)
trunk off the rule, routed        87.78 um (12)            50.31 um of 40.32 mm (8)
utilization                       52.77 %                  50.3 %
================================= ======================== ==========================

The partition's clock cells are 653 buffers (298 ``sg13g2_buf_16``, 325
``sg13g2_buf_8``, and 27 ``sg13g2_dlygate4sd1_1`` and 3
``sg13g2_dlygate4sd3_1`` as balance cells), one gate delay buffer and 76
gates, against release 1.2's 1,018 tree buffers, 76 delay buffers, 202
dummy loads and 76 gates. The clock power is the sum of the clock tree
cells in sign-off's power table of the workload (typical Liberty). The
register clock pins' internal power stays inside the flip-flops' figure and
is not counted. The latest register arrival is the partition's own session
with its pin model, so it is not the flat insertion.

The groups that the partition's last pass left::

   trunk access: 1 groups left: no stack fits on the pin: another trunk net
   trunk access: 2 groups left: no grid path fits

The top
=======

The top's clock stage put the partition pins at 0.703 ns at the slow
corner (run 19: 1.321 to 1.459 ns) and centred its registers on the
partitions' model with three delay cells ahead of the register spine::

   clock: partition pins 0.703 ns, partition registers 1.487 to 1.787 ns from the model, middle 2.300 ns, top's middle 1.839 ns
   clock: 3 delay cells ahead of the register spine, +0.513 ns of +0.460

It inserted 258 hold buffers (run 19: 295), and its stages gave the
following timing in the flow's reports, against run 19.

=============================== ====================== ======================
stage                           run 19 setup / hold    run 21 setup / hold
=============================== ====================== ======================
clock stage                     +0.035 / -0.100 ns     +0.006 / +0.017 ns
global route, after repair      -0.059 / -0.014 ns     -0.088 / +0.005 ns
detailed route, before the ECO  +0.311 / -0.335 ns     +0.299 / -0.310 ns
=============================== ====================== ======================

The first ECO round brought the partition pins within 0.027 ns of each
other, split the register spine and one gate tap for fanout (the route
stage's antenna repair had put diodes on them, giving nine and ten loads),
and then stopped in its antenna loop::

   [INFO GRT-0012] Found 5 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...

The five nets that ``check_antennas`` reported before the repair are three
trunk nets into ``sg13g2_dlygate4sd1_1`` delay cells that the clock stage
holds in place (``clknet_tap_registers_gates_0_0_0``,
``clknet_tap_registers_gates_1``, ``clknet_tap_registers_gates_2_0_1``)
and two fanout nets, each at a Via1 with a partial ratio of 0.17 to 0.33
against a cumulative requirement of 0.00. The same crash stopped trial 19e
on a trunk net that needed a diode. The first round ran again by hand on
the run's routed database with every held clock cell released to
``PLACED`` just before the repair, and crashed the same way (exit 139), so
the held placement is not its cause. A second rerun with ``repair_antennas
-jumper_only`` did not crash, but left the same five nets over the ratio
after each round, so the crash lies in the diode insertion and jumpers do
not repair these nets. Its cause inside the router was not traced.

What went unchecked
===================

* The top was not finished, so there is no top sign-off, no flat timing,
  no flat skew or insertion, no clock tree slew check, no trunk figure of
  the top and none of the project's own checks of this run.
* ``make handoff`` was not run.
* The partition's figures come from this run's build, but its sign-off and
  release run read the partition alone; the partition's share of the flat
  skew is not known until the top is built.
* The crash in the antenna repair was not traced inside the router.
