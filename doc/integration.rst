================================
Enping-SCP integration notes
================================

1 Deliverables
==============

Enping-SCP is handed to chip integration as the routed top ``enping_scp``,
3,331 x 2,340 um, with its four instances of the hardened partition
``scp_channel``. This is release 1.3 (commit ``52e841f``), built by run 31,
one ``make signoff`` from a clean checkout that gave ``SIGNOFF PASS`` at both
levels, and ``signoff run --release`` passed at both levels on its build.
Releases 1.2 (commit ``33d0af4``, run 19), 1.1 (commit ``1858c4d``, run 18)
and 1.0 (commit ``a1e8c4a``, run 16) are the ones before; release 1.3 is the
first with four-tap resamplers. The partition's abstract leaves its Metal5
obstruction out within 0.63 um of the ``clk_core`` pin, so that the top's
trunk reaches the pin at the trunk width. The block is not signed off,
because three of the project's own checks miss (section 11). Figures in
these notes are those of run 11 unless a run is named.

1.1 Views
---------

``make handoff`` writes the views into ``build/handoff`` from the final
databases of both levels and from their sign-off runs, so it follows
``make signoff``. The views are listed in the following table, with the
stage that writes each of them.

================== =========================================== ========================== ====================
view               files in build/handoff                      written by                 corners or modes
================== =========================================== ========================== ====================
GDS, top           ``enping_scp.gds``                          ``make gds-enping_scp``    --
GDS, partition     ``scp_channel.gds``                         ``make gds-scp_channel``   --
LEF, top           ``enping_scp.lef``, ``enping_scp_pins.rpt`` ``make handoff``           --
LEF, partition     ``scp_channel.lef``                         ``make views-scp_channel`` --
Liberty, top       ``enping_scp_CORNER.lib``,                  ``make handoff``           slow, typical, fast
                   ``enping_scp_CORNER_early.lib``
Liberty, partition ``scp_channel_CORNER.lib``,                 ``make views-scp_channel`` slow, typical, fast
                   ``scp_channel_CORNER_early.lib``
Netlists           ``LEVEL.v``, ``LEVEL.pg.v``                 ``make handoff``           --
SPEF               ``LEVEL_CORNER.spef``                       ``make signoff``           slow, typical, fast
SDC, top           ``enping_scp_MODE.sdc``                     ``make handoff``           func, shift, capture
Kit set-up         ``derate.tcl``, ``clock_ndr.tcl``           ``make kit``               all three
Checksums          ``SHA256SUMS``                              ``make handoff``           --
================== =========================================== ========================== ====================

``make handoff`` runs two sta sessions for each corner of the top's timing
model, one that measures the inputs' slews and one that writes the model
and its early library, and an OpenROAD session for each mode of its SDC.
The folders that it reads can be set with ``HANDOFF_TOP_DIR``,
``HANDOFF_CHANNEL_DIR`` and ``HANDOFF_SIGNOFF_DIR``, and the one that it
writes with ``HANDOFF_OUT``.

1.2 Layout and netlists
-----------------------

The top's GDS stage already streams the top's DEF with the partition's GDS
in place of its abstract, and stops on any cell without a layout. Its
``final.gds`` is therefore handed over as it is, once ``make handoff`` has
found ``scp_channel`` placed four times in it and every cell of the
partition's GDS in it with the same shapes and instances (238 cells, run
16).

Metal fill and the metal density rules are the SoC's. The block's GDS
holds the kit's filler cells and no metal fill, and the sign-off command
does not check density (its DRC reports ``density was not checked``). The
most crowded region, the partition's band between its SRAMs, holds cells
on 62.7% of its free sites and 58.0% of its area, the rest filler cells
(run 19, ``scripts/analysis/band_density.tcl``).

The netlists without supply pins leave out the cells that have no signal
pin, the fill cells, which no simulation or timing run needs.
The netlists with supply pins keep every cell, so that they match the
layout. The top's netlist holds the partitions as four instances of
``scp_channel``, whose own netlist is delivered beside it.

1.3 Parasitics and constraints
------------------------------

The SPEF of each level is sign-off's, one file per corner, because sign-off
and the flat checks time the block on those files. Sign-off extracts each
level once and scales the capacitance by 1.12 at the slow corner and by
0.88 at the fast corner through the ``C_UNIT`` of the SPEF header. The
typical file is the same extraction as the flow's nominal
``build/LEVEL/final.spef``. ``make handoff`` takes the files only from a
sign-off run whose copy of the database is the one that it hands over, and
stops otherwise.

