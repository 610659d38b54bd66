======================================================
Run 36: both levels laid out; antenna diodes as fanout
======================================================

Run 35 stopped in the top's second ECO round. Its build folder was not
kept, so run 36 lays out the same stage inputs again: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``8e64d25``,
whose stage inputs are those of ``2523666`` (the commits between them
change documents, ``signoff/pending`` and ``runs/`` only), with an empty
build folder, started 06:21, 8 threads a stage. It finished at 10:29.

The partition
=============

Every stage figure that run 35 reported came out the same: global route
31,598 cells and 483,142 um2; the first ECO round started again for
``clknet_tap_channel_gates_1_0_1`` and ended at setup -0.004 ns and
31,777 cells; the second at setup +0.122 ns, hold +0.051 ns with the fast
corner's derates, 484,788 um2.

* ``SIGNOFF PASS scp_channel: 29 passed`` (setup +0.143 ns, hold +0.051
  ns, 484,790 um2, 34.11 mW, 27,002 timed endpoints), the same figures
  as run 35's, which ``runs/signoff.csv`` already held.
* ``signoff run signoff/scp_channel.toml --release`` on the same build,
  with its own output folder: ``SIGNOFF PASS scp_channel: 30 passed``.
* The six random-start reset runs passed (764 s), and their bad input
  failed as it must.
* The project's utilization check inside ``make signoff``: 484,053 um2 of
  standard cells (31,646), 735 um2 of antenna diodes (135) and 192,533
  um2 of SRAMs over 1,308,088 um2 of core, 51.78% as the specification's
  section 9.1 counts it, against 53%: ``PASS utilization``. The three
  channels between the partitions are 20.00 um.

The top
=======

================= ========================================================
top stage         result
================= ========================================================
placement         38,133 cells, 523,053 um2
clock tree        38,975 cells, 546,907 um2; setup +0.016 ns, hold
                  +0.021 ns
global route      39,282 cells, 550,170 um2; setup -0.178 ns after repair,
                  hold +0.029 ns; no overflow
first ECO round   started again for four trunk nets without wire; 31
                  antenna diodes at their gates; one tap buffer split for
                  fanout (6 of 11 sinks); setup +0.023 ns, hold -0.030 ns
                  with the fast corner's derates; 39,381 cells, 551,140 um2
second ECO round  started again for ``clknet_spine_partitions``; four clock
                  buffers split for fanout, the register spine's among them
                  (9 of 17 sinks on ``clkbuf_spine_registers_split4``);
                  the clock window; setup +0.114 ns, hold +0.040 ns with
                  the fast corner's derates; 39,528 cells, 553,867 um2
third ECO round,  clock arrivals held; started again for two trunk nets
clock held        without wire, 8 antenna diodes at their gates; two clock
                  buffers split for fanout
                  (``clkbuf_spine_registers_split4``, 5 of 9 sinks, and
                  ``clkbuf_leafpad_clknet_tap_registers_registers_3_0_0_0``,
                  5 of 10); setup +0.068 ns, hold +0.050 ns in func and
                  -0.009 ns in shift with the fast corner's derates, 4
                  slew violations, 0 capacitance violations; 39,559 cells,
                  554,230 um2
last trunk pass   35 pins straightened on 6 nets; 0 nets over the antenna
                  ratio
================= ========================================================

``signoff run signoff/enping_scp.toml --record`` gave ``SIGNOFF FAIL
enping_scp (not signed off): 26 passed; failed: routing, drc, electrical,
record; open: slack``:

* capacitance passes in every mode: the pending row for
  ``u_overlap_correlator.u_store_even.u_ram/B_DOUT[26]`` has nothing
  under it, so the third round mended that item of commit ``2fb528a``;
* slew at ``slow_1p08V_125C`` in func, shift and capture: 4 pins over,
  ``clkbuf_spine_registers_split4_split1/A`` at 0.849 ns against 0.8, with
  ``clkbuf_spine_registers_split4/A``, ``clkbuf_spine_registers/A`` and
  the driver ``clkbuf_pad_clkbuf_spine_registers_1/X``;
* hold at ``fast_1p32V_m40C`` in shift: -0.0106 ns from ``scan_en`` to
  ``u_phase_estimator.y[0][13]$_DFF_P_/SCE``, 2 of 10,821 endpoints,
  0.0144 ns in all (open under the pending hold row); func and capture
  pass;
* routing ``rules/Min_Area/Metal4`` and DRC ``M4.d``, one each, at
  (562.08, 562.38) on ``clknet_root_u_phase_estimator_cell_5759``;
* record: the three pending record rows have nothing under them, since
  ``--record`` wrote this layout's figures (cell area 554,230 um2, 171.14
  mW, setup +0.096 ns, hold -0.011 ns, 5,115 excepted endpoints);
* DRC otherwise, LVS, IR, antenna, bench, coverage, mutants, faults,
  gate simulation, equivalence and the rest pass.

The top's six random-start reset runs passed (1,172 s). The project's
own checks inside ``make signoff``:

=================== ======================================================
check               result
=================== ======================================================
utilization         pass, 51.78% (above)
trunk rule          fail: 47.85 um in the partition and 112.42 um at the
                    top off the rule in the final databases (below)
partition antenna   pass: 8 gate shapes over the ratio by the stricter
                    deck, none inside a partition (release 1.3: three
                    inside)
flat timing         fail: hold -0.037 ns at 6 endpoints at the slow corner
                    in each mode, -0.011 ns at 2 at the fast corner in
                    shift; typical passes, and setup passes everywhere
clock tree          fail: clk_core skew 0.800 ns against 0.6 at the slow
                    corner, 4 clock pins over 0.4 ns slew (0.849 ns slow,
                    0.531 ns typical at ``clkbuf_spine_registers_split4_split1/A``);
                    the fast corner passes
