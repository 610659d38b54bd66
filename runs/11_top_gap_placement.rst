====================================================================
Run 11: the correlator placed between its SRAMs, and the top's timing
====================================================================

Run: the top from its floorplan to GDS by ``make route-enping_scp`` and
``make build/enping_scp/final.gds build/enping_scp/final.spef`` at commits
``5564df1`` and ``1cc9756``, on the partition of runs 09 and 10, whose
stages and sign-off were not run again (its inputs did not change). Four
threads, detailed route and the ECO's router eight.

Placement: the gap's units placed on their own
===============================================

Run 10 traced the top's setup miss to the correlator SRAM ``u_store_even``:
cells of the correlator lay on both of its sides, and their wires went
round it. A count on run 10's placed top, by unit and by side of the SRAM,
gave the rest of the picture::

  unit                  below the SRAM   beside it   above it
  u_overlap_correlator  8,336            376         1,039
  u_phase_estimator     0                0           6,649

The estimator, which the specification puts beside the correlator, lay
entirely north of the SRAM, and the correlator's accumulators, whose sums
it reads, followed it. 149 signal nets joined cells in the gap to cells
north of the SRAM within its width.

The placement stage now places the correlator and the estimator a second
time, on their own (``flow/enping_scp/place.tcl``). After the first global
placement the other cells are legalized and held (FIRM), the rows above
the gap and along the east strip are blocked, and a second global
placement moves only the two units and the placer's timing buffers that
serve nothing else. The blockages go and the held cells are released
before the stage goes on::

  place: 18864 cells of u_overlap_correlator u_phase_estimator placed again below y = 685.87 um, 13815 held
  [INFO GPL-0019] Utilization:                    58.002 %
  gap          16400 cells of u_overlap_correlator, u_phase_estimator, 0 of them above y = 685.87 um

Two attempts failed before that, in sessions of their own on run 10's
floorplan:

* Blocking the rows with the other cells held where the first pass left
  them stopped with ``GPL-0301 Utilization 121.937 % exceeds 100%``. The
  placer counts a fixed cell by its outline snapped outward to whole rows
  and sites, and unlegalized cells straddle two rows, so the held cells
  counted about twice. Legalizing them first cured it.
* Moving only the correlator (not the estimator) was stopped after 12,600
  Nesterov iterations without converging.

On the same floorplan and views, with ideal clocks:

=========================================== ============== ==================
placement                                   placed setup   global-route setup
=========================================== ============== ==================
run 10, one pass                            -0.135 ns      -1.799 ns
run 11, second pass for the gap's units     +0.171 ns      -0.320 ns
=========================================== ============== ==================

The placed picture ``enping_scp_placed.png`` is from this run: the gap
between the two SRAMs at the south end of the column is full, and the
band north of ``u_store_even`` is nearly empty.

Route stage: series runs of rebuffer cells
==========================================

The first route stage on the new placement read -0.721 ns at global route,
and its repairs took TNS from -74.04 to -18.12 ns but left WNS at
-0.735 ns. Its worst path, ``u_phase_estimator.coarse_shift[3]`` to
``y[1][5]``, ran through 17 ``sg13g2_buf_1`` rebuffer cells in series,
each driving only the next, all within 25 um of each other::

  1    0.011    0.084    0.191    7.372 ^ rebuffer24580/X (sg13g2_buf_1)
  1    0.006    0.052    0.146    7.518 ^ rebuffer24579/X (sg13g2_buf_1)
  ...
  1    0.011    0.081    0.170    9.768 ^ rebuffer24535/X (sg13g2_buf_1)

Setup repair had left four such runs (17, 17, 20 and 19 cells) and three
of two cells. A top-level wrapper of ``repair_timing``
(``flow/enping_scp/repair.tcl``) now removes runs of four or more after
every setup repair, in the route stage and in the ECO::

  repair: 73 rebuffer cells in 4 series runs removed (17, 17, 20, 19)

=============== ============ ============ ==============
route stage     groute       repaired     groute_final
=============== ============ ============ ==============
first           -0.721 ns    -0.735 ns    -0.725 ns
runs removed    -0.721 ns    -0.355 ns    -0.355 ns
=============== ============ ============ ==============

What is left at global route is a clock skew: the worst path launches from
the ungated register tree at 3.92 ns and captures behind the correlator's
clock gate ``cell_8278`` at 3.17 ns. Detailed routing ended with no
violations (1,750 mm of wire, 245,801 vias) in 673 s.

Two ECO rounds
==============

The ECO now runs twice: the second round reads the first round's database
and its own extraction, so that the nets that the first round created
(clock splits, repair buffers) are repaired on extracted parasitics. In run
10 the only round timed them with a wire load model and left seven
registers on a clock split 0.43 ns late at the fast corner.