The SDC of each mode is written by ``write_sdc`` from a session that reads
the top's constraints as the flow does, with the clock tree built and the
parasitics of all three corners. Integration therefore gets plain SDC that
needs neither ``build/kit`` nor the sign-off command's procedures. The port
budgets count from the clock arrival at one register of the top, the one
nearest the mean arrival at every corner, which the files name with
``-reference_pin``. The derates depend on the corner, so they are left out
of the files and come from ``derate.tcl`` (section 9).

1.4 Timing models
-----------------

Each corner's model of the top is written in a session of its own, on the
flat design of both levels as flat timing reads it: the hand-off netlists
of the top and the partition, the kit's Liberty of the corner, the top's
SPEF of the corner, and the partition's SPEF of the same corner under each
of the four instances. The clock therefore reaches each partition's root
net behind its wire resistance, and every partition register is checked at
the slew that the top delivers. The model's earliest clock tree path of
``clk_core`` is that of the earliest register of either level (2.97 ns
rise and 2.93 ns fall at the slow corner, without derates). The sessions run in sta, because
OpenROAD links the partition's netlist flat and then finds no instance to
read the partition's SPEF under.

No input has a driving cell, as in the partition's models, because the model
would carry the driver's delay in every arc. Each input has instead the
slew that the SDC's driving cell gives it on its net, rise and fall, which
a session of its own on the same corner measures first, so that the first
cells behind every port, the clock root's delay buffer among them, are
characterised at the edge that they see in the top. ``write_timing_model`` puts no
derate into any arc, and a consumer derates the model's delay arcs but not
its check arcs. Each input's setup and hold constraint is therefore moved by
what the corner's derates add to it in the top, as the partition's
constraints are moved in its own models. The clock-to-output arcs of
``enping_scp_CORNER.lib`` carry the latest arrival. Beside each corner's
file, ``enping_scp_CORNER_early.lib`` is the same model with every
clock-to-output table moved to the earliest arrival, rise and fall. A
consumer reads it for min analysis (``read_liberty -min``) and the other
for max analysis (``read_liberty -max``).

The partition's timing views are pairs in the same way, both files of a
corner written in one session of their own: ``scp_channel_CORNER.lib`` with
the latest arrivals and ``scp_channel_CORNER_early.lib`` with the earliest.
At the slow corner the earliest arrival at a partition output is about
0.1 ns before the latest without derates, because the kit's Liberty gives
each input pin a range of capacitance and min analysis takes its low end.
The top's implementation stages and its sign-off read only
``scp_channel_CORNER.lib``, and the top's model reads neither file.

2 Outline, pins and layers
==========================

The outline's origin is its south-west corner. The signal pins sit on the
outline, 0.2 um wide, on Metal3 on the west and east edges and on Metal2 on
the north and south edges. They are placed as listed in the following table,
in um from the south-west corner along each edge (run 11).
``enping_scp_pins.rpt`` gives the same list for the database handed over.

=============================================== ====== ======= =====================
pins                                            edge   layer   position um
=============================================== ====== ======= =====================
``adc_ch0_*``                                   west   Metal3  2,043.6 to 2,053.9
``adc_ch1_*``                                   west   Metal3  1,464.0 to 1,474.3
``adc_ref_*``                                   west   Metal3  1,174.2 to 1,184.5
``clk_core``, ``rst_core_n``                    west   Metal3  1,165.8 to 1,170.2
``adc_ch2_*``                                   west   Metal3  902.9 to 913.2
``adc_ch3_*``                                   west   Metal3  322.5 to 332.7
``fft_ch0_*``                                   east   Metal3  2,010.0 to 2,067.3
``fft_ch1_*``                                   east   Metal3  1,430.4 to 1,487.7
``fft_ch2_*``                                   east   Metal3  850.0 to 907.3
``fft_ch3_*``                                   east   Metal3  270.4 to 327.7
``clk_laser``, ``rst_laser_n``, ``laser_*``     north  Metal2  290.8 to 299.6
``status_*``                                    north  Metal2  487.6 to 499.3
``scan_in``, ``scan_out``, ``scan_en``,
``test_mode``                                   south  Metal2  800.5 to 879.5
=============================================== ====== ======= =====================

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so the SoC routes nothing across the block and reaches each pin
from outside the outline. The partition's signal pins are on Metal3 in
release 1.0 and 1.1. From commit ``7b7bdf1`` on (run 17, and so in release
1.1), the partition's clock pin ``clk_core`` lies on Metal5, 0.4 um wide, at the same place in the middle of
its west edge in the band between the SRAMs, so that the clock trunk reaches
it on its own layer, and the abstract ``scp_channel.lef`` written from such
a build carries it there. Inside, the top routes its signals on Metal2 to
Metal5 and the partitions on Metal1 to Metal5. The partitions' grid uses
Metal5 and TopMetal1. The top adds TopMetal1 straps over its west column
and east strip, and TopMetal2 over the whole outline.

