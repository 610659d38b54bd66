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

![Routed partition](runs/scp_channel_routed.png)

Both levels pass the sign-off command: `signoff run signoff/scp_channel.toml`
gives `SIGNOFF PASS scp_channel` (30 checks passed, setup +0.114 ns and
hold +0.042 ns, runs 09 and 10) and `signoff run signoff/enping_scp.toml` gives
`SIGNOFF PASS enping_scp` (31 checks passed, setup +0.252 ns and hold
+0.039 ns, run 11). The design is still **not signed off**, because three of the
project's own checks fail: flat timing over both levels (setup -0.061 ns
on four endpoints inside a partition, hold -0.014 ns on three), the flat
clock skew (0.632 ns against 0.6) and the clock trunk rule. `make signoff`
on this state, with the build folder of run 11 (every stage up to date),
gives both passes and fails only those three checks; the last run of it
from an empty build folder was run 10's. Every miss is listed in
`signoff/pending`.

The RTL is frozen at commit `da7c484` (the segment-buffer fix). Later RTL
changes need a reason from a report, a review or a failing test. The outlines
are fixed in the specification: partition 2,380 x 560 um, top 3,331 x 2,340 um.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it. Run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, partition | 7.14 ns | sign-off setup +0.114 ns, hold +0.042 ns (`SIGNOFF PASS scp_channel`) | run 09 |
| clk_core period, top | 7.14 ns | sign-off setup +0.252 ns, hold +0.039 ns (`SIGNOFF PASS enping_scp`) | run 11 |
| Sustained throughput per channel | 140 MS/s | 140.06 MS/s | bench `+test=workload` |
| Partition utilization | 53% | 52.4% routed | run 09 |
| Channels between partitions | at most 30 um | 20 um | run 11 |
| Band between the partition SRAMs | no overflow | 44.8% dense, no overflow | run 06 |
| `fft_chN_tready` into the partition | positive slack | +0.125 ns into the output stage's clock gate after a 5.14 ns partition budget (sign-off), with two clock buffers ahead of the gate | run 09 |
| Correction latency | 48 cycles | at most 46, checked by an RTL assertion in every bench run | bench |
| Clock skew over all clk_core registers, flat | 0.6 ns | 0.632 ns at the slow corner, 0.455 typical, 0.323 fast | run 11 |
| Insertion at the top | 5.1 ns | 4.238 ns flat at the slow corner | run 11 |
| Flat timing over both levels | no negative slack | setup -0.061 ns (4 endpoints inside `u_channel1`), hold -0.014 ns (3 endpoints) | run 11 |
| Four-state reset simulation | no unknown control output | passes on the routed netlists | run 11 |
| Clock-tree pin slew | 0.4 ns | 0.363 ns flat at the slow corner | run 11 |
| Clock trunk rule | all trunk length | 95% of 43.9 mm (partition) and 91% of 52.3 mm (top) on Metal4 and Metal5 at double width | run 11 |
| Static IR drop | 3% per rail (2% partition, 1% top) | both levels pass | runs 10, 11 |
| DRC and LVS | clean | both levels clean (the top with the partition as a black box that passed its own) | runs 10, 11 |
| Scan | full scan, chains by clock | 810, 811, 810, 811 in each partition, top 848, 849, 848, 849 (clk_core) and 32 (clk_laser); shift simulation passes on every chain | run 11 |
| Coverage | 90% of lines and branches | 100% at both levels, six reasoned exclusions | CI |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 16 of 20; partition 29 of 30 and 19 of 20 | CI; partition run 09 |
| Partition size | about 17,000 cells | 23,902 synthesized, 30,922 routed | run 09 |
| Top size | about 14,000 cells | 27,491 synthesized, 37,153 routed | run 11 |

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth` | synthesized netlists of both levels, with cells per unit |
| `make route-scp_channel` | partition through detailed routing |
| `make eco-scp_channel gds-scp_channel views-scp_channel` | closure repairs on the routed partition, its GDS, abstract and one timing model per corner |
| `make route-enping_scp eco-enping_scp gds-enping_scp` | routed top with the four partition instances, its closure repairs and GDS |
| `make early` | `signoff run --early` on both levels |

Each level's flow ends in a scripted closure stage on the routed database
(`flow/lib/eco.tcl`, `make eco-<level>`). It reads the routed parasitics;
at the top it takes delay buffers out of clock branches that routing made
late (`flow/lib/clock_balance.tcl`); it puts clock buffers ahead of clock
gates whose enable misses setup (`flow/lib/gate_skew.tcl`); it splits clock
buffers that break the fanout limit or the clock slew target; it repairs
slew, capacitance, hold and setup, then slew and capacitance once more on
placement estimates for the nets that the repairs created; it legalizes only
the cells that changed, reroutes the changed nets and every clock net, and
repairs antennas on the detailed routes. The GDS, the extraction and the
partition's views are written from its output. At the top the stage runs twice,
the second round on the first round's own extraction, so that the nets that
the first round created are repaired on extracted parasitics (`make
eco-first-enping_scp` stops after the first round). At the top, setup
repair is also followed by the removal of series runs of four or more
rebuffer cells (`flow/enping_scp/repair.tcl`).

The project's own checks, each with a target that runs it on a bad input and
must see it fail, cover what the sign-off command does not measure: flat
timing over both levels in every mode and corner, flat clock skew and
insertion, clock-tree pin slew, partition utilization and channel widths, the
clock trunk rule, TopMetal2 spacing, the derates as the timer reads them, a
scan shift simulation through every chain and a four-state reset simulation
in Icarus.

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

## Status

Closed: specification, interface and review table; bit-exact reference
model; RTL of both levels, frozen; testbench with twelve runs, all passing at
140.06 MS/s and from random initial state at gate level; coverage and
mutants; constraints of both levels in all three modes; scan at both levels;
the partition routed to GDS and signed off (`SIGNOFF PASS scp_channel`, runs
09 and 10); the top routed to GDS on it and passing the sign-off command
(`SIGNOFF PASS enping_scp`, run 11).

Open: see `signoff/pending`. In short: flat timing over both levels misses
setup by 0.061 ns on four endpoints inside `u_channel1`, on a path that the
partition's own sign-off passes, and hold by 0.014 ns on three `fft_ch3_tready`
endpoints, which the top's sign-off passes on the partition's timing model;
the flat `clk_core` skew is 0.632 ns against 0.6 at the slow corner; and 9%
of the top's clock trunk wire (5% of the partition's) lies off Metal4 and
Metal5 or at minimum width. Both levels are about twice the planned size.

The top's setup miss of run 10 (-0.744 ns) came from the floorplan: the
correlator SRAM `u_store_even` blocks 703 um of the 860 um column, and
placement put correlator cells on both of its sides. Since run 11 the
placement stage places the correlator and the phase estimator a second time
on their own, in the gap between the SRAM pair, and the route stage and ECO
take out the series runs of buffers that setup repair strings; the ECO runs
in two rounds (see the run 11 record).