The routed top (first round's own reading of the extraction) was already
close::

  routed  mode func  setup_wns -0.026 ns  setup_tns -0.03 ns  hold_wns 0.015 ns with the fast corner's derates  slew 3

First round: the clock balance took out one delay buffer above 585
registers, five clock buffers were split for fanout and one for slew, and
hold repair inserted 12 buffers. Second round: two delay buffers out, no
split, two hold buffers, ten nets routed again.

============ ============ ================== ====== ======== ==========
ECO round    setup WNS    hold WNS (fast)    slew   cells    duration
============ ============ ================== ====== ======== ==========
routed       -0.026 ns    +0.015 ns          3      --       --
first        +0.106 ns    -0.019 ns          0      37,150   1,429 s
second       +0.107 ns    +0.031 ns          0      37,153   500 s
============ ============ ================== ====== ======== ==========

Sign-off
========

``signoff run signoff/enping_scp.toml`` on this database, with the pending
rows of run 10::

  FAIL  electrical   28 of 29 items passed
        fail pending/*: nothing fails under the pending row enping_scp:electrical: remove the row
  FAIL  slack        57 of 58 items passed
        fail pending/*: nothing fails under the pending row enping_scp:slack: remove the row
  FAIL  clocks       24 of 25 items passed
        fail pending/*: nothing fails under the pending row enping_scp:clocks: remove the row
  PASS  lvs          11 of 11 items passed, 533 s
  PASS  drc          3 of 3 items passed, 1088 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  record       15 of 17 items passed, 0 s
        fail setup_slack_ns: 0.25169, recorded as -0.74371 (within 0.143)
  figures: ... setup_slack_ns=0.25169 hold_slack_ns=0.03941 ...
  SIGNOFF FAIL enping_scp (not signed off): 27 passed; failed: slack, clocks, electrical, record

Setup, hold, slew and clock slew now pass at the top in every mode and
corner. The worst setup path, ``u_store_odd.rd_valid`` to
``partial_sum[18]`` (+0.252 ns), is the one that the route stage read at
-0.355 ns; the worst hold, +0.039 ns at the fast corner in ``shift`` and
``capture``, is ``store_read_odd`` into the SRAM ``u_store_odd``. The three
pending rows were removed and the run repeated with ``--record``:

::

  PASS  electrical   28 of 28 items passed, 85 s
  PASS  slack        57 of 57 items passed, 91 s
  PASS  clocks       24 of 24 items passed, 143 s
  PASS  drc          3 of 3 items passed, 1060 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS enping_scp: 30 passed; not applicable: frozen, rebuilt, faults, record

The recorded figures moved from run 10 as follows: setup slack -0.744 to
+0.252 ns, hold slack -0.095 to +0.039 ns, cell area 572,175 to 573,500 um2, power
209.3 to 208.8 mW, wire 1.729 to 1.754 m, excepted endpoints 9,654 to
9,642. A second full run on the same database, without ``--record``, in a
folder of its own, compared the recorded figures and gave::

  PASS  drc          3 of 3 items passed
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS enping_scp: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
==========

The own checks ran in the ``signoff`` target's order after the top's first
sign-off run: the flat timing, clock tree and derate checks after it, the
rest beside it.

=============== ======================================================================
check           result
=============== ======================================================================
flat timing     FAIL: setup -0.061 ns at the slow corner on 4 endpoints, hold
                -0.014 ns at the fast corner on 3 (run 10: -0.965 and -0.119 ns)
clock tree      FAIL: clk_core skew 0.632 ns at the slow corner (0.455 typical,
                0.323 fast pass); insertion 4.238 ns and clock-tree pin slew at
                most 0.363 ns pass (run 10: 0.950 ns, 4.589 ns, 0.459 ns)
utilization     PASS
trunk rule      FAIL: 2.0 mm of 43.9 mm (partition) and 4.8 mm of 52.3 mm (top)
                off Metal4 and Metal5 or at minimum width (run 10: 8.9 of 55.3 mm
                at the top)
TopMetal2       PASS
scan shift      PASS on every chain of both levels
four-state      PASS
derates         PASS
bad inputs      each check failed on its bad input, as it must
=============== ======================================================================

The flat setup miss lies inside ``u_channel1``, from
``u_nco.phase_index[2]`` to ``u_nco.falling[3]``, a path that the
partition's own sign-off passes. Its data runs through five
``sg13g2_buf_1`` fanout buffers with slews of 0.3 to 0.45 ns and reaches
the register with 0.716 ns of slew, so its setup time is 0.540 ns; flat,
the partition's clock arrives through the top's leaf buffer
``clkbuf_leaf_8_clk_core`` with 0.25 pF of load::

     3    0.250    0.089    0.214    1.221 ^ clkbuf_leaf_8_clk_core/X (sg13g2_buf_16)
     2    0.041    0.048    0.351    1.571 ^ u_channel1/clkbuf_0_clk_core/X (sg13g2_buf_16)
     ...
     8    0.074    0.384    0.552    7.951 v u_channel1/fanout2828/X (sg13g2_buf_1)
                   0.716    0.010   10.067 v u_channel1/u_nco.falling[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The slews point to the partition's buffering (``sg13g2_buf_1`` on loads of
0.06 to 0.09 pF). A change there changes the views that the top is built
on, so none was made in this run.

The flat hold miss is ``fft_ch3_tready`` into ``u_channel3``'s
``u_output_stage.ready_q``, which the top's sign-off, on the partition's
timing model, passes. It was not traced further in this run.

What is open, and why
=====================

* Flat timing and skew: the misses above. The top's sign-off times the
  partitions by their timing models and passes; flat, a partition's
  internal paths see the clock that the top delivers, and the flat skew
  spans both trees.
* Trunk rule: as before, in shorter pieces at the top.
* ``make signoff`` was then run once on this state, with this run's build
  folder, so that every stage was up to date and only the sign-off runs and
  the own checks ran. It gave ``SIGNOFF PASS scp_channel`` (30 passed),
  ``SIGNOFF PASS enping_scp`` (31 passed) and the own checks' figures
  above, and ended with ``signoff: failed: signoff-trunk
  signoff-flat-timing signoff-clock-tree``. A run from an empty build
  folder was not repeated; the last was run 10's, and the partition's
  inputs have not changed since.
