=====================================================================
Run 19: release 1.2
=====================================================================

Run 19 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``33d0af4`` with an empty build folder, four threads for every
OpenROAD stage and eight for detailed routing, the ECO and the trunk pass.
Both levels gave ``SIGNOFF PASS``, the random-start reset
runs passed at both levels inside it, ``signoff run --release`` passed at
both levels on its build, and every project check passed except the clock
trunk rule. This is release 1.2. The design is not signed off, because of
the trunk rule, which still misses at both levels.

The changes since run 18
========================

* ``7749766``: the top's ECO gives the nets into the partitions' clock pins
  the trunk rule after its edits (trial 18b of the run 18 record).
* ``326eaa0``: the trunk pass writes one line to its stage's log for each
  group that it leaves (level, stage, net, pin and cause), and
  ``scripts/analysis/trunk_left.py`` makes this record's tables from those
  lines. The partition's abstract cuts its Metal5 obstruction back by 0.63
  um around ``clk_core``, and the pass lays the router's minimum-width stubs
  into the partitions' clock pins again at the trunk width. ``make
  signoff`` runs the random-start reset runs of the partition, and their
  bad input, beside the top's flow, and the top's beside its sign-off.
* ``d5b8d48`` and ``800ac29``: in the pass's antenna loop, a trunk net
  whose wire the antenna repair takes away gets it back without the new
  diode, and a trunk net still without wire stops the stage.
* ``cb80265``, the pass's one-track Metal4 step, and its revert
  ``33d0af4`` (below).
* ``893e7ac``: the gate offset rule and its check, outside ``make signoff``.

The trunk rule of the specification's section 10 stands as written.

Trials
======

Trials 19a to 19d ran on copies of run 18's build folder and trial 19e on
a copy of the first start's, so none of them is a sign-off. The trunk
figures come from ``scripts/signoff/trunk_rule.tcl``, the groups from the
pass's log lines.

Trial 19a, the stubs into the partition clock pins
--------------------------------------------------

The partition's views were written again with the notched abstract from run
18's final database, and the top's second ECO round was read back from its
DEF with that abstract and given to the trunk pass by hand. With the
obstruction cut back by the trunk spacing alone (0.42 um), the pass laid one
of the three stubs at the trunk width and left two, ``clknet_leaf_10`` and
``_6_clk_core``, blocked by the obstruction: ``u_channel2`` and ``u_channel0``
stand at y 598.9 and 1758.9 um, off the top's 0.42 um Metal5 grid, so the
top's trunk wire lies 0.02 um off the pin's centre and the wider wire came
0.40 um from the obstruction. With the cut widened by half a track pitch
(0.63 um) the pass laid all three, and the groups left went from 13 to 10.
The views stage stopped, as it must, on a copy of the partition's database
with a Metal5 wire of ``rst_n`` planted 0.36 um from the pin, with the
first cut (``views: metal of rst_n within 0.42 um of trunk pin clk_core on
Metal5``). That pass
ended in the router with DRT-0626, because a database read from DEF holds no
route guides, so the trial stops at the pass's plan. A rerun of run 18's build
with this commit, from the partition's detailed route to the top's first
ECO round, repeated run 18's stages but for the stubs: the partition's
passes left the same 12 and 9 groups, the top's route-stage pass laid all
four stubs at the trunk width and left 15 groups (28 antenna nets repaired,
no trunk net stripped), and the first ECO round gave run 18's timing (setup
+0.085 ns, hold -0.005 ns with the fast corner's derates) with 0 antenna
nets, its pass laying three stubs again.

Trial 19b, clock gate root buffers at two tracks
------------------------------------------------

