===================================================
Run 31: the last trunk pass keeps the antenna rule
===================================================

Run 29b failed the top's sign-off only on the antenna ratio of the trunk net
``clknet_spine_partitions``, which the last trunk pass had straightened and
its antenna round had restored without its new diodes; a restore of that
net's wire from before the pass after the pass's router had run shorted a
signal net (run 30, runs 29 and 30 record). Commit ``52e841f`` moves the
restore ahead of the router's first call: in the last pass of each level
(``TRUNK_LAST=1``), a trunk net that the straightening puts over the antenna
ratio gets its wire from before the pass back, fixed, before any detailed
route, and another net's wire within the layer's spacing of it is cleared so
that the router lays it again around the restored wire. This record holds
the trial of that pass on run 29's build, run 31 (``make signoff
SIGNOFF_FLAGS=--record`` of commit ``52e841f`` from a clean checkout with an
empty build folder), the release runs on its build and the partition antenna
check (commit ``d78a3c0``) run on that build afterwards.

Trial 31t on run 29's build
===========================

A copy of the checkout of ``52e841f`` on a copy of run 29's build folder ran
the top's last trunk pass by hand on run 29's second ECO round, with the
stage's own environment, 5 minutes. The pass gave
``clknet_spine_partitions`` its wire from before the pass back and cleared
no other net; its router ended with no violation and no net over the
antenna ratio. ``signoff run signoff/enping_scp.toml --only
antenna,routing,lvs,drc`` on its GDS and extraction passed all four (antenna
1 of 1, routing 6 of 6, LVS 11 of 11, DRC).

Run 31 (commit ``52e841f``)
===========================

Started 03:34, ended 06:16 (2 h 42 min, make's status 2 from the two own
checks below), at the pinned thread counts, with no other run beside it.

The partition's flow repeated run 29's: the same final netlist, abstract and
timing views, and the same geometry in its final DEF, in another order. Its
ECO's own timing: setup +0.078 ns, hold +0.032 ns with the fast corner's
derates; 34,220 cells, 53.8% utilization. Its last trunk pass put no net
over the antenna ratio.

The top:

============================= ======================================================
top stage                     result
============================= ======================================================
first ECO round               setup +0.125 ns, hold -0.011 ns (+0.006 ns with the
                              fast corner's derates), 0 antenna nets, 40,051 cells
trunk pass after it           stopped on DRT-1231 at ``clkbuf_tap_registers_gates_0_0_1/X``,
                              as in run 29; the round's database went on without the pass
second ECO round              setup +0.130 ns, hold +0.011 ns (+0.041 ns), 0 antenna
                              nets, 40,099 cells, cell area 569,194 um2
last trunk pass               1 trunk net over the antenna ratio after the
                              straightening given its wire from before the pass back
                              (``clknet_spine_partitions``), 0 nets within spacing of it
                              cleared; router to 0 violations in 4 iterations, 0 nets
                              over the antenna ratio, 14 diodes renamed
============================= ======================================================

The top's final geometry equals trial 31t's.

Sign-off and own checks
-----------------------

* ``SIGNOFF PASS scp_channel: 30 passed`` (setup +0.100 ns, hold +0.045 ns,
  27,567 synthesized cells, cell area 511,098 um2).
* ``SIGNOFF PASS enping_scp: 31 passed`` (setup +0.173 ns, hold +0.044 ns,
  34,394 timed endpoints, cell area 569,896 um2, 177.9 mW), with antenna,
  DRC, LVS and the router's check passing.
* The six random-start reset runs of each level passed.
* Flat timing passed in every mode and corner: setup +0.068 ns at the slow
  corner, hold +0.007 ns at the fast one (+0.075 ns typical). The flat
  clock tree passed: clk_core insertion 2.712 ns at the slow corner, skew
  0.484 ns slow, 0.358 typical and 0.288 fast; clk_laser insertion 0.833 ns,
  skew 0.388 ns; worst clock pin slew 0.275 ns slow, 0.226 typical, 0.191
  fast. The top's timing model was within 0.012 ns of flat timing at the
  slow corner and 0.007 ns at the fast one. Derates, gate offset (76 pairs
  in the partition, 58 at the top), TopMetal2 spacing, scan shift and the
  four-state reset simulation passed. Each bad input failed as it must.
* Utilization failed: 53.79% against 53%.
* The trunk rule failed. None of it is below the trunk width:

  ====================================== ============ ============= ======
  database                               trunk mm     off rule um   nets
  ====================================== ============ ============= ======
  partition, routed                      41.93        111.30        14
  partition, final                       41.44        64.83         11
  top, routed                            45.62        162.25        16
  top, after the first ECO round         41.46        202.09        17
  top, final                             43.43        118.29        10
  ====================================== ============ ============= ======

  In the top's final database 56.79 um is below Metal4 joined to a pin's via
  stack on 7 nets and 61.50 um was laid by an ECO round on 3 nets. Against
  run 29b (97.89 um on 9 nets), the 20.40 um more is the wire from before
  the pass that ``clknet_spine_partitions`` got back.

``runs/signoff.csv`` holds run 31's figures, written by its ``--record``.

Release runs
============

On run 31's build, ``signoff run signoff/scp_channel.toml --release`` gave
``SIGNOFF PASS scp_channel: 31 passed`` and ``signoff run
signoff/enping_scp.toml --release`` gave ``SIGNOFF PASS enping_scp: 32
passed``, each in an output folder of its own, one after the other.
``make handoff`` then wrote the hand-off views with their checksums.

Partition antenna check
=======================

``make signoff-partition-antenna`` (commit ``d78a3c0``) ran on run 31's
build after the release runs, 20 minutes at four threads. It runs the kit's
antenna deck, made stricter, on the top's GDS and counts the gates inside
the partitions, which the sign-off command's antenna check cannot count,
since the partition's abstract has no antenna gate area. It failed: 14 gate
shapes (7 gates) are over the ratio of 200, 6 shapes (3 gates) of them
inside a partition:

=========== ======================== ======= ==========================================
instance    partition input          ratio   wire
=========== ======================== ======= ==========================================
u_channel3  ``adc_data[0]``          284.3   Metal3 208.8, Metal2 71.6, Metal1 3.9
u_channel3  ``cor_phase[12]``        210.8   Metal3 193.8, Metal2 13.2, Metal1 3.9
u_channel0  ``cor_freq[4]``          207.4   Metal3 192.8, Metal2 10.8, Metal1 3.9
=========== ======================== ======= ==========================================

Each is a hold buffer at a partition input, reached by a long top-level
Metal3 wire whose driver joins it only on Metal4. Outside the partitions the
same deck lists two pins of the SRAM ``u_overlap_correlator.u_store_odd.u_ram``
(240.6 and 217.9) and two NAND2 gates of ``u_overlap_correlator`` (218.8 and
212.3), which the sign-off command's antenna check passed. The figures equal
those of the same check on trial 31t's GDS. The flow has no mend for it yet:
the top's antenna repair would need antenna gate area on the partition's
input pins in the abstract, or diodes at the partition inputs.

Open after this run
===================

* The partition antenna check: three gates inside the partitions over the
  ratio (above).
* The partition's utilization and the trunk rule, as before.