3 Power
=======

3.1 Supply straps
-----------------

The block's supplies ``VDD`` and ``VSS`` come in on TopMetal2 straps that
run east to west across the whole outline. They are listed in the following
table (run 11).

======= ======= ========== ========== ==============================
net     straps  width um   pitch um   first and last centre, y um
======= ======= ========== ========== ==============================
VDD     31      10         72.5       99.53 and 2,274.53
VSS     32      10         72.5       63.28 and 2,310.78
======= ======= ========== ========== ==============================

The two nets alternate 36.25 um apart, centre to centre, so neighbouring
straps keep 26.25 um. The pitch is an eighth of the partition pitch, so
every partition sees the same straps. Each strap is a pin of its net along
its whole length, with a 2 um pin shape at either end on the west and east
edges. TopMetal2 is the kit's top metal, so the SoC's grid joins the straps
at those ends. Any SoC TopMetal2 line wider than 5 um that runs beside a
strap for more than 50 um must keep 5 um from it (the kit's TM2.bR).

3.2 Static IR drop
------------------

The static IR drop that sign-off measured at each level is listed in the
following table, against the specification's share of the 3% per rail
(section 11 of the specification). It was analysed at the typical corner's
power with the testbench's workload activity, 35.5 mW for a partition and
177.9 mW for the whole block (run 31).

================ ========== ========== ==========
level            VDD        VSS        budget
================ ========== ========== ==========
``scp_channel``  0.063%     0.044%     2%
``enping_scp``   0.062%     0.083%     1%
both levels      0.125%     0.127%     3%
================ ========== ========== ==========

The analysis holds every TopMetal2 strap at the supply along its whole
length, because the whole strap is the pin. The two levels together drop at
most 0.127%, which leaves 2.87% of the 3% per rail to the SoC.

Fed only at the two ends of each strap, where the SoC's grid joins it, the
top drops at most 7.05 mV on ``VDD`` and 9.37 mV on ``VSS`` (0.588% and
0.781% of 1.2 V) on run 16's power of 210.0 mW, above run 31's (run 16,
``scripts/analysis/strap_drop.tcl``).
This is within the top's 1%. The worst drop lies at the east side of the top
column, around x = 860 um, at mid-height. With run 16's partition drop the
two levels then take at most 0.651% on ``VDD`` and 0.833% on ``VSS``, so the
SoC's grid up to the strap ends keeps 2.35% and 2.17% of the 3% per rail.

4 Clocks
========

4.1 Insertion and skew
----------------------

``clk_core`` enters at the middle of the west edge and ``clk_laser`` on the
north edge, over the west column. Their latest insertion from the pin and
their skew over the registers of both levels, measured flat on the routed
layouts, are listed in the following table with the worst slew at any pin
of the trees (run 31).

========= =================== ========= =================== ========= ==========
corner    clk_core insertion  skew      clk_laser insertion skew      tree slew
========= =================== ========= =================== ========= ==========
slow      2.712 ns            0.484 ns  0.833 ns            0.388 ns  0.275 ns
typical   1.695 ns            0.358 ns  0.509 ns            0.239 ns  0.226 ns
fast      1.191 ns            0.288 ns  0.348 ns            0.160 ns  0.191 ns
========= =================== ========= =================== ========= ==========

The two clocks are asynchronous. The block's SDC bounds each crossing
between them with an exception of its own, which a clock group would
remove, so the SoC must not declare them as a clock group.

4.2 Clock slew at the pins
--------------------------

Sign-off and the flat checks drive each clock pin from an ``sg13g2_buf_2``,
which gives the slews at the pins listed in the following table (hand-off
check on the layouts of run 11). The insertion above holds for these edges.

========= ========== ===========
corner    clk_core   clk_laser
========= ========== ===========
slow      0.308 ns   0.159 ns
fast      0.119 ns   0.071 ns
========= ========== ===========

The grade's 0.4 ns clock limit applies at the pins as at every pin of the
trees, so the SoC must deliver each clock within it. An edge slower than the
table's adds to the insertion. The nets that drive the two clock pins feed
the block's trees and are trunk nets under the grade's rule (section 9).

5 Resets
========

Both resets are active low and asserted asynchronously. In ``func`` each is
released inside the block through a synchronizer of its own domain, so the
SoC needs no synchronizer for them. The minimum lengths are 4 ``clk_core``
cycles for ``rst_core_n`` and 2 ``clk_laser`` cycles for ``rst_laser_n``
(specification, section 7).

A reset of ``clk_laser`` alone ends a sweep in progress as a sweep end
would, and each enabled channel finishes that sweep on its link with
``tlast``. A reset of ``clk_core`` alone clears every channel at once and
loses the beats in flight, and while it lasts every ``fft_chN_tvalid`` is
low and no ADC sample is taken. Neither creates a marker event
(specification, section 2.4).

In ``shift`` and ``capture`` the ``test_mode`` bypass takes each reset port
straight to the reset pins of its domain's registers. In ``shift`` the
resets are timed as tester inputs, with recovery and removal at every
register except the synchronizers. In ``capture`` the tester changes them
only while both clocks are stopped, between the last shift and the capture
pulses.

6 Port timing budgets
=====================

The budgets of the hand-off SDC are listed by mode in the following table.
An input's figure is its external delay and an output's the delay that its
receiver needs, in ns after the clock arrival at the reference register.
The minimum is 0 ns at every port. Every input is driven by an
``sg13g2_buf_2`` and every output is loaded with 20 fF.

====================================== ========== ================== ===================
ports                                  clock      func and capture   shift, at 40 ns
====================================== ========== ================== ===================
``adc_*``                              clk_core   input 2.9          input 2.9
``fft_chN_tdata``, ``_tvalid``,
``_tlast``                             clk_core   output 4.64        output 4.64
``fft_chN_tready``                     clk_core   input 4.64         input 4.64
``status_*``                           clk_core   output 3.57        output 3.57
``laser_*``                            clk_laser  input 10.0         input 10.0
``scan_in[19:0]``                      clk_core   input 2.856        input 16.0
``scan_out[19:0]``                     clk_core   output 2.856       output 16.0
``scan_in[20]``                        clk_laser  input 8.0          input 16.0
``scan_out[20]``                       clk_laser  output 8.0         output 16.0
``scan_en``                            both       held at 0          input 16.0
``test_mode``                          both       0 func, 1 capture  held at 1
``rst_core_n``                         clk_core   asynchronous       input 16.0
``rst_laser_n``                        clk_laser  asynchronous       input 16.0
====================================== ========== ================== ===================

Shift keeps the functional ports' figures at its 40 ns period. Test ports
get 40% of each clock's period on either side, and so do the resets in
``shift``. The FFT links leave about 2.3 ns of the period inside the block
(specification, section 13.2), so the FFT block's input registers must sit
at the 4.64 ns that the SoC gives them.

7 Scan
======

The block has 21 chains, listed in the following table with their lengths
(run 11). No chain mixes clocks, and the reset synchronizers and reset
distribution registers are off the chains.

=============== ================ =========== ====================
scan bits       level            clock       flip-flops
=============== ================ =========== ====================
4N to 4N+3      ``u_channelN``   clk_core    810, 811, 810, 811
16 to 19        ``enping_scp``   clk_core    848, 849, 848, 849
20              ``enping_scp``   clk_laser   32
=============== ================ =========== ====================

The tester holds ``test_mode`` at 1 for the whole test. Chains are loaded
and unloaded with ``scan_en`` at 1 and both clocks at 40 ns (25 MHz), so the
longest chain takes 849 cycles, or 33.96 us. In shift the two clocks may
come from one tester clock, as in the project's scan shift simulation.
Capture runs with ``scan_en`` at 0 and the clocks at their functional
periods, 7.14 ns and 20 ns, so that transition faults can be tested.
``scan_en`` is timed only against the 40 ns shift clock, so the tester
leaves at least one shift period between a change of ``scan_en`` and the
next edge of either clock. Both resets must stay released while a load or
unload shifts, because in test mode they reach every register directly and
would clear the chains.

8 SRAM tie-offs
===============

The ten SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``, two in each partition and
two at the top) sit behind the wrapper ``sram_2p_256x32``. Port A only writes
and port B only reads. The wrapper ties the macro's other inputs as listed
in the following table.

