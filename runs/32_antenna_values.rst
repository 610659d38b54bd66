=====================================================
Run 32: antenna values on the partition's pins
=====================================================

Run 31 left three gates inside the partitions over the antenna ratio in the
top's GDS (runs/31_last_pass_antenna.rst): hold buffers at partition inputs,
which the top's antenna check and repair could not count, because
``write_abstract_lef`` gives the partition's pins no antenna values. This
record holds run 32 (``make signoff SIGNOFF_FLAGS=--record`` of commit
``e0adb6b`` from a clean checkout with an empty build folder), with the
abstract's pins given the gate and diffusion areas of the cell pins on their
nets (commit ``88b145e``), and trials 32t and 33t on copies of the build
folders of runs 31 and 32. Release 1.3 (run 31) is unchanged by them.

Before run 32
=============

The views stage of ``88b145e``, run by hand on run 31's final partition
database, gave 150 of the 151 signal pins values (``test_mode`` has no cell
pin on its net): inputs 0.1092 to 1.4508 um2 of gate, outputs 1.4136 um2 of
diffusion. With those values set on the partition master of run 31's final
top database, OpenROAD's ``check_antennas`` found no violation; on the net
into ``u_channel3/adc_data[0]``, whose gate the partition antenna check read
at 284.3, it read 197.14 on Metal3 against 200. A partial metal area set on
that partition pin (``addPartialMetalAreaEntry``, 10 um2 on Metal2, then on
Metal3) left 197.14 unchanged: the installed checker does not count a block
pin's own wire, so the partition's Metal1 and Metal2 to the gate (about 76
of the 284.3) cannot reach the top's check by the abstract.

Run 32 (commit ``e0adb6b``)
===========================

Started 15:34, ended 18:33 (make's status 2). The partition's flow repeated
run 31's; only its abstract changed, and its timing views are byte for byte
run 31's. ``SIGNOFF PASS scp_channel: 30 passed`` (setup +0.100 ns, hold
+0.045 ns).

At the top, the route stage's antenna repair found 74 violations at first,
against 83 in run 31, and put no diode on a net of a partition pin, against
9 in run 31 (on nets driven by partition outputs, which the abstract had
given no diffusion). From there the top's layout differs from run 31's:

============================= ======================================================
top stage                     result
============================= ======================================================
first ECO round               106 nets routed again; setup +0.075 ns, hold -0.102 ns
                              (own timing), 40,056 cells
second ECO round              153 nets routed again; setup -0.023 ns, hold -0.006 ns
                              (own timing), 0 nets over the antenna ratio, 40,125 cells
last trunk pass               101 pins straightened on 47 nets, no trunk net put over
                              the ratio by the straightening; ``clknet_spine_partitions``
                              restored without its new diode in the antenna round;
                              1 net over the antenna ratio
============================= ======================================================

* ``SIGNOFF FAIL enping_scp (not signed off): 30 passed; failed: antenna``:
  ``clknet_spine_partitions`` on Metal4 at ``clkbuf_pin_u_channel2/A``,
  ratio 242.63 against 200. Setup +0.133 ns, hold +0.025 ns, cell area
  570,282 um2, 178.1 mW. DRC, LVS and the router's check passed.
* Own checks: flat timing failed at the fast corner, hold -0.005 ns at 4
  endpoints, the top's output ports ``status_segment[2]``, ``[3]`` and
  ``[5]`` among them (setup +0.009 ns at the slow corner); the clock tree
  passed (clk_core insertion 2.785 ns, skew 0.546 ns slow, 0.402 typical,
  0.322 fast; clock pin slew 0.332 ns); derates, the top's Liberty check,
  gate offset, TopMetal2 spacing, scan shift and the four-state reset
  simulation passed. Utilization (53.79%) and the trunk rule failed; the
  top's final database has 44.87 um of 43 mm off the rule on 8 nets (41.39
  um below Metal4 at a pin's via stack, 3.48 um laid by an ECO round),
  against 118.29 um in run 31.
