# Enping-SCP

Enping-SCP is the four-channel segment-stitching chirp processor of an
automotive FMCW lidar SoC, on IHP SG13G2 at 140 MHz for AEC-Q100 Grade 1. It
resamples five 12-bit ADC streams onto uniform optical frequency, measures the
phase offset and frequency gap at every mode-hop join on the reference
interferometer, rotates each measurement segment onto the previous one and
sends one continuous chirp per channel on four AXI4-Stream links. The top
level `enping_scp` holds the reference path, the overlap correlator, the
phase-continuity estimator and the shared generators, and four instances of
the hardened partition `scp_channel`. There are ten 256x32 two-port SRAMs.

![Routed top](runs/enping_scp_routed.png)

Release 1.3 is commit `52e841f`, built by run 31: one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder
gave `SIGNOFF PASS scp_channel` (setup +0.100 ns, hold +0.045 ns) and
`SIGNOFF PASS enping_scp` (setup +0.173 ns, hold +0.044 ns), with the
random-start reset runs of both levels inside it; `signoff run --release`
passed at both levels on its build, and `make handoff` wrote the views. The
design is **not signed off**: three of the project's own checks fail, and
each stands in `signoff/pending` with its figure:

* the clock trunk rule: 64.8 um of the partition's 41.4 mm of trunk and
  118.3 um of the top's 43.4 mm are off Metal4 and Metal5 in the final
  databases, none of it below the trunk width;
* partition utilization: 53.79% against 53% as the specification's section
  9.1 counts it, with the four-tap resamplers in the fixed outline;
