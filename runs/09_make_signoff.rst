===================================================================
Run 09: partition signed off; the top stops at global route
===================================================================

Run: ``make signoff`` from a clean checkout of commit ``09bb989``, with the
build folder of run 08, 4 threads (detailed route and the ECO's router 8).
Content stamps reused the partition's stages up to its routed database and
the top's synthesis, whose inputs had not changed since run 08, and reran the
rest: the partition's ECO, GDS, extraction, views and sign-off, and the top
from its floorplan on. Nothing was run or changed by hand in that checkout.
The partition passed every measured item. The top's global route stopped on
congestion, so the top has no run 09 layout and no run 09 sign-off.

Changes before the run
======================

ECO: top clock balance
----------------------

The late arrival of ``clk_core`` at every register clock pin of run 08's top
was read at three points, in ns at the slow corner, with the partition views
of that run (``scripts/analysis/clock_arrivals.tcl``):

================================================ ============== ============== ==============
clock gate (registers)                           clock stage    routed         after ECO
================================================ ============== ============== ==============
u_overlap_correlator.cell_8276 (84)              3.742-3.760    4.101-4.155    4.132-4.176
u_phase_estimator.cell_5759 (48)                 3.729-3.742    4.089-4.102    4.116-4.127
u_overlap_correlator.cell_8278 (166)             3.491-3.541    3.712-3.896    3.719-4.038
u_overlap_correlator.cell_8277 (84)              3.493-3.513    3.645-3.700    3.645-3.700
u_ref_frontend.u_hilbert_filter.cell_6296 (544)  3.596-3.613    3.640-3.669    3.640-3.669
================================================ ============== ============== ==============

The tree builder had balanced the branches on placement estimates; routing
then slowed the correlator's gated branches by 0.2 to 0.5 ns and the
reference front end's by under 0.1 ns. The setup miss of run 08
(``partial_sum[42]`` under ``cell_8278`` into ``sum_a_re[41]`` under
``cell_8277``) came from this spread, as did the latest pin of the flat skew.

The ECO now reads each register's late arrival from the routed parasitics
and takes out the tree builder's delay buffers (``delaybuf_*``) that serve
only late branches, deepest first, until the branch lies within 0.15 ns of
the median, without bringing any register more than 0.30 ns ahead of it
(``flow/lib/clock_balance.tcl``, set for the top only). On run 08's routed
top, in a session of its own::

  eco: clock balance of clk_core over 3403 registers: median 3.721 ns, window 3.421 to 3.871 ns, before 3.528 to 4.223 ns
  eco: clock balance removed 6 delay buffers, estimated 3.422 to 3.918 ns after
  measured after edit: 3403 regs 3.414750 to 3.902119

The partition sets no window: its registers spread over 0.45 ns on their
own (2.860 to 3.308 ns on run 08's final partition) and its ``fft_tready``
budget counts from one of its latest registers.

ECO: clock delay ahead of late clock-gate enables
-------------------------------------------------

Run 08 left the partition's setup at -0.109 ns on ``fft_tready`` into the
output stage's clock gate ``u_output_stage.cell_417``, whose clock pin sits
about 1.1 ns before the reference register of the ``fft_tready`` budget. A
gate whose enable misses setup now gets up to three ``sg13g2_buf_4`` in
series ahead of its clock pin (``flow/lib/gate_skew.tcl``). The registers
behind it are clocked later by the same amount; their outputs to
``fft_tdata`` had over 1.6 ns to spare. Standalone on run 08's final
partition::

  eco: clock gate u_output_stage.cell_417 enable slack -0.150 ns, 3 sg13g2_buf_4 ahead of its clock pin, now 0.181541 ns
  fft_tdata[8] (output)   4.77   4.38   0.39 (MET)

ECO: slew repair after the repairs
----------------------------------

The 32 slow pins of run 08's top sat on nets that the ECO's own
``repair_design`` had created, with ``sg13g2_buf_1`` drivers on nets of up to
1.16 mm (``fanout19784`` drives seven loads from y = 907 um to 1,640 um). The
ECO read only the routed SPEF, so new nets had no parasitics and were timed
with a wire load model (EST-0027). On run 08's routed top, the same
``repair_design`` with placement estimates under the SPEF chose
``sg13g2_buf_2`` to ``sg13g2_buf_8`` for those nets::

  new fanout19784   sg13g2_buf_1   loads  7 hpwl  1164.3 um   (SPEF only)
  new fanout19785   sg13g2_buf_4   loads  7 hpwl  1164.3 um   (estimates under the SPEF)

Made before the SPEF was read, the estimates stopped the ECO once nets
changed (see below), so the ECO now runs ``repair_design`` once more in func
and shift after all its repairs, on placement estimates of every net. On
run 08's routed partition that second pass fixed ten more slew violations.

The ECO's clock-pin slew target at flip-flops drops from 0.25 to 0.22 ns at
the slow corner, for the typical corner's 150 ps.

``make signoff`` now runs the top's sign-off beside the own checks; only the
derate check, which reads its timing reports, waits for it.

Starts that were stopped
========================

Five earlier starts were stopped. The first (``56a9d77``, build folder of
run 08) and the second and third (``c4dc401`` and ``ace4b6a``, empty build
folders) were stopped within their first stage to take in the next change.
The fourth and fifth taught the following:

* ``c4dc401``, carried by the fourth start (``faa1010``, empty build
  folder), kept the output stage's 33 ``fft_tready``-enabled data and last
  registers out of clock gating in synthesis (their enable became a
  multiplexer). The partition's global route then missed by -0.462 ns on
  ``fft_tready`` into ``fft_tdata[5]/D``, against -0.125 ns into the clock gate
  with run 08's synthesis::

    Startpoint: fft_tready (input port clocked by clk_core)
    Endpoint: u_output_stage.fft_tdata[5]$_DFF_PN0_
                              3.013    3.013   clock network delay (propagated)
                              2.383    9.523   clock network delay (propagated)
                                      -0.462   slack (VIOLATED)

  The ungated registers are clocked 0.63 ns before the reference register,
  and the enable crosses a fanout of 33 and two gates more. The change was
  reverted (``f1d7024``).
* ``faa1010`` made placement estimates before reading the SPEF. In the
  fifth start (``f1d7024``, build folder of run 08) the partition's ECO
  stopped after its clock split::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 282 EST-0104

  With ``est::set_parasitics_src placement`` after the SPEF instead, the
  setup repair stopped under incremental global routing::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  This came from a trial of the ECO script alone on run 08's routed
  partition. Hence the second ``repair_design`` on estimates after all
  repairs, which ran through that trial to the end (``09bb989``).

Results
=======

Partition
---------

The ECO on run 08's routed partition (its stages up to routing were reused)::

  eco: clock gate u_output_stage.cell_417 enable slack -0.113 ns, 2 sg13g2_buf_4 ahead of its clock pin, now 0.106982 ns
  eco: clkbuf_0__20447_ split, 8 of 16 sinks on clkbuf_0__20447__split1
  routed  mode func  setup_wns -0.113 ns  hold_wns -0.050 ns with the fast corner's derates  slew 26
  final   mode func  setup_wns -0.019 ns  hold_wns -0.003 ns with the fast corner's derates  slew 0
  final   antenna nets 0
  final   cells 30921  cell_area 492559 um2  utilization 52.4 %

The flow's session shares the slow corner's aging derate with the fast one
and reads its own extraction, so it reads setup lower than sign-off does.
Sign-off, run by ``make signoff`` beside the top's build::

  PASS  slack  setup/func/slow: 0.11385 ns, u_nco.phase_index[2] to u_nco.falling[3]
               setup/func/slow, fft_tready into u_output_stage.cell_417/GATE: 0.1248 ns
               hold/func/fast: 0.04171 ns, u_output_stage.skid_beat[6] to fft_tlast/SCD
  PASS  clocks slew/func/typ: 132.97 ps (at most 150), u_output_stage.fifo_count[0]/CLK
  PASS  routing, parasitics, antenna, electrical, rtl, drc (39 min), lvs, ir, gatesim, equiv, crossings
  FAIL  slack, clocks  pending/*: nothing fails under the pending row scp_channel:slack (and :clocks): remove the row
  FAIL  record  setup_slack_ns: 0.11385, recorded as -0.10936 (within 0.143)
  SIGNOFF FAIL scp_channel (not signed off): 27 passed; failed: slack, clocks, record

Every measured item passes. The three failures are bookkeeping: two pending
rows that nothing matches any more, and the recorded slack of run 08. The
rows were removed (``0d47287``), and ``signoff run
signoff/scp_channel.toml --record`` was run again on byte-identical copies
(same SHA-256) of the partition's netlist, database and GDS from this run,
and of the kit set-up files, in a checkout of that commit with a build folder
of its own, while the top was built. The first such attempt had not copied
the kit set-up and stopped on ``build/kit/derate.tcl`` in every timing check;
it was rerun with them::

  PASS  slack        63 of 63 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed, 2201 s
  PASS  lvs          10 of 10 items passed, 648 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS scp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

That run's figures are in ``signoff.csv``: setup +0.114 ns, hold +0.042 ns,
clock latency 2.891 ns, clock skew 0.502 ns, port skew 0.311 ns, clock-pin
slew 132.97 ps (typical), 30,922 placed cells, 492,564 um2 of cells, 52.37%
utilization, 1.220 m of wire, 41.3 mW, IR drop 0.06%, mutants 29 of 30.

The report of the make run's own partition sign-off was lost afterwards: a
``make -n signoff`` in the working checkout, meant as a syntax check of the
Makefile, ran the recipe's shell line for real (make runs lines that call
``$(MAKE)`` even under ``-n``) and started a new partition sign-off into the
same folder before it was stopped. The lines above from the make run were
read from its report and log before that happened.

======================== ============ ============
figure                   run 08       run 09
======================== ============ ============
setup WNS, slow          -0.109 ns    +0.114 ns
fft_tready into the gate -0.109 ns    +0.125 ns
hold WNS, fast           +0.044 ns    +0.042 ns
typical clock-pin slew   155.68 ps    132.97 ps
routed cells             30,910       30,921
routed cell area         492,390 um2  492,559 um2
======================== ============ ============

Top
---

The top's global route, with the partition views of this run, stopped
after 72 minutes of congestion iterations::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  Error: route.tcl, 33 GRT-0116

Seven global-route cells overflowed by one track each, all vertical, in one
row at y = 835 to 842 um and x = 727 to 850 um::

  violation type: Vertical congestion
      comment: capacity:17 usage:18 overflow:1
      bbox = (756.0000, 835.2000) - (763.2000, 842.4000) on Layer -

That is the corridor between the correlator SRAM ``u_store_even`` (x up to
712.9 um, y 715.9 to 852.8 um, halo to 732.9 um) and the partitions' west
edge (870.1 um): every vertical net of the column that passes the SRAM
crosses it. Run 08's top, on the first ECO partition's views, routed the
same floorplan with no overflow. The placement differs with the new timing
views (placed setup WNS -0.494 ns, clock stage -0.035 ns), and the corridor
had no spare track.

After the failed top build, ``make signoff`` went on to start the top's
sign-off and the own checks on the top's outputs of run 08, which were still
in the build folder; the scan shift check then found 5 of 21 top chains
wrong against run 09's partition netlist. These were stopped and their
results are not used. The ``signoff`` target now stops after the partition
when the top is not built and lists the top's sign-off and every own check
as failed (not run).

A trial on the same netlist and partition views, with the SRAMs' side halo
narrowed from 20 to 10 um to widen the corridor (floorplan, placement, clock
tree and a global route allowed to end congested, in a build folder of its
own), made it worse: 79 congested cells instead of 7, many of them with no
capacity left beside the SRAM, as in run 04, where widening that halo took
the top from 96 overflowed edges to 10. The same trial with the halo
widened to 30 um routed with no congestion in 101 s::

  placed  mode func  roles slow       setup_wns -0.135 ns  setup_tns -0.37 ns
  clock   mode func  roles slow,fast  setup_wns -0.055 ns  setup_tns -0.46 ns  hold_wns -0.106 ns
  global route took 101 s

The side halo is now 30 um (``flow/enping_scp/setup.tcl``). The top was
then built by make at ``efa20e4`` from its floorplan on, in the build folder
of this run. Placement and clock tree matched the trial (-0.135 ns and
-0.055 ns) and the global route took 107 s, but the route stage stopped in
its shift-mode hold repair, whose worst endpoint was
``u_overlap_correlator.u_store_even.u_ram/B_ADDR[7]`` (-0.251 ns)::

  [INFO DPL-0034] Detailed placement failed on the following 3 instances:
  [INFO DPL-0035]  hold18859
  [INFO DPL-0035]  hold18865
  [INFO DPL-0035]  hold18868
  [ERROR DPL-0036] Detailed placement failed.
  Error: route.tcl, 45 DPL-0036

The route stage does not save a database when it stops, so where the hold
repair put these three buffers was not traced. That the wider halo around
the SRAM leaves them no legal site near the pins they serve is a guess, not
yet checked. This is where the top stands at the end of the session.

Not done in this run: the top's layout, ECO, sign-off and record, and the
own checks (flat timing, flat clock tree, utilization, trunk rule, TopMetal2
spacing, derates, scan shift, four-state simulation). Their last results
are run 08's. The clock balance and the slew repair after the repairs have
not yet run on a top.
