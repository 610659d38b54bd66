==========================================================================
Run 10: the top routed to GDS on the signed-off partition, with its misses
==========================================================================

Run: on a new machine with an empty build folder, ``make signoff`` at commit
``8280129`` rebuilt both levels from synthesis; the top was then built on
from its route stage by ``make build/enping_scp/final.gds
build/enping_scp/final.spef`` at commit ``6ecb3a1``. Four threads (detailed
route and the ECO's router eight).

Partition
=========

The partition's stages repeated run 09 exactly (same thread counts, same
inputs): global route -0.125 ns, routed -0.113 ns, after the ECO -0.019 ns
setup and -0.085 ns hold in the flow's own reading, 30,921 cells. Its
sign-off, run by ``make signoff`` beside the top's build::

  PASS  slack        63 of 63 items passed, 84 s
  PASS  clocks       15 of 15 items passed, 155 s
  PASS  lvs          10 of 10 items passed, 370 s
  PASS  drc          3 of 3 items passed, 1258 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... setup_slack_ns=0.11385 hold_slack_ns=0.041707 ...
  SIGNOFF PASS scp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole partition sign-off took 21 minutes; its DRC decks 1,258 s.

Top route stage
===============

Fence
-----

Run 09's route stage stopped in its shift-mode hold repair with DPL-0036 on
three hold buffers. ``repair_timing`` legalizes inside the command (three ``DPL-0005``
reports appear inside that hold repair in run 09's log, two in this run's),
past the route
stage's wrapper of ``detailed_placement`` that added repair cells in the
east strip to the strip's exclusive fence. The route stage now dissolves the
fence once the link cells are placed beside the east pins
(``flow/enping_scp/route.tcl``); the ECO no longer wraps
``detailed_placement``::

  route: east strip fence dissolved, 140 cells left in place

Whether the three buffers of run 09 lay in the strip was not traced: a
trial of the old stage on this run's clock-tree database, in a session of
its own, stopped earlier, with the same error as below, before any buffer
failed to legalize.

Reroute inside the repairs
--------------------------

With the fence dissolved the same hold repair stopped in its internal
reroute::

  [INFO RSZ-0046] Found 124 endpoints with hold violations.
  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  Error: route.tcl, 45 GRT-0232

Its worst endpoint was ``u_overlap_correlator.u_store_even.u_ram/A_ADDR[3]``
(-0.470 ns in ``shift``). The first global route had left one gcell over by
one track, inside the SRAM's north-east corner, on a clock leaf net::

  violation type: Vertical congestion
      srcs: net:clknet_5_27__leaf__08437_
      comment: capacity:0 usage:1 overflow:1
      bbox = (705.6000, 842.4000) - (712.8000, 849.6000) on Layer -

The repairs now reroute with congestion allowed; the full global route
after them runs without ``-allow_congestion`` again, as before.
The stage then ran to the end in 53 minutes::

  groute       mode func  roles slow,fast  setup_wns -1.958 ns  setup_tns -174.45 ns  hold_wns -0.257 ns
  repaired     mode func  roles slow,fast  setup_wns -0.503 ns  setup_tns  -19.47 ns  hold_wns -0.219 ns
  groute_final mode func  roles slow,fast  setup_wns -0.533 ns  setup_tns  -22.36 ns  hold_wns -0.218 ns

The congestion report after the repairs lists one gcell over by one
vertical track at (777.6, 957.6) um, in the corridor north-east of
``u_store_even``; the global route did not stop on it, so a route that
ends with an overflowed gcell is not caught by the stage, and the detailed
router is left to resolve it (here it ended with no violations). Detailed routing
ended with no violations after three optimization iterations, 1,728 mm of
wire and 241,028 vias, with 16 nets over the antenna ratio for the ECO.

Setup at global route: the upper SRAM is a wall
-----------------------------------------------

Placement reads -0.135 ns and the clock stage -0.055 ns on placement
estimates, but the first global route reads -1.958 ns. The worst path,
``u_overlap_correlator.partial_sum[2]`` to ``sum_b_im[38]``, crosses the
correlator SRAM ``u_store_even``::

  u_overlap_correlator.cell_7207/Y (sg13g2_nand2_1)  cap 0.207 pF  slew 1.928 ns  delay 1.577 ns

The nand at (323.5, 877.0) um, north of the SRAM (y 715.9 to 852.8 um,
x 10.1 to 712.9 um), drives loads at y = 650 to 658 um, south of it. Its
global route has 1,526 um of guides: the SRAM blocks Metal2 to Metal4 and
the net goes round it through the corridor at x = 727 to 763 um. Placement
estimates run straight across the SRAM. The SRAM is 703 um wide in the
860 um column, so every net between cells on its two sides takes that
corridor.