========================================== ========= ==========================================
pins                                       tied to   effect
========================================== ========= ==========================================
``A_DLY``, ``B_DLY``                       1         internal timing at the kit's required setting
``A_BM``, ``B_BM``                         all 1     every bit of a word is written
``A_REN``, ``B_WEN``, ``B_DIN``            0         port A never reads, port B never writes
``A_BIST_*``, ``B_BIST_*``                 0         BIST inactive, the functional pins in use
========================================== ========= ==========================================

9 Kit set-up scripts
====================

``scripts/kit_setup.tcl`` writes a run-time copy of the installed kit that
carries the grade's limits. It reads the kit under ``PDK_ROOT``, never writes
into it, and writes only into the folder that it is given::

    PDK_ROOT=/path/to/pdk tclsh scripts/kit_setup.tcl OUT_DIR

``make kit`` runs it into ``build/kit``. Its files are listed in the
following table.

============================================ ======================================================
file                                         content
============================================ ======================================================
``lib/*.lib``                                the kit's cell and SRAM Liberty of each corner, with
                                             ``max_transition`` capped at 0.8 ns, 0.4 ns on clock pins
``corners.tcl``                              the Liberty files of each corner role
``derate.tcl``                               the factors of each role and the proc ``kit_derate``
``clock_ndr.tcl``                            the procs ``kit_clock_trunk_nets`` and
                                             ``kit_clock_trunk_rule``
``tracks.tcl``, ``route_adjust.tcl``,
``rc.tcl``                                   the block's own routing set-up
============================================ ======================================================

``derate.tcl`` is sourced after the SDC of a mode, and ``kit_derate`` is
called with the corner role: ``slow`` (late 1.113, early 0.95), ``typical``
(1.05 and 0.95) or ``fast`` (1.05 and 0.9215). OpenSTA keeps one derate per
session and ``kit_derate`` takes the widest factors of the roles that it is
given, so each corner is timed in a session of its own.

``clock_ndr.tcl`` is sourced in OpenROAD once the clock tree is built.
``kit_clock_trunk_rule`` creates the non-default rule ``clock_trunk`` at
twice the minimum width and spacing on Metal4 and Metal5, assigns it to
every clock net whose loads are all clock buffers or inverters, and holds
those nets to Metal4 and Metal5. A net into one of the block's clock pins
feeds the block's tree, so it is a trunk net too. The procedure takes a
block's clock pin for a leaf load, so the SoC assigns the rule to that net by
name, as the top does for the partitions' clock pins.

10 Figures from models
======================

The following figures rest on a model rather than on the layouts of both
levels, and are estimates to that extent:

* The power and the IR drops of section 3 are at the typical corner, with
  each partition as a power model at the top (run 16).
* The top's sign-off timing, setup +0.173 ns and hold +0.044 ns, times the
  partitions by their timing models (run 31). Flat timing over both
  layouts, setup +0.068 ns and hold +0.007 ns in every mode and corner, is
  the figure that holds (section 11).
* The top's DRC, LVS and antenna check treat the partition as a black box,
  whose own DRC, LVS and antenna check passed (run 31). Release 1.3's
  abstracts of both levels have no antenna values, so the gates inside the
  partitions that the top's wires reach are counted only by the project's
  partition antenna check (section 11). From commit ``88b145e`` on, the
  partition's abstract and the top's hand-off abstract give each signal pin
  the gate and diffusion areas of the cell pins on its net; the installed
  antenna checker still does not count a block's own wire to those gates.
  No release has been built with them yet (run 32 record).

At the fast corner the SRAM timing comes from the kit's -55 C view and the
cells' from the -40 C one. No figure rests on a typical-only SRAM model,
because the kit gives the SRAM's views at all three corners.

11 Open items
=============

The items that ``signoff/pending`` lists and those of the hand-off views are
given in the following table.

=================== ==========================================================================
item                figure and cause
=================== ==========================================================================
clock trunk rule    64.8 um of 41.4 mm of trunk wire in the partition and 118.3 um of
                    43.4 mm at the top in release 1.3 (run 31; release 1.2: 66.1 um and
                    73.6 um), off Metal4 and Metal5 and none below the trunk width: wire
                    below Metal4 joined to a pin's via stack where no stack and path fit,
                    and wire laid by an ECO round (run 31 record).
utilization         Partition utilization 53.79% as the specification's section 9.1
                    counts it, against 53%, with four-tap resamplers in the fixed
                    outline, in release 1.3 (run 31), the last finished layout. The
                    resampler with one carry-save tree and tie cells shared by nearby
                    constant pins (commits ``8489c12`` and ``2523666``) give 51.78% in
                    the partition of runs 35 and 36 (run 36: the check inside ``make
                    signoff``), whose top did not sign off: not a release.
top sign-off        Run 36 (commit ``8e64d25``, not a release): setup +0.096 ns, hold
                    -0.011 ns at the fast corner in shift, 0.849 ns of slew against
                    0.8 at four clock pins of the register spine, one Metal4 pad below
                    the minimum area; flat hold -0.037 ns at the slow corner and
                    0.800 ns of clock skew against 0.6 behind the same spine. The ECO
                    counted antenna diodes as fanout and a trunk pass kept an old via
                    stack; commit ``a9a5f65`` mends both. No layout of it has
                    finished; trial 36t, its top on run 36's partition, passed
                    sign-off's electrical, routing, antenna and slack checks (run 36
                    record).
partition antenna   In the top's GDS three hold buffers at partition inputs are over the
                    antenna ratio of 200 by the kit's deck made stricter: ``u_channel3``
                    ``adc_data[0]`` 284.3, ``u_channel3`` ``cor_phase[12]`` 210.8 and
                    ``u_channel0`` ``cor_freq[4]`` 207.4, each reached by a long top-level
                    Metal3 wire whose driver joins it only on Metal4 (``make
                    signoff-partition-antenna`` on run 31's build). The partition's
                    ECO puts an antenna diode on each signal input from commit
                    ``eb93e93`` on, after release 1.3; with them run 36 has no gate
                    inside a partition over the ratio, not a release.
status budget       Both levels' SDC give the status outputs 3.57 ns from commit
                    ``ac42e3c`` on, half the period as the specification derives it, in
                    place of 3.5 ns. At 3.57 ns run 16's final databases keep 1.465 ns
                    of setup slack at the top (``status_overflow[3]``) and 2.475 ns in
                    the partition, at the slow corner in ``func``. Release 1.0's
                    hand-off SDC carries 3.5 ns, releases 1.1 and 1.2 3.57 ns; runs 18
                    and 19 signed off both levels with it.
strap drop          Fed only at the strap ends, the top drops 0.588% on ``VDD`` and
                    0.781% on ``VSS`` (run 16, section 3.2), within its 1%.
=================== ==========================================================================

Flat timing, which missed in run 11, passes in every mode and corner on the
layouts of run 31 (setup +0.068 ns, hold +0.007 ns), and the flat
``clk_core`` skew is 0.484 ns at the slow corner (insertion 2.712 ns). The
top's timing model, written on the flat design of both levels (section
1.4), agrees with flat timing within the specification's 0.05 ns at both
corners: within 0.012 ns at the slow corner and 0.007 ns at the fast one on
run 31's layouts. The figures that follow were measured on run 13's
layouts. At the check's seven ports and 16 more of the same classes, the
inputs' setup and hold constraints are within 0.022 ns of flat. Every
output compared, the top's own ``status_crc_error`` among them, arrives
later than flat, by 0.013 to 0.014 ns at the latest and 0.020 to 0.021 ns
at the earliest at the slow corner, and by 0.011 to 0.012 ns and 0.014 to
0.015 ns at the fast one. That offset is pessimistic for setup and
optimistic for hold. The model session characterises the outputs with no
load, because the clock-to-output tables are indexed by the load that the
consumer sets (0.020 pF in the top's SDC). What remains comes from the
clock port, which is characterised at a ramp of its driven slew rather than
behind the driving cell, less the consumer's driving cell, which sees the
port as one lumped capacitance.