The clock stage moved every root buffer whose ``A`` columns lay within two
Metal4 tracks of its gate's ``GCLK`` column along its row, after the stage's
last legalization, and the partition ran from the clock stage to its views.
10 of 74 buffers moved by 0.48 to 0.96 um, and the gate offset check passed
on the clock stage's database (74 pairs; run 18's: 9 of 74 closer). The
partition's final database still held 9 groups (62.5 um, run 18: 66.1 um):
``_16081_``, ``_20456_`` and ``_20471_`` were gone, and ``_18381_`` and
``_20450_`` were new. Sign-off on the trial's database (``--only
slack,parasitics,routing,electrical,clocks``) failed its parasitics check,
because the route-stage pass had left ``clknet_3_2_1_channel_clk_regs`` as
two networks in the extraction: a Metal4 run of the pass with a column that
starts partway along it. The same pass of ``cb80265`` on the trial's
detailed route left no net apart in the extraction (checked with a script
of the SPEF's connectivity), but 14 groups at the route stage, 7 of them
gate outputs. The placement step was not adopted. The offset rule and its
check stand in the specification, section 10.

Trial 19c, the top's delay chain in one row
-------------------------------------------

The clock stage placed the run of 16 delay buffers from
``delaybuf_152_clk_core`` again in one row, abutted and fixed, each turned
so that its ``A`` pin lies next to the ``X`` pin of the buffer before it. The
cause of the chain groups was found on the way: the route stage's
legalization turns every movable cell back to its row's orientation, so the
chain that the clock stage had mirrored (R180 and MY) reached global route
in R0 and MX, with each net's ``X`` pin over its own cell's ``A`` pin. In the
route-stage pass the delay-chain class fell from 74.17 um on 5 nets to 3.36
um on 1 net (a jog partway along the chain's 910 um output net, not at a
pin), and the chain's delay from 1.800 to 1.753 ns. The pin-access class
rose from 89.08 um on 10 nets to 217.14 um on 15, two of them at the line's
east end where clock gate buffers gave way to it. The stage then stopped in
its antenna loop: ``repair_antennas`` took the wires of two trunk nets away,
one of which got a diode, the next round's detailed route did not route them
again, and the loop failed on a missing key. ``d5b8d48`` makes that loop name
any trunk net left without wire and stop. The change was not adopted,
because no routed database came of it.

Trial 19d, the pass's one-track step
------------------------------------

Most of the own-metal groups come from one flaw of the grid search. It
changed column only through Via4, Metal5 and Via4, so where the one track
out of a stack was closed a little way on, the cheapest path moved one track
over, and the two trunk-width columns 0.08 um apart failed the own-metal
test. The retry kept to the same path, since the search never saw its own
path or the new stacks' pads. ``cb80265`` lets Metal4 step one track across,
ends a segment where a path turns on one layer, passes a pad that lies inside
one of the net's own shapes, counts a displaced trunk wire split at a via as
one wire, and keeps the reason that the nested search found. As a full pass
stage on run 18's final databases (plan, route of the cleared nets with the
trunk wires fenced, antenna check): partition 66.06 um on 9 nets to 3.90 um
on 1 (``_20474_``), top pin access 37.02 um on 7 nets to 7.56 um on 2, 0
router violations, 0 antenna nets, no net apart in the extraction, and the
flow's timing summary unchanged.

Trial 19e, the restored trunk nets and the ECO
----------------------------------------------

The route-stage pass of ``800ac29`` ran by hand on the first start's top
detailed route: the antenna loop gave ``_08457_`` and
``clknet_gate_u_phase_estimator_cell_5759`` their wires back (the second
without its diode), the stage completed with one net over the antenna
ratio, and the pass left 15 groups. The top's first ECO round on that
database found three antenna nets after its edits and stopped in
``repair_antennas``::

   [INFO GRT-0012] Found 3 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)

No earlier run had given the ECO an antenna to repair (run 18: ``eco: 0
nets over the antenna ratio after repair`` in both rounds), so this path of
the ECO had never run.

The first two starts
====================

The first start ran ``make signoff SIGNOFF_FLAGS=--record`` at
``d5b8d48``, with the one-track step, from 16:19. The partition's half
completed: ``SIGNOFF PASS scp_channel`` (29 passed, setup +0.120 ns, hold
+0.039 ns), all six random-start reset runs passed on its netlist (749 s),
and the reset runs' bad input failed as it must (``PASS
signoff_reset_start_bad``). Its trunk pass left 14 groups at the route
stage and 10 in the final database, against 12 and 9 in run 18, so the
step gained nothing in the flow. The top stopped at 17:22 in its
route-stage pass::

   trunk access: antenna round 1, 428 trunk nets held
   Error: trunk_route.tcl, 90 trunk access: 2 trunk nets without wire after antenna round 1: _08457_, clknet_gate_u_phase_estimator_cell_5759