* the antenna ratio of the gates inside the partitions in the top's GDS
  (`make signoff-partition-antenna`, added after release 1.3 and run on run
  31's build): three hold buffers at partition inputs, reached by long
  top-level Metal3 wires, are over the ratio of 200 (284.3, 210.8 and
  207.4). The mend below came after release 1.3.

Since release 1.3 the resampler's pipeline holds one carry-save pair of
the sum of all four taps instead of one pair per tap, with every output the
same bit for bit (commit `8489c12`), and the partition's constant pins
share tie cells, at most eight pins within a 40 um grid square to a tie
cell (commit `2523666`), both to bring the partition under its
utilization target. The project's utilization check and the flow's design
summary count the antenna diodes, as the specification's section 9.1 does.
The flow gives each partition pin the antenna values of the cells on its
net, puts an antenna diode on each partition signal input, starts an ECO
round again where its antenna repair leaves a net without wire, with diodes
at that net's gates, and repairs the partition in two ECO rounds and the
top in three, the third on the second round's extraction with the clock
arrivals held. The ECO splits a clock buffer only where its sinks other
than antenna diodes pass the fanout limit of 8, and the trunk pass removes
vias that have no metal on one side.

Run 36 lays this out to the end at both levels: `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `8e64d25` (the
stage inputs of `2523666`) with an empty build folder. Its partition gave
`SIGNOFF PASS scp_channel` (setup +0.143 ns, hold +0.051 ns), and
`signoff run --release` passed on it; the project's utilization check
inside `make signoff` passed at 51.78% as section 9.1 counts it. Its top
gave `SIGNOFF FAIL enping_scp`: setup +0.096 ns, but hold -0.011 ns at the
fast corner in shift mode (2 endpoints), slew 0.849 ns against 0.8 at 4
clock pins of the register spine, and one Metal4 pad below the minimum
area (routing and DRC). The capacitance failure of commit `2fb528a` is
mended. The project's flat timing and clock tree checks fail on the same
spine (flat hold -0.037 ns at the slow corner, skew 0.800 ns against 0.6).
The causes are two faults of the flow: the ECO counted antenna diodes as
fanout and split the spine's buffer onto a weak delay cell's net, and a
trunk pass kept an old via stack whose Metal4 pad met nothing. Commit
`a9a5f65` mends both. Two trials of it did not finish a layout: run 37's
partition signed off (setup +0.143 ns, hold +0.051 ns) before that run
was stopped at the top's detailed route, and trial 36t, the top of
`a9a5f65` on run 36's partition, passed sign-off's electrical, routing,
antenna, slack and DRC checks (setup +0.144 ns, hold +0.051 ns), the rest not
run. No layout that the tree builds has finished, so the top is not signed
off and no layout after release 1.3 is signed off at both levels.
Release 1.3, commit `52e841f`, is the last finished layout signed off at
both levels and the build to hand over; its partition is at 53.79%
utilization, over the 53% target. `runs/signoff.csv` holds run 36's
figures at both levels, written by its `--record`, and `signoff/pending`
lists each open item with its figure. The run 36 record gives the
details.

Release 1.3 is the first release of the RTL with four-tap resamplers, as
the requirements ask, a sweep-end release that serves each sweep on its own,
a marker capture whose held event the laser reset never clears, and a
correction assertion that allows a skipped sweep's late correction. The RTL
was frozen at commit `da7c484` before these mends; later RTL changes need a
reason from a report, a review or a failing test. The runs 22 to 31 records
in `runs/` tell how the flow was mended to build it. No ECO script or metal
patch of an earlier layout is kept outside the flow: every ECO step runs as
a stage of `make`. The outlines are fixed in the specification: partition
2,380 x 560 um, top 3,331 x 2,340 um.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it. Run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, partition | 7.14 ns | sign-off setup +0.143 ns, hold +0.051 ns (`SIGNOFF PASS scp_channel`, not a release); release 1.3: +0.100 and +0.045 ns (run 31) | runs 35, 36 |
| clk_core period, top | 7.14 ns | sign-off setup +0.173 ns, hold +0.044 ns (`SIGNOFF PASS enping_scp`, release 1.3); run 36, not signed off: setup +0.096 ns, hold -0.011 ns at the fast corner in shift (not met) | run 31, run 36 |
| Sustained throughput per channel | 140 MS/s | 140.06 MS/s | bench `+test=workload`, run 31 |
| Partition utilization | 53% | 51.78% at the final placement as specification 9.1 counts it (standard cells with the 135 antenna diodes, and the SRAMs, over the core), by the project's check inside `make signoff`, not a release; release 1.3: 53.79% (not met, run 31) | runs 35, 36 |
| Channels between partitions | at most 30 um | 20 um | run 19 |
| Band between the partition SRAMs | no overflow | 62.7% of the free sites in the final database, fill excluded, and 58.0% of the band's area (44.8% placed in run 06). No global-route overflow at either level, from a rerun of the global router on the route stage's databases | run 19 |
| Resampler | 4 taps | 4 taps (`INTERP_TAPS`), 5,506 cells a resampler; the model's own tap count fails the bench on any other | run 33 |
| Correction latency | 48 cycles | at most 46, checked by an RTL assertion in every bench run | bench, run 19 |
| Clock skew over all clk_core registers, flat | 0.6 ns | 0.484 ns at the slow corner, 0.358 typical, 0.288 fast (release 1.3); run 36: 0.800 ns at the slow corner (not met) | run 31, run 36 |
| Insertion at the top | 5.1 ns | 2.712 ns flat at the slow corner | run 31 |
| Flat timing over both levels | no negative slack | setup +0.068 ns, hold +0.007 ns, every mode and corner (release 1.3); run 36: hold -0.037 ns at the slow corner in every mode and -0.011 ns at the fast corner in shift (not met) | run 31, run 36 |
| Top's timing model against flat timing | 0.05 ns | within 0.012 ns at the slow corner and 0.007 ns at the fast one, the model written on the flat design of both levels | run 31 |
| Four-state reset simulation | no unknown control output | passes on the final netlists | run 31 |
| Clock pin slew at the typical corner | 150 ps | 57.8 ps (partition), 146.6 ps (top) at sign-off | run 31 |
| Clock-tree pin slew | 0.4 ns | 0.275 ns flat at the slow corner (release 1.3); run 36: 0.849 ns at 4 pins of the register spine (not met) | run 31, run 36 |
| Clock trunk rule | all trunk length | 64.8 um of 41.4 mm in the partition's final database and 118.3 um of 43.4 mm in the top's, off Metal4 and Metal5, none below the trunk width (not met, release 1.3); run 36, not a release: 47.9 um of 41.4 mm in the partition and 112.4 um of 39.7 mm at the top, all at pins' via stacks or laid by an ECO round | run 31, run 36 |
| Static IR drop, partition | 2% of 1.08 V | 0.063% (0.75 mV) VDD, 0.044% VSS, ideal supplies on its 144 VSS and 141 VDD TopMetal1 pin shapes | run 31 |
| Static IR drop, top | 1% of 1.08 V | 0.083% (0.99 mV) VSS, 0.062% VDD, ideal supplies on its 96 VSS and 93 VDD TopMetal2 pin shapes | run 31 |
| DRC and LVS | clean | both levels clean, the top with the partition as a black box that passed its own | run 31 |
| Antenna ratio | kit rule, at most 200 | sign-off's antenna check passes at both levels; in the top's GDS, three gates inside the partitions are over it by the own stricter check (284.3, 210.8, 207.4; not met, release 1.3); run 36, with the partition's input diodes: none inside a partition | run 31, run 36 |
| Scan | full scan, chains by clock | 810, 811, 810, 811 in each partition, top 848, 849, 848, 849 (clk_core) and 32 (clk_laser); shift simulation passes on every chain | run 18 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels, with seven reasoned exclusions at each | run 18 |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20, partition 29 of 30 and 19 of 20; every survivor has a reason in doc/verification.rst | run 19 |
| Partition size | about 17,000 cells | 26,918 synthesized, 31,781 placed after the ECO (four taps) | runs 35, 36 |
| Top size | about 14,000 cells | 31,766 synthesized, 40,099 placed after the ECO (four taps, release 1.3); run 36: 31,122 synthesized, 39,559 placed | runs 29, 31, 36 |

The IR drop figures take the block's own supply pins as ideal sources. The
drop along the SoC's straps to those pins is the SoC's share (the
specification's section 11). Fed only at the ends of its TopMetal2 straps,
the top drops 0.588% on VDD and 0.781% on VSS (run 16,
`scripts/analysis/strap_drop.tcl`).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-checks, the testbench, mutants and coverage through
`signoff run --only lock,design,bench`, `--only mutants` and
`--only coverage`, the partition flow through global placement with its
constraint and supply checks, `signoff run --early` on both levels, and the
floorplan and scan target check (also on a bad input that must fail). Other
targets:

| target | result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the random-start reset runs of both levels, then the project's own checks |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth` | synthesized netlists of both levels, with cells per unit |
| `make route-scp_channel` | partition through detailed routing |
| `make eco-scp_channel gds-scp_channel views-scp_channel` | closure repairs on the routed partition, its GDS, abstract, and one timing model and early library per corner |
| `make route-enping_scp eco-enping_scp gds-enping_scp` | routed top with the four partition instances, its closure repairs and GDS |
| `make early` | `signoff run --early` on both levels |
| `make handoff` | the hand-off views of both levels in `build/handoff`, after `make signoff` |
| `make signoff-reset-start` | the six random-start reset runs of `reset_start_tb` on both levels' final netlists, as `make signoff` runs them |
| `make bench-case CASE=end_release` | one run of the testbench `enping_scp_tb` on one case in Verilator, with the RTL's assertions on; the planted faults of the extra bench cases use it |
| `make signoff-gate-offset` | the column gap between each clock gate and its root buffer on both levels' final databases, as `make signoff` runs it |

After global placement the partition's constant pins share tie cells, at
most eight pins of one kind in a 40 um grid square to a tie cell at their
mean place (`flow/lib/tie_share.tcl`, the specification's section 9.1).

Both levels build their clock trees by plan (`flow/lib/clock_plan.tcl`,
the specification's section 10): spines, taps, fanout trees of at most
eight sinks a group, gates at their registers' mean place with their root
buffer abutting, and delay cells that balance the groups, all found by
query from the floorplan. `scripts/analysis/clock_picture.tcl` draws the
placed clock cells and nets of a database, and
`scripts/analysis/clock_report.tcl` gives the insertion by segment, the
clock cells, the hold cells, the arrival spread and the clock power.

Each level's flow ends in a scripted closure stage on the routed database
(`flow/lib/eco.tcl`, `make eco-<level>`). It reads the routed parasitics;
in the top's first round it brings the partition clock pins together; it puts clock buffers ahead of clock
gates whose enable misses setup and is launched from outside the gate's own
tree, and keeps a buffer only where it raises that slack
(`flow/lib/gate_skew.tcl`); it delays
register groups that arrive early into the level's clock window
(`flow/lib/clock_trim.tcl`), on the partition's own arrivals and, in the
top's second round, on a flat table of both levels' arrivals
(`flow/lib/clock_flat.tcl`); it splits clock
buffers that break the fanout limit or the clock slew target, the twin of a
buffer held at its planned place staying beside it, and moves a
register that hangs on a branch clock net with too slow a slew to the
nearest leaf buffer's net; it repairs slew, capacitance, hold (to 0.05 ns, with hold buffers kept 0.1 ns from a setup miss) and setup,
puts one buffer ahead of a partition input that is still short of hold,
then repairs slew and capacitance once more on
placement estimates for the nets that the repairs created; in the partition
it puts an antenna diode on each signal input's net at its pin; it legalizes only
the cells that changed, reroutes the changed nets and the clock nets whose
pins changed, keeping the other clock wires, and repairs antennas on the
detailed routes. Where its detailed router stops on a pin without access
point (DRT-1231), the round lists that pin's net in its stage folder and
stops, and make starts the round again, up to four starts in all, each
clearing the listed nets' wires with the changed nets'. Where an antenna
round leaves a net without wire, the round lists that net and stops in the
same way, and the next start puts an antenna diode at each of the net's
gate pins before its global route. A kept trunk net
whose metal touches another net's is routed again too. The trunk pass then runs on its output
(`flow/lib/trunk_route.tcl`), with antenna rounds while nets other than the
trunk nets it restores are over the ratio; where its router stops on a pin
without access point (DRT-1231) the stage's input goes on without the pass,
and the log says so. The GDS, the extraction and the
partition's views are written from the stage's database. The stage runs twice in
the partition and three times at the top, each round after the first on the
round before's own extraction, so that the nets that a round created are
repaired on extracted parasitics. At the top the second round trims the
clock window on flat arrivals, and the third holds the clock arrivals as
the second left them and repairs hold, capacitance and slew on its
extraction (`make eco-first-enping_scp` and `make eco-second-enping_scp`
stop after the top's first and second rounds). At the top, setup
repair is also followed by the removal of series runs of four or more
rebuffer cells (`flow/enping_scp/repair.tcl`), and its hold repair asks
0.05 ns more hold of the `status_*` outputs than the SDC does, for the
flat check's later mean clock arrival (`flow/enping_scp/eco.tcl`).

The project's own checks, each with a target that runs it on a bad input and
must see it fail, cover what the sign-off command does not measure: flat
timing over both levels in every mode and corner, flat clock skew and
insertion, clock-tree pin slew, partition utilization as the specification's
section 9.1 counts it (antenna diodes included) and channel widths, the
clock trunk rule in every routed database, the gap between each clock gate
and its root buffer in both levels' final databases, TopMetal2 spacing, the
antenna ratio of the gates inside the partitions in the top's GDS (which the
command's antenna check cannot count in full: the partition's abstract gives
its pins' gate areas, but not the partition's own wire to the gates;
`scripts/signoff/partition_antenna.py` runs the kit's
antenna deck on the top's GDS, made stricter so that a net counts as
protected at a metal step only when a diode or a driver joins it at that step
or below), the derates as the timer reads them, the top's timing model against flat timing, a scan
shift simulation through every chain and a four-state reset simulation in
Icarus.

Tools that the project needs: `signoff` (the project's sign-off, installed
on the machine), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout with its Python module, Python 3, and the IHP SG13G2
kit under `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification, interface, design review, verification and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, the scan shift and four-state benches |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test cases and the own checks' bad inputs |
| `constraints/` | SDC of each level and mode |
| `flow/`, `scripts/`, `Makefile` | kit set-up, synthesis, scan, floorplan, grid, placement, clock tree, routing, GDS, views and own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, recorded sign-off figures and layout pictures |

## Release 1.3

Release 1.3 is commit `52e841f`, on the figures of run 31 (the run 31
record in `runs/`): `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of that commit with an empty build folder, at the pinned thread
counts, 2 h 42 min. Both levels gave `SIGNOFF PASS` (30 and 31 checks), the
six random-start reset runs passed at both levels inside `make signoff`,
every project check passed except the clock trunk rule and partition
utilization, `signoff run signoff/LEVEL.toml --release` passed at both
levels on the same build (31 and 32 checks), and `make handoff` wrote the
views with their checksums. Run 31's `--record` wrote its figures into
`runs/signoff.csv`; the top's rows there are still run 31's.

Changed since release 1.2:

* RTL: four-tap resamplers (`INTERP_TAPS = 4`), with a reference model that
  holds its own tap count; the sweep-end release serves each sweep's end on
  its own; the marker capture takes its held event off the laser reset and
  drops events taken with a forced end; the correction assertion sits at
  the partition's top and allows a skipped sweep's late correction. Each has
  a test of its own (doc/verification.rst).
* Both levels build their clock trees by plan (the specification's section
  10), with held clock cells four sites apart.
* The ECO puts a clock delay ahead of a gate only where it raises the
  gate's slack, keeps hold buffers clear of setup misses, starts a round
  again with a net cleared where its router stops on a pin without access
  point (DRT-1231), and routes again a kept trunk net whose metal touches
  another net's.
* The trunk pass leaves the stage's input in place where its router stops
  on DRT-1231, and in the last pass of each level gives a trunk net that
  its straightening puts over the antenna ratio its wire from before the
  pass back ahead of its router.
* The top's status outputs are budgeted at 3.57 ns.

Open, and the reason why the design is **not signed off**:

* The clock trunk rule: 64.8 um of 41.4 mm in the partition and 118.3 um
  of 43.4 mm at the top are off Metal4 and Metal5 in the final databases
  (none below the trunk width); the run 31 record gives the nets.
* Partition utilization: 53.79% against 53%.
* The partition antenna check, added after this release (commit
  `d78a3c0`) and run on run 31's build: three gates inside the partitions
  are over the antenna ratio in the top's GDS (run 31 record).

## Release 1.2

Release 1.2 is commit `33d0af4`, on the figures of run 19 (the run 19
record in `runs/`): `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of that commit with an empty build folder, at the pinned thread
counts, 2 h 17 min. Both levels gave `SIGNOFF PASS`, the six random-start
reset runs passed at both levels inside `make signoff`, every project check
passed except the clock trunk rule, `signoff run signoff/LEVEL.toml
--release` passed at both levels on the same build (30 and 31 checks), and
`make handoff` wrote the 32 views with their checksums. `runs/signoff.csv`
holds run 19's figures, written by that run's `--record`.

Changed since release 1.1:

* The top's ECO gives the nets into the partitions' clock pins the trunk
  rule after its edits, so the pad buffer that its second round puts ahead
  of `u_channel1/clk_core` drives a trunk net.
* The partition's abstract cuts its Metal5 obstruction back by 0.63 um
  around `clk_core`, and the trunk pass lays the router's minimum-width
  stubs into the partitions' clock pins again at the trunk width.
* The trunk pass writes a line to its stage's log for each group that it
  leaves, and `scripts/analysis/trunk_left.py` makes the run record's
  tables from those lines.
* A trunk net whose wire the route stage's antenna repair takes away gets
  it back, and a trunk net left without wire stops the stage.
* `make signoff` runs the random-start reset runs of both levels and their
  bad input, so they count at a release (doc/verification.rst, miss M1
  closed).
* The specification's section 10 gives the smallest column gap between a
  clock gate's output and its root buffer's input, and `make
  signoff-gate-offset` checks it on the clock stage's database. The clock
  stage does not place root buffers by it (trial 19b gained nothing), so
  that check is not among the own checks of `make signoff`.

Open, and the reason why the design is **not signed off**:

* The clock trunk rule, a row of `signoff/pending` after five attempts:
  66.1 um of 45.0 mm in the partition and 73.6 um of 69.0 mm at the top
  (run 19; run 18: 66.1 um and 110.8 um) are off Metal4 and Metal5. No
  ECO wire and no minimum-width wire is left. What is left are 9 groups in
  the partition and 10 at the top where the pass found no stack and path:
  clock gate outputs joined by a Metal2 jog to their root buffer, paths
  that would pass the net's own metal within the trunk spacing, pins where
  another trunk net's wire passes, and three nets of one top delay chain
  (run 19 record, by net and cause). Tried for this release and left out
  (run 19 record, trials 19b to 19d): root buffers two Metal4 tracks from
  their clock gate, which gained nothing; the top's delay chain in one
  row, which cleared the chain's groups at the route stage but met the
  antenna fault below; and a one-track Metal4 step in the pass's search,
  which gained nothing in the flow.
* A weakness found on the way: when the route stage's antenna repair gives
  a trunk net a diode, the net now keeps its wire and its antenna goes to
  the ECO, but the ECO's `repair_antennas` stopped with a signal 11 on
  such a database (trial 19e). Run 19 gave no trunk net a diode, so that
  path has never completed.

## Release 1.1

Release 1.1 is commit `1858c4d`, on the figures of run 18 (the run 18
record in `runs/`): `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of that commit with an empty build folder, four threads for every
OpenROAD stage and eight for detailed routing, the ECO and the trunk pass,
3 h 15 min. Both levels gave `SIGNOFF PASS`, every project check passed
except the clock trunk rule, `signoff run signoff/LEVEL.toml --release`
passed at both levels on the same build (30 and 31 checks), and `make
handoff` wrote the 32 views with their checksums. `runs/signoff.csv` holds
run 18's figures, written by that run's `--record`.

Changed since release 1.0:

* The trunk pass (`flow/lib/trunk_route.tcl`, `flow/lib/trunk_access.tcl`)
  searches Metal4 and Metal5 paths on the track grid, with a change of layer
  charged as 10 um of wire, places Via1 pads within the pin's own Metal1
  shape, writes collinear wire as one segment so that the extraction joins
  every pin, repairs antennas after its route, and runs at both levels after
  detailed routing and after each ECO round.
* The ECO keeps the wires of clock nets whose pins stayed and routes only
  the others again, and repairs hold to 0.05 ns instead of 0.03 ns.
* The partition's `clk_core` pin is on Metal5 at the trunk's width.
* The status outputs have 3.57 ns of output delay at both levels, half the
  period.
* The random-start reset runs have a target of their own, `make
  signoff-reset-start`, on the final netlists of both levels.

Open, and the reason why the design is **not signed off**:

* The clock trunk rule, a row of `signoff/pending` after four attempts:
  0.07 mm of 45.0 mm in the partition and 0.11 mm of 69.0 mm at the top
  (run 18) are off Metal4 and Metal5 or below the trunk width. What is left
  are Metal2 jogs that join a clock gate's output to its first tree buffer a
  few microns away, pins where another trunk net's wire passes, paths that
  would pass the net's own metal within the trunk spacing, three
  delay-chain nets at the top, 1.32 um at minimum width on Metal5 into three
  partitions' clock pins, and one net that the top's second ECO round made
  for a pad buffer ahead of `u_channel1/clk_core` without the trunk rule
  (32.3 um on Metal2 and Metal3; run 18 record, by cause).
* The random-start reset runs (doc/verification.rst, section 4.5, miss M1)
  count at no release. `make signoff-reset-start` runs them on the final
  netlists, and all six passed at both levels on run 16's, run 17's and run
  18's, but it takes 19 to 35 minutes a level and is not part of `make
  signoff`.

## Release 1.0

Release 1.0 is commit `a1e8c4a`, on the figures of run 16 (the run 16
record in `runs/`): `make signoff` from a clean checkout of that commit with
an empty build folder, four threads for every OpenROAD stage and eight for
detailed routing, the ECO and the partition's trunk pass, 2 h 48 min. Both
levels gave `SIGNOFF PASS`, and `signoff run signoff/LEVEL.toml --release`
passed at both levels on the same build. `runs/signoff.csv` holds run 16's
figures, written afterwards by `signoff run --record` in runs of their own.

Closed: specification, interface and review table; bit-exact reference
model; RTL of both levels, frozen; testbench with twelve runs, all passing at
140.06 MS/s and at gate level from random and all-ones starts, and a reset
bench from random and all-ones starts; coverage and mutants; constraints of
both levels in all three modes; scan at both levels; both levels routed to
GDS with DRC and LVS clean and timing met at sign-off; flat timing in every
mode and corner, the flat clock skew and insertion, the clock-tree pin slew,
the top's timing model, utilization, TopMetal2 spacing, derates, scan shift
and four-state reset simulation, each passing in run 16.

Open, and the reason why the design is **not signed off**:

* The clock trunk rule, a row of `signoff/pending` after three attempts:
  1.30 mm of 44.1 mm in the partition and 4.77 mm of 68.2 mm at the top
  (run 16) are off Metal4 and Metal5, Metal2 and Metal3 where the router
  reaches buffer pins (partition 0.51 mm, top 1.95 mm), clock wire that the
  ECO lays again when it reroutes every clock net (0.69 mm, 2.51 mm) and
  what is left of the delay-buffer chains (0.10 mm, 0.31 mm). The
  partition's flow straightens trunk pins after each detailed route
  (`flow/lib/trunk_route.tcl`); at the top that pass left nets that the
  sign-off extraction splits, and is not run.
* The misses of the reset test plan (doc/verification.rst, section 4.5):
  the random-start reset runs run on no netlist.

The hand-off views are built from a completed `make signoff` with

    make handoff

which writes them into `build/handoff` with their checksums
(doc/integration.rst, section 1, lists each view, the stage that writes it
and its corners). The integration notes give the outline, pins, power,
clocks, resets, port budgets, scan and open items for chip integration.

The partition's sign-off and the flow read the kit's standard-cell Liberty
(revision 0.1.4) through `build/kit/lib`. The flow repairs on sign-off's
corner parasitics (capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast one), fanout buffering takes `sg13g2_buf_2` or larger, data slews
are held to 0.6 ns, and the partition's timing views carry each corner's
derates in their input checks (run 12 record). The top's clock gates ride
its register tree (`flow/lib/clock_share.tcl`, run 13 record), both
levels' ECOs hold the routed clock arrivals to a window
(`flow/lib/clock_trim.tcl`, run 14 record), move a register off a branch
clock net whose slew would pass the typical corner's limit, and put one
buffer ahead of a partition input that is short of hold (run 16 record).