After the clock tree, 1,492 of the correlator's cells lie above the gap
between the SRAM pair (y over 685.87 um): 1,032 north of the SRAM and 460
beside it. 8,258 lie inside the gap. Two trials on the
same floorplan and views, each a copy of the placement stage with the first
global route's timing added (sessions of their own, not in the flow):

=========================================================== ============== ==================
trial                                                       placed setup   global-route setup
=========================================================== ============== ==================
placement as in the flow                                    -0.135 ns      -1.799 ns
correlator cells above the gap moved into it, placed again  -3.227 ns      not reached
=========================================================== ============== ==================

The second moved 1,751 cells into the top 150 um of the gap and ran
incremental global placement; its placement estimate fell to -3.227 ns and
its global route ran 50 congestion iterations before it was stopped. A
fence for the correlator in the gap, tried first, cannot be placed: the
global placer counts all 5.83 mm2 of fixed instances against the 0.43 mm2
region and set a target density of -0.02 on 2 x 2 bins::

  [INFO GPL-0019] Utilization:                    -2.579 %
  [WARNING GPL-0302] Target density 0.6800 is too low for the available free area.

The wall is the open floorplan issue of the top: the route stage's repairs
take -1.958 ns back to -0.533 ns with buffers on the detours, and what is
left goes to the ECO.

Top ECO and outputs
===================

The ECO's clock balance and its slew repair after the repairs ran on a top
for the first time::

  eco: clock balance of clk_core over 3403 registers: median 3.896 ns, window 3.596 to 4.046 ns, before 3.714 to 4.227 ns
  eco: clock balance removed 5 delay buffers, estimated 3.608 to 4.063 ns after
  eco: clock gate u_overlap_correlator.cell_8278 enable slack -0.359 ns, 3 sg13g2_buf_4 ahead of its clock pin, now -0.029425 ns
  routed  mode func  setup_wns -0.709 ns  setup_tns -11.89 ns  hold_wns -0.159 ns  slew 121  capacitance 1
  final   mode func  setup_wns -0.687 ns  setup_tns -21.48 ns  hold_wns -0.169 ns  slew 15   capacitance 0
  final   antenna nets 0
  final   cells 36641  cell_area 571015 um2  utilization 80.0 %

The ECO took 33 minutes, then the GDS and the extraction. The routed
picture ``enping_scp_routed.png`` is from this database.

Sign-off
========