The antenna repair had given 56 diodes to 40 nets and taken the wires of
two trunk nets, which the router, with no global route in that session,
did not route again (trial 19c had met the same on one of them). The
second start, at ``800ac29``, gave such nets their wires back. On a copy
of the first start's top (trial 19e) that loop completed, with the two
nets restored and one net left over the antenna ratio, but the top's
first ECO round then found three antenna nets and stopped with signal 11
inside ``repair_antennas`` (``grt::RepairAntennas::setDiodeLoc``). The
second start was stopped by hand, the one-track step reverted, and run 19
began at ``33d0af4``. Without the step the top's route stage repeats run
18's (trial 19a: 766 pins on 325 nets, 15 groups, 28 antenna nets repaired
with no trunk net stripped).

The clean run
=============

``make signoff SIGNOFF_FLAGS=--record`` ran from 17:47 to 20:03 (2 h 17 min)
and stopped with ``signoff: failed: signoff-trunk``. Its stages:

=================================== ======== ==================================================
stage                               end      result
=================================== ======== ==================================================
partition synthesis to routing      18:05    route-stage pass: 778 pins on 353 nets, 12 groups
                                             left, 839 nets routed again, 0 antenna nets
partition ECO and trunk pass        18:17    44 hold buffers, 451 trunk nets kept; pass: 32
                                             pins on 9 nets, 9 groups left, 0 antenna nets
partition GDS, extraction, views    18:18    the abstract's Metal5 obstruction cut back around
                                             ``clk_core`` to 0.000 279.310 1.630 280.970 um
partition sign-off                  18:34    ``SIGNOFF PASS scp_channel``
partition reset runs and bad input  18:39    six of six passed (615 s); the bad input failed as
                                             it must
top synthesis to routing            18:50    route-stage pass: 4 partition pin stubs at the
                                             trunk width, 766 pins on 325 nets, 15 groups left,
                                             641 nets routed again, 0 antenna nets
top first ECO round and pass        19:12    150 hold buffers, 413 trunk nets kept; pass: 3
                                             stubs, 114 pins on 28 nets, 11 groups left
flat arrivals                       19:14    --
top second ECO round and pass       19:27    18 hold buffers, one pad buffer at
                                             ``u_channel1/clk_core``, 433 trunk nets kept; pass:
                                             3 stubs, 10 pins on 5 nets, 10 groups left
top GDS and extraction              19:28    --
top sign-off and reset runs         19:49    ``SIGNOFF PASS enping_scp``; six of six reset runs
                                             passed (1,257 s)
own checks                          20:03    every check passes but the trunk rule
=================================== ======== ==================================================

The tool's last lines for each level::

   figures: ... setup_slack_ns=0.11274 hold_slack_ns=0.028286 timed_endpoints=27171 ...
   SIGNOFF PASS scp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   figures: ... power_mw=210.38 period_ns=7.14 setup_slack_ns=0.13183 hold_slack_ns=0.049331 timed_endpoints=33189 ...
   SIGNOFF PASS enping_scp: 30 passed; not applicable: frozen, rebuilt, faults, record

