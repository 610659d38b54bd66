==========================================================
Run 35: utilization with the antenna diodes, shared ties
==========================================================

Run 33's partition signed off at 52.96% by the project's utilization
check, which left out the antenna diodes. The specification's section 9.1
leaves out fill only: counted with its 133 diodes (724 um2) the partition
was at 53.02%, over its 53% target. At the top, a clean ``make signoff``
of commit ``2fb528a`` failed on hold at the fast corner (-0.053 ns, 12
endpoints into the overlap correlator's scan inputs), on the capacitance
of one SRAM output (``u_overlap_correlator.u_store_even.u_ram/B_DOUT[26]``,
64.2 fF against 64 fF) and on three recorded figures. This record holds
run 35, one layout for both: commit ``6b9a3d1`` (the top's third ECO
round), ``3c51207`` (utilization counts the antenna diodes) and
``2523666`` (shared tie cells).

The utilization check
=====================

The project's check (``scripts/signoff/utilization.tcl``) and the flow's
design summary (``flow_design_summary``) left out the master class ``CORE
ANTENNACELL`` with fill, decap and spacer cells. Both now count it. The
check's bad inputs gain a partition cut from the clock-tree database to
52.90% without antenna diodes, with 954 diodes (0.40% of that core) placed
on it: the check fails on it with 53.30% over 53%. The check before the
change, run on the same database, gave 52.90% and no partition fault.

The tie cells
=============

Run 33's partition held 2,059 ``sg13g2_tiehi`` and 386 ``sg13g2_tielo``
cells, one a constant pin, 17,745 um2 in all: the floorplan gives each load
its own tie cell, and most of them hold the reset pins of the flip-flops
without reset high. After global placement, ``flow/lib/tie_share.tcl``
now groups the loads of each kind by a 40 um grid and, inside a grid
square, in runs of at most eight along x (the kit's Liberty
``default_max_fanout``), keeps one tie cell a group at its loads' mean
place and removes the others. The global placement itself is the same.

Run 34 (``make`` of the partition at commit ``6b9a3d1`` on an empty build
folder, the partition alone, stopped with the session that ran it) gave
the partition of run 33 again. Its floorplan database served to try the
tie sharing: 504 tie cells stayed for the 2,445 pins and 1,941 went, and
the placed stage came out 14,087 um2 smaller with the same port buffers,
electrical repair and setup repair (2,216 + 582 buffers, 72 cells resized).

Run 35
======

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``2523666`` with an empty build folder, started 03:17, 8 threads a stage.

================= ========================================================
partition stage   result
================= ========================================================
global placement  446 ``sg13g2_tiehi`` kept for 2,059 pins, 58
                  ``sg13g2_tielo`` for 386
clock tree        31,422 cells, 480,121 um2, 51.4%; setup -0.007 ns
global route      31,598 cells, 483,142 um2, 51.7%; setup -0.124 ns
                  after repair; no overflow
ECO round 1,      stopped after antenna round 1:
first start       ``clknet_tap_channel_gates_1_0_1`` without wire
ECO round 1,      7 antenna diodes at that net's gates, 111 at the signal
second start      inputs, one clock window buffer, 41 hold buffers; 0 nets
                  over the antenna ratio; setup -0.004 ns, hold +0.051 ns
                  with the fast corner's derates; 31,777 cells, 484,699 um2
ECO round 2       one tap buffer split for fanout (7 of 14 sinks), 2 hold
                  buffers, one delay cell, 16 nets routed again, 0 nets
                  over the antenna ratio; setup +0.122 ns, hold +0.051 ns
                  with the fast corner's derates; 31,781 cells, 484,788
                  um2, 51.8%
last trunk pass   16 pins straightened on 3 nets;
                  ``clknet_tap_channel_gates_1_0_1`` given its wire from
                  before the pass back; 0 nets over the ratio
================= ========================================================

* ``SIGNOFF PASS scp_channel: 29 passed`` (setup +0.143 ns, hold +0.051
  ns; 27,002 timed endpoints; 26,927 synthesized cells; cell area 484,790
  um2 with the antenna diodes; 34.11 mW; 140.06 MS/s in the bench's
  workload run). ``--record`` wrote these figures into the run's
  ``runs/signoff.csv``.
* ``signoff run signoff/scp_channel.toml --release`` on the same build,
  with its own output folder: ``SIGNOFF PASS scp_channel: 30 passed``.
* ``signoff run signoff/scp_channel.toml`` on the same build from a
  checkout with release 1.3's ``runs/signoff.csv``: 29 passed, failed:
  record (cell area, power, synthesized cells and timed endpoints differ
  from release 1.3's, since the layout changed).
* The six random-start reset runs on the partition's final netlist passed
  (1,216 s), and their bad input failed as it must.
* The project's utilization check on the partition's final database, run
  by hand with its own output while the top was built (the top's database
  did not exist yet, so its channel part failed on the missing file):
  484,053 um2 of standard cells (31,646 instances), 735 um2 of antenna
  diodes (135) and 192,533 um2 of SRAMs over 1,308,088 um2 of core, 51.78%
  as section 9.1 counts it, against 53%.
* The trunk rule on the partition's routed and final databases, run by
  hand in the same way: 47.85 um of 41,420 um off the rule on 12 nets in
  the final database and 49.33 um of 41,648 um on 13 nets in the routed
  one, all of it below Metal4 at pins' via stacks (class ``pin_access``),
  none below the trunk width. Release 1.3's partition: 64.8 um.

The top
=======

The top began at 05:55 on the partition's views.

================= ========================================================
top stage         result
================= ========================================================
placement         38,133 cells, 523,053 um2
clock tree        38,975 cells, 546,907 um2; setup +0.016 ns, hold
                  +0.021 ns
global route      39,282 cells, 550,170 um2; setup -0.178 ns after repair,
                  hold +0.029 ns; no overflow
first ECO round,  stopped after antenna round 1: four trunk nets without
first start       wire (``clknet_tap_registers_gates_0_0_1``,
                  ``clknet_tap_registers_gates_1``,
                  ``clknet_tap_registers_gates_2_0_1``,
                  ``clknet_spine_registers``)
first ECO round,  31 antenna diodes at the gates of the four listed nets,
second start      one tap buffer split for fanout (6 of 11 sinks), 26 hold
                  buffers; no net without wire after its detailed route, 0
                  nets over the antenna ratio; setup +0.023 ns, hold -0.072
                  ns (-0.030 ns with the fast corner's derates), 39,381
                  cells, 551,140 um2
second ECO round, stopped after antenna round 1: ``clknet_spine_partitions``
first start       without wire
second ECO round, 4 antenna diodes at the gates of ``clknet_spine_partitions``,
second start      47 nets newly on the trunk rule; running when the run
                  was stopped
================= ========================================================

Run 35 was stopped at about 09:00, in the second start of the top's second
ECO round, so that this record could be written and committed in the time
left. The rest of the top (that round, its extraction, the third round,
the last trunk pass, the GDS and views), the top's sign-off, its reset
runs, the project's own checks inside ``make signoff``, the top's release
run and ``make handoff`` did not run on this layout. The build folder holds
every finished stage, and ``make signoff SIGNOFF_FLAGS=--record`` at
commit ``2523666``, or a later commit with the same stage inputs, goes on
from the first stage that did not finish.

Open after this run
===================

* The top of this layout: not finished, not signed off. Release 1.3 (commit
  ``52e841f``) stays the last layout signed off at both levels.
* The top's hold at the fast corner and the capacitance at
  ``u_overlap_correlator.u_store_even.u_ram/B_DOUT[26]``, which failed in
  ``make signoff`` at commit ``2fb528a``, have not been measured on the
  three-round top; they stand in ``signoff/pending`` with that commit's
  figures, with the top's three recorded figures.
* ``runs/signoff.csv`` holds the partition's figures of this run and the
  top's of release 1.3 (run 31).
* The utilization check and the trunk rule ran by hand on the partition's
  databases only; the partition antenna check, flat timing, the clock tree
  check and the other own checks did not run on this layout.
* The top's first ECO round left hold at -0.030 ns with the fast corner's
  derates, which the later rounds are to repair.
* Three ECO rounds started again for trunk nets without wire after their
  first antenna round: the partition's first (one net) and the top's first
  (four) and second (``clknet_spine_partitions``).