gate offset         pass at both levels (76 and 58 pairs)
TopMetal2 spacing,  pass
derates, Liberty
model check
scan shift          pass at both levels (4 and 21 chains)
bad inputs          every layout check, the reset runs and the Liberty
                    model check failed on their bad inputs; the scan shift
                    bad input did not (below)
=================== ======================================================

The trunk rule: 47.85 um of 41,420 um off the rule on 12 nets in the
partition's final database and 112.42 um of 39,686 um on 12 nets in the
top's, against release 1.3's 64.8 um and 118.3 um; none below the trunk
width.

The scan shift check's bad input (chain 1 of the partition broken at its
middle flop) did not compile: the broken copy gave the next flop the
escaped net ``\u_complex_rotator.cos_digits[13]`` without the space that
ends an escaped identifier. Commit ``49e6d87`` keeps the space; the same
command on this run's partition netlist then fails as it must (``1 of 4
chains wrong``).

Causes
======

**Antenna diodes counted as fanout.** The ECO splits a clock buffer whose
net has more than nine pins. Sign-off counts fanout without antenna
diodes. Every split at the top in this run was on a net over that count
only through the gate diodes of the antenna rounds (one net after the
route stage, four after the first round, two after the second; none by
sink count). The third round's split of ``clkbuf_spine_registers_split4``
(4 taps and 5 diodes) placed the twin at its moved sinks' middle, 760 um
north of the spine's delay cell ``clkbuf_pad_clkbuf_spine_registers_1``
(``sg13g2_dlygate4sd1_1``), on that cell's net: three ``sg13g2_buf_16``
inputs on about a millimetre of wire, 0.849 ns of slew. The late spine
moved every register behind it, which gave the clock tree check's skew,
the flat hold misses at the slow corner and the shift hold miss at the
fast one, in a round whose clock was to be held. Commit ``a9a5f65``
counts only sinks that are not antenna cells; on this run's routed, first
and second round databases no clock net is then over the limit.

**A via stack kept with nothing above it.** The second round's trunk
pass gave a pin of ``clknet_root_u_phase_estimator_cell_5759`` a new stack
at (562.56, 561.54) and kept the old stack's Via1 to Via3 at (562.08,
562.38), as it keeps the vias on pins; its Metal4 pad met nothing and is
below the layer's minimum area. Commit ``a9a5f65`` removes, before the
pass writes the trunk nets, every via whose upper or lower metal meets no
segment, via or pin of the net, where the net stays connected without
it. Run on this run's final top database it finds the three vias of that
stack and three lone Via4s under Metal5 wires, six in 311 trunk nets.

Both changes alter the layout of both levels, so this run's layout is not
what the tree builds from commit ``a9a5f65`` on.

Trials of the mends
===================

Two runs tried commit ``a9a5f65`` while this record was written. Neither
is a layout that signs off both levels.

**Run 37, the partition from a clean checkout.** ``make signoff
SIGNOFF_FLAGS=--record`` of commit ``a9a5f65`` on an empty build folder,
stopped at the top's detailed route so that the trial below had the
cores. Neither partition ECO round split a clock buffer (run 36's second
round split ``clkbuf_tap_channel_gates_1_0_1``, 7 of 14 pins, 7 of them
antenna diodes); the route stage's trunk pass removed 8 vias with no metal
on one side. ``SIGNOFF PASS scp_channel: 29 passed``: setup +0.143 ns, hold
+0.051 ns, 484,710 um2 (31,778 cells), 34.09 mW. Its reset runs passed.

**Trial 36t, the top's mends on run 36's partition.** A copy of run 36's
build folder and a checkout of commit ``a9a5f65``, with ``make -o`` on the
partition's final files and views, so that only the top ran again, from
its detailed route (whose stage holds the trunk pass). This pairs run 36's
partition with the new top flow, which no clean checkout builds.

================= ========================================================
trial 36t stage   result
================= ========================================================
first ECO round   started again for the same four trunk nets; no clock
                  buffer split; setup +0.022 ns, hold -0.038 ns with the
                  fast corner's derates; 39,383 cells
second ECO round  started again for three trunk nets; no clock buffer
                  split; setup +0.056 ns, hold +0.043 ns with the fast
                  corner's derates; 0 slew and capacitance violations
third ECO round   started again for one trunk net; no clock buffer split;
                  setup +0.108 ns, hold +0.051 ns with the fast corner's
                  derates in every mode; 0 slew and capacitance
                  violations; 39,515 cells, 553,180 um2
trunk passes      2, 0 and 2 vias with no metal on one side removed
================= ========================================================

``signoff run signoff/enping_scp.toml --only electrical,routing,slack,antenna``
on the trial's final database: slew, capacitance and fanout pass in every
mode, routing passes all 6 items (no Min_Area), antenna passes, and slack
passes at every corner and mode: setup +0.144 ns, hold +0.051 ns. The only
failures are the pending rows for capacitance and hold, under which
nothing fails any more. ``signoff run --only drc`` on the same database:
``PASS drc``, 3 of 3 items (no ``M4.d``). The rest of sign-off, the
project's own checks and the partition with the mends were not run on the
trial.

Open after this run
===================

* No layout after release 1.3 is signed off at both levels; release 1.3
  (commit ``52e841f``) stays the build to hand over, with its partition at
  53.79%.
* The top's slew, routing, DRC and shift hold failures and the flat
  timing and clock tree failures above. Their mends passed electrical,
  routing, antenna and slack in trial 36t, but no layout of the tree from
  commit ``a9a5f65`` has finished at both levels.
* The first and second ECO rounds and the third at the top started again
  for trunk nets without wire after their first antenna round, as in run
  35.
