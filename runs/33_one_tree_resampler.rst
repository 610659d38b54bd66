=====================================================
Run 33: the resampler's single carry-save tree
=====================================================

Release 1.3 (run 31) met every target of the partition but its utilization:
53.79% at the final placement against the specification's 53% (section
9.1), in the outline fixed at the RTL freeze, with the four-tap resamplers
that the requirements ask for. This record holds run 33, the layout of the
resampler whose pipeline holds one carry-save pair of the sum of all taps
(commit ``8489c12``), with the ECO mends of commits ``1f9fdb6`` (a net
that an antenna round leaves without wire), ``838fd7e`` (hold margin of
the top's status outputs) and ``51358e8`` (the partition's ECO in two
rounds).

The resampler
=============

The first pipeline register of the resampler held one carry-save pair per
tap: 4 x 2 x 31 = 248 bits, then 62 bits for the pair of the sum and 21 for
the total. The Booth rows of all four taps and the rounding constant now go
through one carry-save tree ahead of the first register (62 bits), the
final add saturates at once (16 bits), and the outer taps' weights, which
stay within +-1,051 at four taps, give partial products four bits narrower
than the inner taps'. The latency stays five cycles. Every output is the
same bit for bit, because the sum is taken modulo 2^31 whatever the order
of reduction and every bit that the narrower rows drop is a sign copy.

* Comparison of the new and the release 1.3 resampler, cycle by cycle in
  Verilator: 4,000,000 random cycles with extreme samples, 3.0 million
  strobes, 190,124 saturated outputs and a reset in the middle, no
  difference. With the rounding constant off by one the comparison found
  differences from cycle 66.
* ``make synth-scp_channel``: 26,918 cells, 3,210 flip-flops and 562,482
  um2 (SRAMs included), against 27,558, 3,411 and 574,627 um2 at release
  1.3; the resampler 5,506 cells and 57,813 um2 against 6,069 and 69,990.
* A standalone synthesis of the resampler timed on the slow corner's
  Liberty without wires gave 5.42 ns for the new first stage (Booth
  selection and the 29-row tree).
* ``make ci`` on the new RTL: 8 passed, 0 failed (the design's bench at
  both levels, the model, the reset crossing, the top's mutants with the
  seven listed survivors of the verification plan, coverage and the flow
  and floorplan checks).

Run 33, first start (commit ``838fd7e``)
========================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an
empty build folder, started 02:01, 8 threads a stage.

================= ========================================================
partition stage   result
================= ========================================================
clock tree        33,359 cells, 494,204 um2, 52.5%
global route      33,532 cells, 497,173 um2, 52.7%
ECO, first start  stopped after antenna round 1: ``clknet_tap_pipeline_gates_1``
                  and ``clknet_tap_channel_gates_1_0_1`` without wire
                  (``eco: start again``)
ECO, second start 12 antenna diodes at the gates of the two listed nets,
                  111 at the signal inputs; no net without wire, 0 nets
                  over the antenna ratio; setup -0.052 ns, hold -0.083 ns
                  (-0.031 ns with the fast corner's derates), 33,606
                  cells, 498,417 um2, 52.8%
last trunk pass   ``clknet_tap_channel_gates_1_0_1`` given its wire from
                  before the pass back for the antenna rule; 0 nets over
                  the ratio
================= ========================================================

So the ECO fault of run 32 (a net left without wire by the antenna round's
route, reported as no net over the ratio) also struck the partition, on
two trunk nets, and the ECO's new start mended it.

``signoff run signoff/scp_channel.toml`` on that partition, with its own
output folder, while the top was being built: ``SIGNOFF FAIL scp_channel
(not signed off): 28 passed; failed: slack, record``. Setup passed; hold
missed by up to 0.032 ns at the fast corner in every mode, at ten scan
inputs (``SCD``) of the resampler's output registers (``out_data``,
``total_delayed``) fed straight from the Hilbert filter's tag registers:
the launch clock arrived at 0.730 ns and the capture clock at 1.002 ns. The
ECO had put clock window buffers ahead of the resampler's clock gates
(+0.103 ns) and repaired hold on placement estimates for their new nets;
the routed clock came later than it had timed. The top already repairs in
a second round on its first round's own extraction. Commit ``51358e8``
gives the partition the same second round, and ``make signoff`` went on at
that commit on the same build folder (stopping the first start's top, then
in global route): the stages up to the first ECO round and its trunk pass
have unchanged inputs and were kept.

