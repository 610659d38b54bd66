===============================================================
Run 15: trunk pin access in the flow, and the top without it
===============================================================

Run: ``make signoff`` from a clean checkout of commit ``dc261ac`` with an
empty build folder, four threads for every OpenROAD stage and eight for
detailed routing, the ECO and the trunk pass, 2 h 57 min. The trials below
were made first, on run 14's databases in a separate folder. Run 15b then
rebuilt the top from its route stage on the same build folder at commit
``8f70252``, which takes the pass out of the top's flow (below).

Trunk pin access in the flow
============================

Commit ``dc261ac`` puts the pin access pass of the run 14 record into the
flow. ``flow/lib/trunk_route.tcl`` runs in an OpenROAD session of its own on
the route stage's database of each level, on the partition's ECO database
and on both of the top's ECO rounds, whose clock nets the ECO routes afresh.
The top's first round is extracted again after the pass, because the clock
table and the second round read its parasitics.

Three changes to the planner came from a diagnostic run on run 14's
partition routed database, which printed the first shape that blocked each
refused plan. Of the 215 groups with no straight path, 89 were refused
because the via stack's Metal4 pad lay within the spacing of the net's own
Metal4 wire on the next track. Such a pad is now accepted when a shape of
the plan fills the gap, which the Metal4 step from the pin to that wire
does. Every landing of a group is tried, nearest first, and a second pass
on a fresh index takes the pins that other trunk nets' jogs blocked in the
first.

The following table gives the pass on run 14's databases, run by hand with
eight router threads. Off-rule length is the trunk check's.

The first row is the pass as the run 14 record tried it, the others the
pass of ``dc261ac``.

=============================== ======= ========== ========== ====== ========== ======
database                        groups  off rule   off rule   trunk  router     time s
                                left    before um  after um   pairs  violations
=============================== ======= ========== ========== ====== ========== ======
partition route, first version  245     3,209      1,366      0      0          325
partition route                 169     3,209      1,251      0      0          433
partition ECO                   190     3,247      1,264      0      0          440
top final (second round)        233     4,988      2,722      0      0          456
=============================== ======= ========== ========== ====== ========== ======

The sign-off command's DRC (``signoff run --only drc``) passed on the GDS of
the partition's ECO database after the pass (3 of 3 items, 1,065 s). The
flow's own extraction and timing of that database gave the same worst
setup (+0.201 ns) and hold figures as before the pass.

The clean run
=============

The partition signed off with the pass in both of its routed databases::

  PASS  drc          3 of 3 items passed, 1147 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS scp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its setup slack fell from +0.103 to +0.038 ns and its hold slack from
+0.023 to +0.010 ns against run 14. The route stage's pass changed the
routed database that the ECO starts from, and the ECO's own final timing,
before the ECO's pass, was already -0.036 ns on the flow's extraction
against +0.023 ns in run 14.

The top failed five checks::

  FAIL  record       16 of 17 items passed, 0 s
          fail excepted_endpoints: 5085, recorded as 5067 (within 0.02)
  SIGNOFF FAIL enping_scp (not signed off): 26 passed; failed: antenna, parasitics, slack, clocks, record; not applicable: frozen, rebuilt, faults

======================= ==================================================================
check                   item
======================= ==================================================================
parasitics              6 of 35,921 loaded nets with no or partial parasitics, all trunk
                        nets (``_08483_``, ``clknet_0__08457__split1``, ``clknet_0__08470_``,
                        ``clknet_0__14117_``, ``clknet_2_1_0_clk_core_regs`` and one more)
antenna                 3 signal nets on Metal4 over the ratio of 200 (394.5, 201.7, 340.9)
slack                   hold -0.017 ns at the fast corner, ``fft_ch3_tready`` to
                        ``u_channel3/fft_tready``, 2 endpoints
clocks                  158.5 ps at ``channel_delay_data[53]$_DFF_PN0_/CLK`` at the typical
                        corner (at most 150 ps), 1 of 3,437 pins
record                  excepted endpoints 5,085 against 5,067 recorded by run 14
======================= ==================================================================

In the spread of ``_08483_`` the sign-off extraction joins the input of
``clkbuf_0__08483_`` to two vias and nothing else, while the database holds
the full stack on that pin (Via1, Via2 and Via3 at one point) and a
0.42 um Metal4 stub to a Via4 on the net's Metal5 wire, and the pass's own
connectivity test reads the net as connected. Sign-off's LVS passed on the
same top (11 of 11 items), so the metal is joined. The split lies in how
the extraction follows the wire's encoding: the pass writes every segment,
via and patch as a path of its own, without junctions. In each of the six
spreads the pins fall into two groups, for example the driver of
``clknet_0__14117_`` apart from both of its loads, and
``clkbuf_gate_u_partition_feed2_cell_13/A`` apart from the rest of
``clknet_2_1_0_clk_core_regs``. Which path start the extraction fails to
join was not traced. The pass in the partition wrote
the same kinds of stack and its extraction is complete. The antenna
violations come from signal nets that the top's pass routed again after
the ECO's antenna repair, since the pass only checks antennas. The hold
miss at ``fft_tready`` and the clock slew came back in run 15b without the
top's pass (below), so they do not come from it.

Own checks of run 15: clock_tree, utilization, tm2_spacing, derates,
liberty_check, scan shift, xcheck and every bad input pass. flat_timing
fails in all nine sessions on the six nets without parasitics, with hold
-0.007 ns at one endpoint at the fast corner, and the flat skew of 0.543 ns
at the slow corner rests on those nets as well. trunk_rule fails:

