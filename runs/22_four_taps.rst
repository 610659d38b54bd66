==========================================
Runs 22 to 24: four taps and the RTL mends
==========================================

Runs 22 and 23 were trials on the way to run 24, the ``make signoff`` of the
four-tap RTL with the mended sweep-end release, marker capture and
correction assertion, from a clean checkout of commit ``5eb75ae`` with an
empty build folder.

Run 22 (commit ``d3916c2``, four taps, top RTL before its mends)
====================================================================

The partition synthesized to 27,532 cells (resampler 6,069) and the top to
31,758 (reference resampler 6,028). The partition's sign-off failed only on
hold, -0.002 ns at one fast-corner endpoint (``cor_freq_q[29]`` to
``u_segment_buffer.cor_freq_entry[125]``), with setup +0.072 ns. The top's
trunk pass renamed 88 diodes, and the top's first ECO round then inserted 6
diodes and left no net over the antenna ratio::

    [INFO GRT-0015] Inserted 6 diodes.
    eco: 0 nets over the antenna ratio after repair

so the antenna repair crash of run 21 (signal 11 in ``setDiodeLoc`` on a taken
``ANTENNA_<n>`` name) did not recur (commit ``d3916c2``).

Run 23 (commit ``a7f8fa2``, partition only)
===========================================

The routed partition had four clock-gate enables between -0.10 and -0.18 ns.
The ECO put three buffers ahead of each gate. At ``u_pipeline_gate``, whose
enable comes from behind the same gate, the slack fell from -0.101 to -0.134
ns, its groups arrived 0.56 ns late, and the clock window put in 130 buffers,
the last of them ``sg13g2_buf_1`` driving eight register clock pins at 0.58
ns of slew. The ECO ended at setup -0.182 ns, hold -0.180 ns and 8 slew
misses. Commit ``5eb75ae`` keeps a gate delay buffer only where it raises the
slack, and gives the clock window ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only.

Run 24 (commit ``5eb75ae``, make signoff)
=========================================

The partition's ECO put one buffer ahead of two gates and 7 into the clock
window (latest arrival 2.084 ns). Taking out the resampler gate's buffer left
its enable at -0.267 ns in the ECO's own timing, worse than the -0.146 ns
before, which is not explained yet. ``make signoff`` ended with::

    signoff: failed: signoff-scp_channel signoff-utilization signoff-trunk
    signoff-gate-offset-bad signoff-layout-bad signoff-enping_scp
    signoff-flat-timing signoff-clock-tree

The sign-off and own-check figures are listed in the following table, with
release 1.2 (run 19) for comparison.

=========================== ======================== ========================
item                        run 19 (two taps)        run 24 (four taps)
=========================== ======================== ========================
partition synthesized cells 23,911                   27,567
top synthesized cells       27,491                   31,766
partition setup, hold       +0.113, +0.028 ns        -0.006, -0.013 ns
top setup, hold             +0.132, +0.049 ns        -0.023, +0.023 ns
partition utilization       52.77%                   53.79%
top antenna nets            0                        2
clock pin slew, top, slow   0.36 ns                  0.564 ns (3 pins)
DRC, LVS, IR, faults        pass                     pass at both levels
bench, coverage, mutants    pass                     pass at both levels
=========================== ======================== ========================

The partition misses setup at ``fft_tready`` into the output stage (-0.006
ns) and hold at four fast-corner endpoints (-0.013 ns); the top misses setup
at ``fft_ch2_tready`` into ``u_channel2`` (-0.023 ns) on those views, has two
nets over the antenna rule, one of them ``clknet_spine_registers_split2``,
made by the fanout split, whose buffer also carries the clock slew miss, and
its level check fails with the partition. The gate offset and layout checks on
their bad inputs also failed, and their logs were not read. Each miss stands
in ``signoff/pending``. The release was not run and ``make handoff`` was not
run.