* The partition antenna check failed on one gate of the three: ``u_channel0``
  ``cor_freq[4]`` at 207.4, the same figure as in run 31 (Metal3 192.8,
  Metal2 10.8, Metal1 3.9). The other two were under the ratio.

The cause of the top's miss was read on the second ECO round's database:
``clknet_spine_partitions`` has no wire there (``clknet_tap_registers_gates_0_0_1``
neither). The round's antenna repair gave that trunk net a diode, which
takes its wire away, and the round's detailed route did not route it again,
while the round reported 0 nets over the ratio, since a net without wire is
not counted. The last trunk pass then routed the net with its own router,
its antenna round gave it a diode again, and the pass restored the routed
wire without it, as it does for every trunk net whose wire the repair takes.
In run 31's second ECO round every net had its wire.

Trial 32t: the partition's input diodes
=======================================

Commit ``eb93e93`` has the partition's ECO put a ``sg13g2_antennanp`` on each
signal input's net at its pin, so that the gate is protected at every metal
step whatever the top's wire, and the abstract gives the pin the diode's
diffusion area. By hand on run 31's routed partition: 111 diodes, legalized
at most 43 um from the pin. ``make signoff`` of ``eb93e93`` then ran on a
copy of run 31's build folder, from the partition's ECO on, beside run 32:

* The partition's ECO placed 111 diodes; its own timing: setup +0.045 ns
  (+0.078 ns in run 31), hold -0.017 ns (+0.032 ns with the fast corner's
  derates). ``signoff run signoff/scp_channel.toml`` passed (``SIGNOFF PASS
  scp_channel``).
* The top's second ECO round again left ``clknet_spine_partitions`` without
  wire, and the last trunk pass ended with 2 nets over the antenna ratio
  (``clknet_spine_partitions``, restored three times without its diode, and
  ``clknet_u_phase_estimator_cell_5774_0_7``).
* ``make signoff-partition-antenna`` passed on the trial's GDS: no gate
  shape inside a partition over the ratio. It listed 18 gate shapes over it
  outside the partitions (ratios up to 433.2 on Metal4), among them those
  of the two trunk nets above, which it leaves to the sign-off command's
  antenna check.
* ``signoff run signoff/enping_scp.toml`` on the trial's build: ``SIGNOFF
  FAIL enping_scp (not signed off): 30 passed; failed: antenna, record``.
  The antenna misses are the two nets above, ``clknet_u_phase_estimator_cell_5774_0_7``
  on Metal4 at ``u_phase_estimator.cor_phase[21]$_DFF_PN0_/CLK`` (431.64)
  and ``clknet_spine_partitions`` at ``clkbuf_pin_u_channel2/A`` (331.65);
  the record miss is 5,109 excepted endpoints against run 31's recorded
  5,101 (34,398 timed endpoints against 34,394). Setup +0.139 ns, hold
  +0.026 ns; DRC, LVS and the router's check passed. The trial was stopped
  after the top's sign-off, so the own checks after it (flat timing, clock
  tree, derates, the top's Liberty check) did not run on it.

Trial 33t: a restart of the last trunk pass
===========================================

A version of the last trunk pass that lists a trunk net left over the ratio
after being restored without its diode, and starts again giving the listed
nets their wires from before the pass, ran by hand on a copy of run 32's
build. Its first start listed ``clknet_spine_partitions``; its second found
no wire of that net from before the pass to give back, since the second ECO
round had left it without wire. The trial was stopped and the change was
not kept.

Open after these runs
=====================

* The top's ECO can leave a trunk net without wire after its antenna round
  and report no net over the ratio (runs 32 and trial 32t); the last trunk
  pass then ends with that net over the ratio. This fails the top's sign-off
  at the flow of ``e0adb6b`` and later. Release 1.3 (run 31) had no such
  net.
* Flat hold at the top's ``status_segment`` output ports, -0.005 ns at the
  fast corner in run 32.
* The partition antenna check (one gate in run 32), the partition's
  utilization and the trunk rule, as before.