=========================== ================ ================ =====================
database                    run 14 mm        run 15 mm        classes in run 15, mm
=========================== ================ ================ =====================
partition, route stage      3.21 of 43.8     1.25 of 43.9     pin access 1.13, delay chain 0.09, detour 0.02
partition, final            3.25 of 44.7     1.30 of 44.1     ECO 0.69, pin access 0.51, delay chain 0.10
top, route stage            4.34 of 68.1     2.51 of 67.9     pin access 2.24, delay chain 0.15, detour 0.12
top, first ECO round        5.26 of 68.2     2.85 of 67.5     ECO 1.33, pin access 1.35, delay chain 0.17
top, final                  4.99 of 68.0     2.21 of 67.4     ECO 1.42, pin access 0.60, delay chain 0.19
=========================== ================ ================ =====================

No trunk pair was closer than 0.42 um in any database, and every pass's
detailed route ended with 0 violations.

Decision and run 15b
====================

The pass stays in the partition's flow, where sign-off passed with it. At
the top it split six nets for the extraction and left three antenna
violations, for a cause not yet found, so commit ``8f70252`` takes it out of
the top's route stage and both ECO rounds. Run 15b rebuilt the top from its
detailed route on run 15's build folder at that commit (the partition's
stages were up to date and were not run again), 1 h 35 min with sign-off::

  FAIL  record       16 of 17 items passed, 0 s
          fail excepted_endpoints: 5083, recorded as 5067 (within 0.02)
  SIGNOFF FAIL enping_scp (not signed off): 28 passed; failed: slack, clocks, record; not applicable: frozen, rebuilt, faults

The parasitics and antenna checks pass again. Two misses remain, both
already in run 15 and both small:

================= =========== =========== ====================================================
check             run 15      run 15b     item
================= =========== =========== ====================================================
hold, fast corner -0.017 ns   -0.007 ns   ``fft_ch3_tready`` to ``u_channel3/fft_tready``
clock slew, typ.  158.5 ps    155.7 ps    ``channel_delay_data[53]$_DFF_PN0_/CLK`` (150 ps)
================= =========== =========== ====================================================

The ``fft_tready`` input of a partition carries the port's hold and, at
4.64 ns of input delay, 0.18 ns of setup slack on the same path, and run 14
passed it by only 0.009 ns. The partition rebuilt with the pass asks a
slightly longer hold at that pin, and the top's second ECO round saw the
miss (-0.009 ns on its own extraction with the fast corner's derates) but
did not repair it. The slew is on a top register's leaf net; the top's
clock stage ran again in run 15 on the new partition views and built a
different tree. Neither was traced further in this session. Top setup is
+0.164 ns and the static IR drop 0.112% (1.35 mV).

Own checks of run 15b: flat_timing fails at the fast corner in each mode
with hold -0.004 ns at one endpoint (setup +0.157 ns); clock_tree passes
with a flat ``clk_core`` skew of 0.534 ns at the slow corner (0.368 ns
typical, 0.316 ns fast), an insertion of 4.318 ns and a worst clock-tree
pin slew of 0.396 ns against 0.4 ns; liberty_check, utilization, tm2_spacing, derates,
scan shift, xcheck and the bad inputs pass; trunk_rule fails.

The trunk figures of run 15b's top are those of a flow without the pass:

=========================== ================ =====================
database                    run 15b mm       classes, mm
=========================== ================ =====================
top, route stage            4.64 of 67.8     pin access 4.23, delay chain 0.29, detour 0.12
top, first ECO round        5.50 of 67.4     ECO 2.97, pin access 2.21, delay chain 0.32
top, final                  4.85 of 67.4     ECO 2.58, pin access 1.96, delay chain 0.32
=========================== ================ =====================

A grid search for the pass (trial, not in the flow)
===================================================

A later version of the planner, tried by hand on run 14's databases and not
committed, replaces the three fixed path shapes by a shortest-path search
on the Metal4 and Metal5 tracks within 5 um of a group, where fixed shapes
block at the trunk spacing and signal wires are cleared at a cost. It also
cuts another trunk net's Metal4 wire that crosses a pin, 2.5 um either side,
and joins its ends again around the stack, and it removes a jog that is the
only link between two parts of a net whole and joins the parts on the
grid.

========================= ============ ============ ============
database                  groups left  off rule um  antenna nets
========================= ============ ============ ============
partition route stage     169 to 31    1,251 to 303 2
partition ECO             190 to 34    1,264 to 304 0
top final                 233 to 40    2,722 to 414 5
========================= ============ ============ ============

The sign-off DRC fails on its partition ECO result with four Metal1 notches
(rule M1.b), where a stack was put on a point of the pin taken from a via
of another layer. Its reroutes (805 to 854 cleared nets in the partition)
were not timed, antennas were not repaired after it, and neither its top
DRC nor the extraction of its stacks was run. The partition's clock pin
lies on Metal3 under the abstract's obstruction of the whole outline, so
the last 2.0 to 3.5 um to it stay on Metal3 whatever the pass does.

What went unchecked
===================

* The cause of the six nets that the sign-off extraction splits at the top.
* Whether the partition's reroutes after its ECO cost the margin it lost
  (+0.103 to +0.038 ns); the ECO and pass were not rerun separately.
* The top's trunk figures with the pass taken out, other than in run 15b.