``runs/signoff.csv`` now holds run 19's figures. The random-start reset
runs, now inside ``make signoff``, passed at both levels::

   PASS reset_start_scp_channel     (615 s, beside the top's flow)
   PASS reset_start_enping_scp      (1,257 s, beside the top's sign-off)
   PASS signoff_reset_start_bad     (the partition's fft_tvalid tied high fails the first run)

The project's own scripts:

=================== ======== ===========================================================
script              verdict  figure
=================== ======== ===========================================================
flat_timing         PASS     setup +0.153 ns, hold +0.028 ns; all nine sessions pass
clock_tree          PASS     clk_core skew 0.581 / 0.352 / 0.287 ns (slow, typical,
                             fast), insertion 4.325 ns, worst clock slew 0.36 ns at slow
liberty_check       PASS     worst row 0.024 ns at slow, 0.018 ns at fast
utilization         PASS     partition 52.77 %, channels 20 um
tm2_spacing         PASS     no pair closer than 5 um over more than 50 um
derates             PASS     aging and OCV read as set
scan_shift          PASS     every chain of both levels
xcheck              PASS     no unknown control output
reset_start         PASS     six of six runs at each level, in ``make signoff``
trunk_rule          FAIL     partition final 66.06 um of 45.0 mm, top final 73.62 um of
                             69.0 mm
bad inputs          PASS     every check failed on its bad input
=================== ======== ===========================================================

Release runs and hand-off
=========================

``signoff run signoff/scp_channel.toml --release`` and ``signoff run
signoff/enping_scp.toml --release``, in the clean checkout on the run's
build, each with an output folder of its own and side by side, gave::

   SIGNOFF PASS scp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS enping_scp: 31 passed; not applicable: frozen, rebuilt, faults

Both gave the notes ``the kit's extra rules were not run: this is a
release of over 10,000 cells`` (the ``make signoff`` run ran them) and
``density was not checked``. ``make handoff`` on the same build wrote 32 views with their
checksums into ``build/handoff``; its GDS check passed
(``build/enping_scp/final.gds`` holds 4 placements of ``scp_channel``, 239
cells equal to the partition's GDS), and its ``scp_channel.lef`` carries
the obstruction cut back around ``clk_core``.

Timing before and after each pass
=================================

The following table gives each routed database's timing on the flow's
extraction (``flow/lib/extract.tcl``, nominal rules, slow and fast roles in
one session with shared derates, so hold here is not sign-off's), before the
pass and after it, in ns. The ECO databases before their pass were
extracted by hand with the same script. Every figure equals run 18's.

=============================== ============ ============ ============ ============
database                        setup before setup after  hold before  hold after
=============================== ============ ============ ============ ============
partition, detailed route       +0.128       +0.128       -0.486       -0.486
partition, ECO                  +0.201       +0.201       -0.188       -0.188
top, detailed route             +0.311       +0.311       -0.335       -0.335
top, first ECO round            +0.403       +0.403       -0.322       -0.322
top, second ECO round           +0.322       +0.322       -0.322       -0.322
=============================== ============ ============ ============ ============

At sign-off the partition has +0.113 ns of setup at the slow corner and
+0.028 ns of hold at the fast one, and the top +0.132 ns and +0.049 ns, as
in run 18. The ECO's reports with the fast corner's derates gave +0.038 ns
(partition) and +0.049 ns (top, second round) of hold. The partition's
stages repeat run 18's to the byte count of their databases; the top's
differ only where the pass widened the stubs and where the second round's
pad buffer net now carries the trunk rule. The worst paths are in the run
19 worst paths record.

The trunk rule by database
==========================

The trunk figures by database and class, in um off the rule, from
``scripts/signoff/trunk_rule.tcl`` as ``make signoff`` ran it, against run
18. No database has a pair closer than the trunk spacing.

=============================== ================ ================ ====== ========== ======= =======
database                        run 19           run 18           ECO    pin access delay   minimum
                                off (nets)       off (nets)                         chain   width
=============================== ================ ================ ====== ========== ======= =======
partition routed, after pass    87.78 (12)       87.78 (12)       0      87.78      0       0
partition final, after pass     66.06 (9)        66.06 (9)        0      66.06      0       0
top routed, after pass          163.25 (15)      168.53 (19)      0      89.08      74.17   0
top first round, after pass     274.02 (11)      about 280 (15)   200.40 37.02      36.60   0
top final, after pass           73.62 (10)       110.77 (14)      0      37.02      36.60   0
=============================== ================ ================ ====== ========== ======= =======

The trunk lengths are 45.02 mm in the partition and 69.03 mm at the top.
The minimum-width class, 4.80 to 5.28 um on four nets at the top in run
18, is gone from every database: the four stubs were laid at the trunk
width at the route stage and the three that each ECO round routed again
after it. The ECO class of the top's final database, 32.34 um on
``clknet_pinpad_u_channel1_0`` in run 18, is gone too, since that net now
carries the trunk rule. The first round's pass left 200.40 um of ECO wire
on one net, which the second round routed again on the trunk layers, as in
run 18.

The groups left
===============

The passes' groups left by cause, counted from their log lines, are given
in the following table. The counts equal run 18's at every pass.

=============================================== ========== ========== ========== ========== ==========
cause                                           partition  partition  top        top first  top
                                                route      final      route      round      final
=============================================== ========== ========== ========== ========== ==========
the new path within the trunk spacing of the    7          6          5          5          4
net's own metal
another trunk net's wire at the pin             5          3          5          4          4
no grid path within 5 um                        0          0          3          1          1
no Via1 point within the pin                    0          0          2          1          1
=============================================== ========== ========== ========== ========== ==========

The groups left in the final databases, from the last pass's log of each
level (``python3 scripts/analysis/trunk_left.py
build/scp_channel/logs/eco_trunk.log build/enping_scp/logs/eco2_trunk.log``):

===========  ==========  ==============================================================  ============================================================  =======  =======  ======================================================
Level        Stage       Net                                                             Pin                                                           x um     y um     Cause
===========  ==========  ==============================================================  ============================================================  =======  =======  ======================================================
enping_scp   eco2_trunk  ``_23645_``                                                     clkbuf_0__23645_/A                                            386.40   1615.74  own metal too close on the grid path
enping_scp   eco2_trunk  ``_23648_``                                                     u_ref_frontend.u_resampler.cell_2254/GCLK                     458.88   1618.68  no stack fits on the pin: another trunk net
enping_scp   eco2_trunk  ``clknet_1_0_0_clk_core_regs``                                  clkbuf_1_0_0_clk_core_regs/X                                  510.24   1256.64  no stack fits on the pin: no Via1 point within the pin
enping_scp   eco2_trunk  ``clknet_1_1_0__08442_``                                        clkbuf_3_5_0__08442_/A                                        450.24   652.26   own metal too close on the grid path
enping_scp   eco2_trunk  ``clknet_2_2_0__21412_``                                        clkbuf_5_17_0__21412_/A                                       193.92   1313.40  own metal too close on the grid path
enping_scp   eco2_trunk  ``clknet_3_2_1_clk_core_regs``                                  clkbuf_4_4_0_clk_core_regs/A                                  761.28   591.78   no stack fits on the pin: another trunk net
enping_scp   eco2_trunk  ``clknet_gatepad_u_ref_frontend_u_hilbert_filter_cell_6299_0``  clkbuf_gatepad_u_ref_frontend_u_hilbert_filter_cell_6299_1/A  288.96   1196.58  own metal too close on the grid path
enping_scp   eco2_trunk  ``delaynet_155_clk_core``                                       delaybuf_156_clk_core/A                                       497.28   867.30   no grid path fits
enping_scp   eco2_trunk  ``delaynet_158_clk_core``                                       delaybuf_159_clk_core/A                                       518.40   871.50   no stack fits on the pin: another trunk net
enping_scp   eco2_trunk  ``delaynet_160_clk_core``                                       delaybuf_160_clk_core/X                                       518.88   867.72   no stack fits on the pin: another trunk net
scp_channel  eco_trunk   ``_16081_``                                                     u_output_stage.cell_426/GCLK                                  2159.52  294.00   own metal too close on the grid path
scp_channel  eco_trunk   ``_20456_``                                                     clkbuf_0__20456_/A                                            696.48   357.42   own metal too close on the grid path
scp_channel  eco_trunk   ``_20471_``                                                     clkbuf_0__20471_/A                                            429.12   277.62   own metal too close on the grid path
scp_channel  eco_trunk   ``_20474_``                                                     u_segment_buffer.cell_2079/GCLK                               410.40   233.52   no stack fits on the pin: another trunk net
scp_channel  eco_trunk   ``_20481_``                                                     clkbuf_0__20481_/A                                            398.40   319.62   own metal too close on the grid path
scp_channel  eco_trunk   ``clknet_0__06986_``                                            clkbuf_3_4_0__06986_/A                                        1801.92  202.02   no stack fits on the pin: another trunk net
scp_channel  eco_trunk   ``clknet_0__15724_``                                            clkbuf_3_7_0__15724_/A                                        1669.92  232.26   no stack fits on the pin: another trunk net
scp_channel  eco_trunk   ``clknet_3_2_0__13220_``                                        clkbuf_4_4_0__13220_/A                                        1077.12  319.62   own metal too close on the grid path
scp_channel  eco_trunk   ``clknet_3_5_0__06986_``                                        clkbuf_4_11__f__06986_/A                                      1814.40  194.46   own metal too close on the grid path
===========  ==========  ==============================================================  ============================================================  =======  =======  ======================================================

The same nets were left in run 18's final databases, whose partition is
the same as run 19's, and the analysis of trial 19d read each of them
there. In the partition, ``_16081_``, ``_20456_``, ``_20471_``, ``_20481_``
and ``clknet_3_2_0__13220_`` offer one Metal4 track at the pin, which a
neighbouring trunk column (the root buffer's own output for ``_16081_``) or
a supply via stack on the next rail closes a little way on, so the path
steps one track and lies 0.175 to 0.18 um from its own stack's pad.
``clknet_3_5_0__06986_`` has two loads one above the other 0.96 um apart in
x, which share no track. ``_20474_`` and ``clknet_0__15724_`` have another
trunk net's column over the pin, in the second case the same buffer's
output, whose two pieces split at a via stopped the pass from moving it.
``clknet_0__06986_`` is crossed by the Metal3 jog of the same buffer's
output net, ``clknet_3_5_0__06986_``. At the top, ``_23645_``,
``clknet_1_1_0__08442_``, ``clknet_2_2_0__21412_`` and the Hilbert filter's
pad net are one-track steps of the same kind (for ``_21412_`` a pad that
lies inside the net's own column, which the own-metal test still
measured), ``_23648_`` and ``clknet_3_2_1_clk_core_regs`` lie between two
other trunk spines, ``clknet_1_0_0_clk_core_regs`` is crowded by two trunk
columns (its reason, no Via1 point, is wrong: the nested search of a
displacement reset the blockers that name the cause), and the three
delay-chain nets pass each other's pins because the route stage's
legalization turned the chain's mirrored buffers back to their rows'
orientation (trial 19c). The fixes that trial 19d tried in the pass, and
the placement moves of trials 19b and 19c, are described above; none is in
release 1.2.

Band density and global-route overflow
======================================

``scripts/analysis/band_density.tcl`` on the partition's final database::

   cells   5585, 116546 um2, 62.7 % of the free sites, 58.0 % of the band
   fill    7013, 69423 um2, 37.3 % of the free sites

The route stage's log does not print the global router's congestion
table, so the global route ran again by hand (``global_route
-congestion_iterations 50 -allow_congestion -verbose``, with the stage's
layers and trunk rules) on each level's ``groute.odb`` of the run. Both
gave no overflow::

   partition  Total  781897  171970  21.99%  0 /  0 /  0
   top        Total 1552887  246168  15.85%  0 /  0 /  0

What went unchecked
===================

* The global-route overflow comes from a rerun of the global router on the
  stage's database, not from the stage's own log.
* The metal density rules were not run by the sign-off command (its note
  ``density was not checked``), and the release runs did not run the kit's
  extra rules (the ``make signoff`` run did).
* The timing before each ECO pass comes from extractions run by hand with
  the flow's script on the ECO's database, not from a stage of the flow.
* Trials 19a to 19e ran on copies of earlier builds, some stages by hand;
  none of them is a sign-off. Trial 19d's pass change ran as a full pass
  stage on run 18's final databases only, and in the flow only in the
  first start, where it gained nothing.
* The ECO's antenna repair of a trunk net stopped with a signal 11 in
  trial 19e. It did not run in run 19, whose passes stripped no trunk net,
  so that path of the flow stays unproven.
