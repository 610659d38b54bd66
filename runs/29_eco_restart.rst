=============================================================
Runs 29 and 30: the top's ECO past a pin without access point
=============================================================

Run 28 signed off the partition, but its top stopped in the second ECO round
on a pin without access point (runs 25 to 28 record). This record holds the
trials on run 28's build, run 29 (``make signoff SIGNOFF_FLAGS=--record`` of
commit ``b43a07a`` from a clean checkout with an empty build folder), run 30
(the same of commit ``68b9888``) and run 29b, the sign-off part of ``make
signoff`` again on run 29's build.

Trials on run 28's build
========================

Each trial ran on a copy of the checkout on run 28's build folder, by hand,
with the stage's own environment.

* Pin access. On the first ECO round's database the detailed router stopped
  on ``clkbuf_tap_registers_gates_0_0_1/X`` with DRT-1231 within seconds of
  its first iteration, whether the trunk net's stored wire was fixed or
  routed. With that net's wire cleared before an incremental global route,
  the router routed it. A second ``detailed_route`` in the session after the
  stop read 11,092 violations in its first iteration: the router keeps its
  own copy of the design, so the way out is a new session.
* The second ECO round, started again with that net listed for clearing
  (commit ``ca2adf3``): the router routed past the pin but stayed at 6
  violations from its fourth iteration on, all Metal2 shorts between the
  kept trunk net ``clknet_tap_registers_gates_2_0_2`` and the nets ``_15235_``,
  ``net15704`` and ``_15511_``. The first round had routed that new trunk
  net (a clock pad delay cell's) with a Via2_XX, whose Metal2 pad is 0.29 um
  wide across Metal2's tracks, between the Via1 pads of two pins of
  ``u_position_generator.cell_934`` 0.48 um apart, overlapping each by
  5 nm, and had reported no violation. With the trunk wire fixed the pins'
  nets could not move.
* The round again with kept trunk nets that touch another net's metal
  cleared (commit ``b43a07a``): 4 trunk nets were cleared (the pin's net
  among them, so no start stopped), and the router reached no violation
  after four iterations and after its antenna round. Its own timing: setup
  +0.130 ns, hold +0.011 ns (+0.041 ns with the fast corner's derates), no
  net over the antenna ratio. The trunk pass after it ended with no router
  violation and one net over the antenna ratio: ``clknet_spine_partitions``,
  which its antenna round had restored without its two new diodes.
* The same trunk pass with a restore of the wire from before the pass
  (commit ``68b9888``) restored ``clknet_spine_partitions`` so, clearing the
  signal net ``partition_cor_freq[52]`` that touched it, and ended with no
  net over the ratio and no router violation. Run 30 shows that this was not
  enough (below).

Run 29 (commit ``b43a07a``)
===========================

Started 21:38, ended 00:13 (make's status 2). The partition's flow repeated
run 28's (the same final netlist and timing: setup +0.078 ns and hold
+0.032 ns in the ECO's own timing with the fast corner's derates). The top
was built:

============================= ======================================================
top stage                     result
============================= ======================================================
first ECO round               101 nets routed again, no kept trunk net touching another
                              net, no start stopped; setup +0.125 ns, hold -0.011 ns
                              (+0.006 ns with the fast corner's derates)
trunk pass after it           stopped on DRT-1231 at ``clkbuf_tap_registers_gates_0_0_1/X``;
                              the round's database went on without the pass
second ECO round              110 nets routed again, 4 of them trunk nets touching
                              another net, no start stopped; setup +0.130 ns, hold
                              +0.011 ns (+0.041 ns), 0 antenna nets, 40,099 cells,
                              cell area 569,194 um2
last trunk pass               94 pins straightened on 39 nets, 11 groups left;
                              ``clknet_spine_partitions`` restored without 2 diodes
                              in both antenna rounds; 1 net over the antenna ratio
============================= ======================================================

The sign-off runs of run 29 do not count:

* The partition's ``signoff run`` stopped at once with ``SIGNOFF ERROR:
  .../signoff/scp_channel holds files that signoff did not write``. A first
  start of run 29 had been stopped at 21:38 and its build folder removed and
  made again under the same path; that start's partition sign-off run, which
  runs beside the top's flow, was not stopped with it and wrote its
  tracebacks into the new folder at 21:41. The own checks that read the
  partition's sign-off folder (flat timing, clock tree, derates, the top's
  Liberty check) then failed for want of it.
* The top's ``signoff run`` passed every check that it reached but the
  antenna check (``clknet_spine_partitions`` on Metal4 at
  ``clkbuf_pin_u_channel0/A``, ratio 239.80 against 200), and was then killed
  by the kernel's out-of-memory killer (status 137), with run 30 and a
  release run beside it. Its DRC, LVS and the checks after them did not run.

Run 30 (commit ``68b9888``)
===========================

Started 22:37 beside run 29, stopped by hand at 01:04 once its top sign-off
had failed. The partition gave ``SIGNOFF PASS scp_channel`` (30 passed,
setup +0.100 ns, hold +0.045 ns), its random-start
reset runs passed, and ``signoff run signoff/scp_channel.toml --release``
on its build passed (``SIGNOFF PASS scp_channel: 31 passed``). Its final
netlist, abstract and timing views are byte for byte those of run 29; its
database, GDS and extraction files differ from run 29's, and were not
compared further.

The top's last trunk pass ended with no net over the antenna ratio, and its
sign-off passed antenna, slack (60 of 60), electrical, parasitics and the
other checks up to mutants, but failed two on one short::

   FAIL  routing      4 of 6 items passed
         fail shorts: 1 shorts: clknet_spine_partitions to partition_cor_freq[52] on Metal3 at 859.680 879.060 um
   FAIL  lvs          10 of 11 items passed
         fail shorts: 1 shorts: partition_cor_freq[52] [u_channel2/cor_freq[20] (2090.08, 878.90)] with clknet_spine_partitions [clkbuf_pin_u_channel0/A (863.76, 2039.31)]

That is the signal net that the restore cleared, laid again by the pass's
router onto the restored wire, which that router reported clean. The router
keeps its own copy of the design for the rest of the session and writes it
back over wires edited in between; that its copy did not hold the restored
wire is the likely cause, not established by a trial. Commit ``dc5a80e``
takes the restore back, so the flow is again that of ``b43a07a``.

Run 29b: sign-off on run 29's build
===================================

At 01:04 the partition's and the top's sign-off folders, the own checks'
folder and the sign-off logs of run 29 were removed, and ``make signoff
SIGNOFF_FLAGS=--record`` was run again in run 29's checkout. Every stage's
content stamp held, so nothing was built again, and the sign-off runs, the
random-start reset runs and the own checks ran on run 29's databases, with
no other run beside them. It ended at 02:19 with make's status 2:

* ``SIGNOFF PASS scp_channel: 30 passed`` (setup +0.100 ns, hold +0.045 ns),
  and the six random-start reset runs of each level passed.
* ``SIGNOFF FAIL enping_scp (not signed off): 30 passed; failed: antenna``,
  setup +0.173 ns, hold +0.044 ns, 34,394 timed endpoints, cell area
  569,910 um2. The only miss is ``clknet_spine_partitions`` on Metal4 at
  ``clkbuf_pin_u_channel0/A`` (ratio 239.80, at most 200). DRC, LVS, the
  router's check, IR drop, mutants, faults and levels passed.
* Own checks: flat timing passed in every mode and corner (setup +0.067 ns
  at the slow corner, hold +0.003 ns at the fast one); the clock tree
  passed (clk_core insertion 2.711 ns and skew 0.483 ns at the slow corner,
  0.357 typical, 0.288 fast; worst clock pin slew 0.275 ns); derates, the
  top's Liberty check against flat timing, gate offset, TopMetal2 spacing,
  scan shift and the four-state reset simulation passed, each with its bad
  input failing as it must. Utilization failed (53.79% against 53%), and
  the trunk rule failed:

  ====================================== ============ ============= ======
  database                               trunk mm     off rule um   nets
  ====================================== ============ ============= ======
  partition, routed                      41.93        111.30        14
  partition, final                       41.44        64.83         11
  top, routed                            45.62        162.25        16
  top, after the first ECO round         41.46        202.09        17
  top, final                             43.43        97.89         9
  ====================================== ============ ============= ======

  None of it is below the trunk width; in the top's final database 56.79 um
  is below Metal4 joined to a pin's via stack on 7 nets and 41.10 um was laid
  by an ECO round on 2 nets.

The figures above are from this re-run, not from a run from a clean
checkout, because run 29's own sign-off was spoiled as told above.
``runs/signoff.csv`` keeps release 1.2's figures, since no release was made.

Open after these runs
=====================

* The top's antenna: the last trunk pass of each level restores a trunk net
  that its antenna repair takes without the new diode, and no ECO follows.
  A restore of the wire from before the pass has to be routed in a session
  of its own (run 30).
* The partition's utilization and the trunk rule, as before.