``signoff run signoff/enping_scp.toml``, started by hand once the top was
built, with the partition's report of this run beside it, in the order of
the ``signoff`` target's second half (the top's sign-off beside the own
checks, the derate check after it)::

  OPEN  electrical   22 of 28 items passed
        fail slew/func/slow_1p08V_125C: 18 pins over; worst rebuffer18943/A 1.52 ns (at most 0.8)
  OPEN  slack        46 of 57 items passed
        fail setup/func/slow_1p08V_125C: -0.74371 ns, u_overlap_correlator.partial_carry[43]$_DFF_PN0_/Q to
             u_overlap_correlator.sum_b_im[38]$_DFF_PN0_/D; 72 of 7449 endpoints miss, by 23.41 ns in all
        fail hold/func/fast_1p32V_m40C: -0.095437 ns, u_overlap_correlator.new_sample[0][53]$_DFF_P_/Q to
             u_overlap_correlator.new_sample[0][54]$_DFF_P_/SCD; 7 of 7436 endpoints miss
  OPEN  clocks       21 of 24 items passed
        fail slew/func/typ_1p20V_25C: 386.18 ps (at most 150), u_overlap_correlator.partial_carry[45]$_DFF_PN0_/CLK; 10 of 3437 pins over
  FAIL  lvs          11 of 12 items passed
        fail pending/*: nothing fails under the pending row enping_scp:lvs: remove the row
  PASS  drc          3 of 3 items passed, 1256 s
  FAIL  levels       1 of 2 items passed
        fail pending/*: nothing fails under the pending row enping_scp:levels: remove the row
  OPEN  record       12 of 17 items passed
  SIGNOFF FAIL enping_scp (not signed off): 25 passed; failed: lvs, levels; open: slack, clocks, electrical, record

LVS, DRC and the level check now pass at the top on the signed-off
partition: the two failures are pending rows that nothing fails under any
more, and they were removed. The top's figures moved with this run (setup
-0.283 to -0.744 ns, cell area 558,166 to 572,175 um2, power 201.7 to
209.3 mW, wire 1.689 to 1.729 m), so they were recorded with
``--only size,placement,routing,power,slack,exceptions --record`` in a
folder of their own, and the record row was removed. With the new pending rows,
``--only levels,electrical,clocks,slack`` in another folder gave::

  OPEN  slack        46 of 57 items passed
  OPEN  electrical   22 of 28 items passed
  OPEN  clocks       21 of 24 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PARTIAL enping_scp (not signed off): 1 passed; open: slack, clocks, electrical; not run: ...

The whole top sign-off was not run again after the rows changed.

Own checks
==========

=============== ======================================================================
check           result
=============== ======================================================================
flat timing     FAIL: setup -0.965 ns at the slow corner on 86 endpoints; hold -0.119 ns
                fast (12), -0.059 ns slow (4), -0.046 ns typical (5)
clock tree      FAIL: clk_core skew 0.950 ns slow, 0.629 ns typical (0.474 ns fast
                passes); insertion 4.589 ns passes; three pins over 0.4 ns of slew at
                the slow corner, worst 0.459 ns
utilization     PASS
trunk rule      FAIL: 2.0 mm of 43.9 mm (partition) and 8.9 mm of 55.3 mm (top) off
                Metal4 and Metal5 or at minimum width
TopMetal2       PASS
scan shift      PASS on every chain of both levels
four-state      PASS
derates         PASS
bad inputs      each check failed on its bad input, as it must
=============== ======================================================================

The first flat timing and clock tree runs, started beside the top's
sign-off as the ``signoff`` target did, found no top layout to read in the
empty build folder (``cannot read file build/signoff/enping_scp/layout/final.v``)
and failed without a verdict. The target now runs both after the top's
sign-off; the figures above are from their second run, after it.

Trial: TopMetal1 for signals
============================

TopMetal1 runs north to south in the kit and carries only the column's
supply straps at the top; the SRAM obstructs Metal1 to Metal4 and the
partition abstract every layer up to TopMetal1. With signals allowed up to
TopMetal1 (``set_routing_layers -signal Metal2-TopMetal1``, clocks still on
Metal4 and Metal5), a global route of this run's placed top in a session of
its own (not in the flow) read::

  tm1_probe    mode func    roles slow       setup_wns   -0.493 ns  setup_tns     -19.66 ns  hold_wns   -0.442 ns

against -1.799 ns with Metal5 as the top layer, on the same placement and
the same ideal clocks. It wrote no congestion report. The worst path is
then a 22-stage correlator accumulator path with no load over 0.054 pF,
``partial_sum[0]`` to ``sum_b_im[40]``, of the kind that the route stage's
repairs take back. Detailed routing, the kit's rules on TopMetal1 signal
wires and the antenna repair on them were not tried.

The specification's layer plan has the top route its signals on Metal1 to
Metal5, with TopMetal1 for the grid, and the floorplan check holds the flow
to Metal5 as the top signal layer. The trial is therefore not taken into
the flow: it measures what the wall costs, and adopting it would take a
change of that plan first.

What is open at the top, and why
================================

* Setup: the worst paths are the correlator's accumulator paths whose cells
  lie on both sides of ``u_store_even``. The floorplan's intent, the whole
  correlator in the gap between the SRAM pair, is not held by placement,
  and the global placer cannot take a fence there. Within the plan the
  next step is the placement of the correlator against the SRAM pair,
  judged on global-route timing as in the trials above; outside it, signals
  on TopMetal1 over the SRAM (the trial above), which needs the layer plan
  changed.
* Hold at the fast corner: in the worst path, from
  ``new_sample[0][53]`` to ``new_sample[0][54]/SCD``, the capturing
  register hangs on ``clkbuf_3_6__f__08441__split8``, a buffer that the
  ECO's clock split added for slew, and its clock arrives 0.43 ns after the
  launching register's on the original buffer (1.763 ns against 1.332 ns,
  sign-off's fast report)::

    5  161.8093    0.0335    0.2404    1.7100 ^ clkbuf_3_6__f__08441__split8/X (sg13g2_buf_16)
                   0.1066    0.0529    1.7629 ^ u_overlap_correlator.new_sample[0][54]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

  The ECO's hold repair ran after the split, but on the SPEF, in which the
  split's new net has no parasitics, so it was timed with a wire load model
  (EST-0027 in the ECO log). A trial of the ECO (a copy, in a session of
  its own, on this run's routed database) that repaired hold once more in
  ``shift`` and ``func`` after its last slew repair on placement estimates
  found 5 endpoints there and inserted 5 buffers, but ended worse in the
  flow's own reading: setup -0.892 ns and hold -0.203 ns against -0.687 ns
  and -0.169 ns. It is not in the flow. Slew on 18 pins, typical clock-pin
  slew on 10 registers and the flat skew were not traced in this run.
* Trunk rule: part of the clock trunks' wire lies on Metal2 and Metal3.
