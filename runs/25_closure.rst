===============================================
Runs 25 to 28: closure of the four-tap layout
===============================================

Run 24 left the partition at setup -0.006 ns and hold -0.013 ns and the top
with two nets over the antenna ratio and three clock pins over the clock
slew limit (runs 22 to 24 record). Runs 25 to 27 were started from clean
checkouts with empty build folders and stopped or failed on the way; run 28
is the ``make signoff SIGNOFF_FLAGS=--record`` of commit ``cba7bea`` from a
clean checkout with an empty build folder.

Causes found in run 24
======================

* The gate delay step put a 0.23 ns buffer (fast corner) ahead of
  ``u_pipeline_gate`` for 0.015 ns of enable slack. Its worst enable path
  starts at ``rst_n``, whose input delay counts from a reference register
  behind that same gate, so the registers behind the gate all moved later
  and the enable barely gained. The four fast-corner hold misses of run 24
  (``u_output_stage.fifo_entry`` into ``u_nco`` scan inputs) cross from the
  channel branch into the delayed one.
* The hold repair after the setup repair put an ``sg13g2_dlygate4sd3_1``
  (0.79 ns at the slow corner) on ``fft_tready`` into
  ``u_output_stage.ready_q`` for 0.03 ns of hold; that input then missed
  setup by 0.006 ns at sign-off.
* A gate delay buffer that did not help was taken out, and the reconnected
  clock net lost its extracted parasitics: the gate's enable then read
  -0.267 ns in place of -0.146 ns for the rest of the ECO.
* At the top, the fanout split of the second ECO round gave the register
  spine buffer a twin at its moved sinks' middle, on the short net of the
  delay cell that drives the spine buffer: 0.564 ns of slew at the twin's
  input. The last trunk pass stopped its antenna rounds after a round that
  restored one trunk net, and left ``net4150`` over the ratio.
* The bad inputs of two own checks were stale: the gate offset check's moved
  a root buffer that the clock stage holds FIRM (ODB-0359), and the trunk
  check's routed only trunk nets into buffers and inverters, so the nets
  into gates and delay cells read as unrouted (87 faults for 3 planted).

The mends are in commits ``f80533c``, ``4e0dfbb``, ``574715b`` and
``cba7bea``: a gate whose worst enable path is launched from behind it (for
a port, from any reference register that the session's constraint readings
chose) gets no delay; hold buffers keep the setup repair's 0.1 ns margin; a
trial buffer's removal reads the routed extraction again; a twin of a held
driver stays beside it; antenna rounds go on while nets other than restored
trunk nets are over the ratio; and the two bad inputs are made as the
checks now define them.

Run 25 (commit ``f80533c``)
===========================

A trial of the top's second ECO round and its trunk pass with these mends,
on run 24's first-round database, split the spine with the twin beside its
driver, restored no trunk net, and left no net over the antenna ratio
after a second antenna round (``net4150`` had stayed over it after the
first).

In the clean run the gate delay step stopped on every gate (a port has no
``object_type`` property in this timer) and put in no buffer. The partition
then signed off (``SIGNOFF PASS scp_channel``, setup +0.080 ns at
``fft_tready`` into ``u_output_stage.cell_417/GATE``, hold +0.048 ns). The
top's first ECO round stopped in its trunk pass: the router found no access
point on ``clkbuf_tap_registers_gates_0_0_1/X`` (DRT-1231), a trunk driver
that the pass had left as the ECO routed it. Commit ``cba7bea`` lets the
stage's input go on without the pass on that error alone, and says so in
the log; on run 25's database the pass stopped after 3 minutes and the
ECO's database, DEF and netlist went on.

Runs 26 and 27
==============

Run 26 (commit ``4e0dfbb``) put a buffer ahead of ``u_pipeline_gate``
again, because the ECO reads the constraints at every change of mode and
the reference register of ``rst_n`` was chosen twice, differently; it was
stopped at the partition's ECO. Run 27 (commit ``574715b``) left that gate
to the setup repair, but its trial buffers at ``u_channel_gate`` and
``u_resampler_gate`` left their enables 0.12 ns worse after removal; it was
stopped at the partition's ECO for commit ``cba7bea``.

Run 28 (commit ``cba7bea``, make signoff)
=========================================

Partition
---------

The partition synthesized to 27,567 cells. The route stage's trunk pass
straightened 507 pins on 233 nets and left 10 groups. The ECO put one
buffer ahead of ``u_output_stage.cell_417`` (enable slack 0.065 to
0.171 ns), left ``u_pipeline_gate`` to the setup repair (its enable launched
from behind it), took out its trial buffers at ``u_resampler_gate`` and
``u_channel_gate`` with their slack read back at -0.146 and +0.145 ns, put
one buffer in for the clock window, split no clock net and put in 30 hold
buffers. Its own final timing read setup +0.078 ns and hold -0.017 ns.
Sign-off::

    SIGNOFF PASS scp_channel: 30 passed; not applicable: frozen, rebuilt, levels, record

with setup +0.100 ns (``fft_tready`` into ``u_output_stage.cell_417/GATE``,
slow corner), hold +0.045 ns (``u_nco.lookup_valid`` into
``u_nco.lookup_payload[16]`` SCD, fast corner), 34,231 placed cells and a
utilization of 53.79%.

Top
---

The top synthesized to 31,766 cells. Its first ECO round ended at setup
+0.125 ns and hold -0.011 ns in its own timing (+0.006 ns with the fast
corner's own derates), with no net over the antenna ratio and 40,051
cells. In that round the router laid the trunk net
``clknet_tap_registers_gates_0_0_1`` again at minimum width, with its Via1
on the driver's X pin at (708.2, 344.8) um, beside the VSS via stack of a
TopMetal1 strap; at the route stage the pass had reached that pin at
(702.2, 346.9) um. The two router sessions that followed found no access
point on ``clkbuf_tap_registers_gates_0_0_1/X``::

    [ERROR DRT-1231] Pin clkbuf_tap_registers_gates_0_0_1/X does not have access point

The first round's trunk pass stopped so, and its input went on without the
pass, as commit ``cba7bea`` provides. The second ECO round then stopped in
its own detailed route on the same pin (``eco.tcl``, line 891), so the top
has no final database in run 28::

    signoff: the top was not built, so its sign-off, its reset runs and the
    own checks, which read it, were not run

The partition's random-start reset runs and their bad input passed. Run
28's ``--record`` wrote the partition's figures into ``runs/signoff.csv``;
they are not committed, because the top has none, and the file keeps run
19's.
The top's sign-off, its reset runs, flat timing, the clock tree, the trunk
rule, utilization, gate offset and every other own check were not run in
run 28, and their last figures are run 24's. The cause of the lost access
point (the minimum-width reroute of a trunk net by the ECO's router, and
why the next sessions see no access point where the ECO's own did) is not
established. ``pin_access`` alone on the first round's database, in a
session of its own, found access points for every pin, with the trunk nets'
wires as stored, written FIXED, and FIXED and fenced as the pass and the
ECO route them; so the stop comes from the detailed router's own run, which
was not taken further in this session.

What run 28 leaves
==================

=========================== ================================ ==========================
item                        run 24                           run 28
=========================== ================================ ==========================
partition sign-off          FAIL: setup -0.006, hold -0.013  PASS: setup +0.100, hold
                            ns                               +0.045 ns
partition placed cells      34,235                           34,231
partition utilization       53.79%                           53.79%
top                         FAIL: setup -0.023 ns, 2         not built: second ECO round
                            antenna nets, 3 clock pins over  stopped on DRT-1231
                            the slew limit
=========================== ================================ ==========================