Run 33, from the partition's second ECO round (commit ``51358e8``)
==================================================================

Started 04:11.

================= ========================================================
partition stage   result
================= ========================================================
first round's     setup -0.050 ns, hold -0.083 ns (-0.032 ns with the fast
extraction        corner's derates)
second ECO round  7 clock window buffers, the two tap buffers that carry
                  the gate diodes split for fanout (10 and 14 sinks), 99
                  hold buffers at 186 endpoints, 196 nets routed again, no
                  net without wire, 0 nets over the antenna ratio; setup
                  +0.175 ns, hold +0.001 ns (+0.038 ns with the fast
                  corner's derates); 33,714 cells, 500,268 um2
last trunk pass   57 pins straightened on 21 nets;
                  ``clknet_tap_channel_gates_1_0_1`` given its wire from
                  before the pass back; 0 nets over the ratio
================= ========================================================

* ``SIGNOFF PASS scp_channel: 29 passed`` (setup +0.201 ns, hold +0.035
  ns; 27,002 timed endpoints; 26,927 synthesized cells; cell area 500,990
  um2 with the antenna diodes; 34.3 mW; 140.06 MS/s in the bench's
  workload run).
* The six random-start reset runs on the partition's final netlist passed,
  and their bad input failed as it must.
* The project's utilization check on the partition's final database:
  500,268 um2 of standard cells (33,714 instances) and 192,533 um2 of
  macros over 1,308,088 um2 of core, 52.96%, against 53%. The check leaves
  out fill and, as it did at release 1.3, the antenna diodes: 133 of them,
  724 um2, of which 111 at the signal inputs (commit ``eb93e93``). Counted
  with them the figure would be 53.02%.
* ``signoff run signoff/scp_channel.toml --release`` on the same build,
  with its own output folder: ``SIGNOFF PASS scp_channel: 30 passed``.
* ``make signoff``'s ``--record`` wrote the partition's figures into the
  run's ``runs/signoff.csv`` (cell area 500,992 um2, setup +0.200881 ns,
  hold +0.034673 ns, 27,002 timed endpoints, 26,927 synthesized cells,
  34.31 mW, 1.2981 m of wire). They are not committed: the file keeps
  release 1.3's figures until a layout finishes at both levels.

The top
=======

The top began at 04:55 on the partition's views of the second round.

================= ========================================================
top stage         result
================= ========================================================
global route      38,638 cells, 545,053 um2; setup -0.221 ns after repair
first ECO round,  stopped after antenna round 1: three trunk nets without
first start       wire (``clknet_tap_registers_gates_0_0_2``,
                  ``clknet_tap_registers_gates_0_0_1`` and
                  ``clknet_tap_registers_gates_2_0_2``)
first ECO round,  20 antenna diodes at the gates of the three listed nets;
second start      no net without wire after its detailed route, 0 nets over
                  the antenna ratio; setup +0.146 ns, hold +0.016 ns
                  (+0.040 ns with the fast corner's derates), 38,717 cells,
                  546,405 um2
================= ========================================================

Run 33 was stopped at 07:08, in the trunk pass after the top's first ECO
round, so that this record could be written and committed in the time
left. The rest of the top (that pass, its extraction, the second ECO round,
the last trunk pass, the GDS), the top's sign-off, its reset runs and the
project's own checks did not run on this layout. The build folder holds
every finished stage, and ``make signoff`` at commit ``51358e8`` or later
goes on from the first stage whose inputs changed.

Open after this run
===================

* The top of this layout: not finished, not signed off. Release 1.3 (commit
  ``52e841f``) stays the last layout signed off at both levels.
* The project's utilization check has not run inside ``make signoff`` on
  this layout, only by hand on the partition's final database (52.96%).
  It leaves out the antenna diodes, as it did at release 1.3; with the 133
  diodes the partition would be at 53.02%.
* The partition antenna check, the trunk rule, flat timing and the clock
  tree check did not run on this layout.
* The gate diodes of a restarted ECO round count as loads on a clock net: in
  the partition's second round the two tap buffers that carry them were
  split for fanout (10 and 14 sinks).
* The ECO's restart costs a whole round: about 14 minutes in the partition
  and about 25 at the top in this run.
