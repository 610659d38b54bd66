============================================
Enping-SCP segment-stitching chirp processor
============================================

1 Design
========

Enping-SCP resamples the five 12-bit ADC streams of an FMCW lidar receiver onto
uniform optical frequency and joins the mode-hop-free segments of each sweep
into one continuous chirp per measurement channel. The reference
interferometer stream is used to measure, at every segment join, the phase
offset and the frequency gap between the new segment and the previous one.
Each of the four measurement channels delays its samples until that
correction is known, converts them to complex form, rotates each segment onto
the previous one and drops the overlap samples. The chirps leave on four
AXI4-Stream links to the range-FFT block.

The block is closed for AEC-Q100 Grade 1 on IHP SG13G2 at 140 MHz. It has two
levels. The top level ``enping_scp`` holds the reference path, the estimator,
the shared generators and four instances ``u_channel0`` to ``u_channel3`` of
the hardened partition ``scp_channel``.

The design is about twice the size first planned, as the following table
gives. The plan's 82,000 placed cells assumed about 17,000 for the partition
and 14,000 for the top. The resamplers have four taps (``INTERP_TAPS`` = 4,
5,506 cells each in run 33), and the
arithmetic units take about twice their planned cells, because the kit has
no full-adder cell (run 01), and full scan and hold repair add more (runs 06,
07 and 11). The outlines in section 9 were sized on the two-tap design of
run 14 (23,911 and 27,491 cells synthesized, 159,606 routed in all). With
four taps, and a resampler whose first pipeline register holds one
carry-save pair for the sum of all taps (section 3.2), and with tie cells
shared by nearby constant pins (section 9.1), the partition fills 51.78% of
its fixed outline as section 9.1 counts it, against its 53% target (runs 35
and 36).

=============== ============ ================ =============== ==========
level           planned      synthesized      routed          run
=============== ============ ================ =============== ==========
``scp_channel`` 17,000       26,918           31,781          35, 36
``enping_scp``  14,000       31,122           39,559          36
whole design    82,000                        166,683         36
=============== ============ ================ =============== ==========

1.1 Data flow
-------------

The data flow of one sweep is as follows.

#. The five ADC streams are registered at the west pins. All five ``*_valid``
   inputs must be asserted in the same cycles.
#. The position generator computes one set of resample positions from the
   reference stream timing and broadcasts a resample strobe ``rs_valid`` with
   a 6-bit fraction ``rs_frac`` to the reference front end and all four
   channels.
#. Each resampler interpolates its stream at those positions.
#. The reference front end converts the resampled reference to complex form.
   The overlap correlator and the phase-continuity estimator measure each join
   and send one correction per join on ``cor_*``.
#. Each channel writes its resampled samples into its segment buffer. Reading
   trails writing by the lag ``L``, so that each correction is known before
   the first kept sample of its segment is read.
#. The read side passes each sample through the Hilbert filter, the NCO and
   the complex rotator, drops the overlap samples and sends the rest to the
   range-FFT link.

1.2 Numeric conventions
-----------------------

All samples are two's complement. ``asr(v, k)`` is an arithmetic shift right by
``k`` bits (rounding towards minus infinity). ``sat16(v)`` limits ``v`` to the
range -32768 to 32767. Phases and frequencies are unsigned 32-bit fractions of
a cycle (``2^32`` is one cycle, or 2 pi rad) and wrap modulo ``2^32``. A
frequency is in cycles per resampled sample. Positions and steps are Q16.16
values in input samples.

2 Sweep, segments and markers
=============================

2.1 Sweep timing
----------------

``laser_sweep`` is high during a sweep and low in the flyback. ``laser_hop`` is
a one-cycle pulse of ``clk_laser`` at each mode hop, and ``laser_segment`` is
the index of the segment that starts at that hop, sampled in the same
``clk_laser`` cycle as the pulse. The block recognises three
marker events: sweep start (rising edge of ``laser_sweep``), sweep end
(falling edge) and hop.

2.2 Marker crossing
-------------------

``marker_capture`` registers the three marker inputs at each ``clk_laser``
edge. At the next edge it compares them with the previous sample and, if an
event is found, loads the held event register (sweep start, sweep end, hop and
the segment index) and flips the transfer toggle. The toggle crosses into
``clk_core`` through a ``sync_2ff`` synchronizer. When the synchronizer output
differs from the previous-toggle register, the held event is taken into
``clk_core`` registers (a qualified crossing).

The following timing is exact in zero-delay simulation. Let ``e0`` be the
``clk_laser`` edge that samples a marker. The toggle flips at ``e1``, the next
``clk_laser`` edge. Let ``c1`` be the first ``clk_core`` edge strictly after
``e1``. The synchronizer output changes at ``c2 = c1 + 1`` cycle, and the event
is taken at ``c3 = c2 + 1`` cycle. The event applies to every reference sample
that the ADC port register captures at edge ``c3`` or later. In silicon ``c1``
is uncertain by one cycle.

Events that occur less than two ``clk_laser`` cycles after the last toggle flip
are held and merged into the next transfer, so that the held event register is
stable for at least 40 ns whenever the toggle has changed. In a merged transfer
the core applies the events in the order sweep end, sweep start, hop. The
held event register has no reset. Only a transfer loads it, at the edge that
flips the toggle, so it is stable whenever the core can take it, also while
the laser domain is reset.

2.3 Event rules
---------------

A sweep start applies when no sweep is active in ``clk_core``. It commits the
shadow configuration (section 6), resets the sweep state and starts segment 0.
A sweep start during an active sweep first ends that sweep.

A hop applies only during an active sweep and only when the current segment
already has at least ``H(O)`` resampled samples, where
``H(O) = max(384, 2 O)``. An earlier hop, or a hop outside a sweep, is ignored
and sets ``status_marker_error``. ``H`` keeps at most four segment boundaries
inside the 1,024-sample buffer and gives the correlator store the previous
segment's last ``O`` samples.

A sweep end ends the active sweep. Reference samples captured from the sweep
end on belong to the flyback and are read by the configuration decoder.

2.4 Resets and the marker path
------------------------------

Each domain has its own active-low reset. A reset of one domain alone never
creates a marker event.

* The ``clk_laser`` side leaves reset with its edge detector loaded from its
  first sample of the marker inputs, without an event. A sweep that is in
  progress at release is therefore not restarted.
* ``clk_core`` holds a copy of ``rst_laser_n`` that asserts asynchronously and
  is released through its own ``sync_2ff``. While that copy or the core's own
  reset is asserted, and for three cycles after the later of the two is
  released, the previous-toggle register is loaded from the synchronizer
  output and no event is taken.
* If the copy of ``rst_laser_n`` asserts while a sweep is active, the core ends
  that sweep exactly as a sweep-end event would. Every event taken at the
  edge that registers this forced end, or later, is dropped, whichever of the
  laser-side reset and the copy arrives first. The channels drain, send
  ``tlast`` and wait for the next sweep start.
* A reset of ``clk_core`` alone returns the core to the flyback state. A sweep
  that is in progress at release is ignored until its sweep end, and the next
  sweep start begins normally.

3 Resampling
============

3.1 Position generator
----------------------

The generator runs on the reference stream. ``n`` counts the valid reference
samples of the current segment from 0. ``pos`` is the Q16.16 position of the
next output sample within the segment, ``step`` the Q16.16 distance between
output samples, and ``step_acc`` a 48-bit Q16.32 step accumulator.

With ``N = INTERP_TAPS``, ``B = floor((N - 1) / 2)`` and ``A = N - 1 - B``
(``A = 2`` and ``B = 1`` for four taps), the generator works as follows on
each valid reference sample.

* At a segment start (sweep start or accepted hop) the sample is sample
  ``n = 0`` and ``pos`` is loaded with ``POS_START``. At a sweep start
  ``step_acc`` is also loaded with ``STEP << 16``.
* The sample completes an output when ``n == pos[31:16] + A``. The resample
  strobe ``rs_valid`` is then given with ``rs_frac = pos[15:10]``, after which
  ``pos = pos + step`` and ``step_acc = step_acc + sext(STEP_SLOPE)``.
* ``step`` is ``step_acc[47:16]``, or ``0x00010000`` where that is smaller.
  Because ``step`` is at least 1.0, at most one output is produced per input
  sample.
* The first strobe of a segment carries ``seg_first``, and the first strobe of
  a sweep also carries ``seg_sweep_start``. ``seg_sweep_end`` is a one-cycle
  pulse after the last strobe of the sweep.

The position update is one cycle, a 32-bit add and a select, and its adder is
a parallel-prefix structure.

3.2 Interpolator
----------------

Each resampler keeps the last ``N`` samples of its stream, ``x[n - N + 1]`` to
``x[n]``, shifted on every valid input, in the flyback too, and cleared to zero
by reset. On a strobe at sample ``n`` with
fraction ``p`` (0 to 63) it computes

``y = sat16(asr(sum(c_k(p) * x[n - N + 1 + k], k = 0 .. N - 1) + 512, 10))``

so the 12-bit input gains a factor of 16. The coefficients are Lagrange
interpolation weights for the tap offsets ``t_j = j - B`` at ``mu = p / 64``,
in Q2.14, rounded half away from zero:

``num = prod((p - 64 t_j), j != k)``, ``den = 64^(N-1) prod((t_k - t_j), j != k)``,
``c_k(p) = sign(num / den) * floor((|num| * 16384 + floor(|den| / 2)) / |den|)``.

The table of ``64 x N`` coefficients is computed at elaboration from this
formula with 64-bit integers.

The resampler has a latency of five cycles. Its first pipeline register
holds the sum of all taps' Booth rows and the rounding constant as one
carry-save pair, reduced in one tree, and the next holds the saturated
16-bit result. Each tap's partial products are as wide as its weights
need over all fractions, 12 bits for the outer taps and 16 and 15 for the
inner ones at four taps. The resampled stream of each
channel carries the tags ``seg_first``, ``seg_sweep_start`` and
``seg_sweep_end`` with the samples.

4 Reference path and correction
===============================

4.1 Hilbert filter
------------------

The Hilbert filter is a 31-tap antisymmetric FIR with the taps ``h_k`` for odd
``k`` from 1 to 15 (Q1.15, Hamming window) listed in the following table.

===== ===== ===== ===== ===== ===== ===== =====
h1    h3    h5    h7    h9    h11   h13   h15
===== ===== ===== ===== ===== ===== ===== =====
20651 6343  3213  1753  922   440   192   111
===== ===== ===== ===== ===== ===== ===== =====

For input samples ``x[i]`` (16-bit) the complex output is

``I[i] = x[i]``,
``Q[i] = sat16(asr(sum(h_k * (x[i - k] - x[i + k])) + 16384, 15))``.

Output ``i`` is complete once ``x[i + 15]`` has entered. At the end of every
sweep 15 zero samples, plus enough pushes to empty the pipeline, are pushed
through the filter, and its delay line is cleared to zero before the next
sweep. Outputs computed from the flush zeros for positions after the last
sample are discarded. Every output sample is therefore computed from its own
sweep, with zeros beyond the sweep's ends.

4.2 Overlap correlator
----------------------

``O`` is 64, 128, 256 or 512 (section 6). The correlator stores the reference
complex samples ``z[i]`` (16-bit I in bits 15:0 and Q in bits 31:16) in a
circular store of 512 words, alternating between its two SRAMs. It writes
continuously, except for the first ``O`` complex samples of each segment
(counted at the Hilbert output by the sample's own segment index), so that at
every join the store holds the previous segment's last ``O`` samples
``prev[m]``, ``m = 0 .. O - 1``.

For the new segment's samples ``new[m]``, the window is ``m = 16 .. O - 17``,
of width ``W = O - 32``. The first half ``A`` is ``16 <= m < 16 + W/2`` and the
second half ``B`` is ``16 + W/2 <= m <= O - 17``. The window leaves out the
samples whose Hilbert filter reaches across the join in either segment. Each
half accumulates, in 42-bit signed registers,

``S = sum(conj(prev[m]) * new[m])``, that is
``Re += pI nI + pQ nQ`` and ``Im += pI nQ - pQ nI``.

4.3 Phase-continuity estimator
------------------------------

Each sum is normalised and converted to a phase.

* ``s`` is the smallest shift for which ``asr(Re, s)`` and ``asr(Im, s)`` both
  lie in -4,194,304 to 4,194,303 (23-bit signed). ``x = asr(Re, s)``,
  ``y = asr(Im, s)``.
* CORDIC vectoring in 26-bit signed ``x`` and ``y`` and a 32-bit phase ``z``:
  if ``x < 0`` then ``x, y = -x, -y`` and ``z = 2^31``, else ``z = 0``. Then for
  ``i = 0 .. 15``: if ``y >= 0``, ``x, y, z = x + asr(y, i), y - asr(x, i),
  z + T_i``, else ``x, y, z = x - asr(y, i), y + asr(x, i), z - T_i``, with the
  arctangent table ``T_i = round(2^32 atan(2^-i) / (2 pi))`` held in
  ``scp_pkg``. The phase of the sum is ``z``.

With ``argA`` and ``argB`` the phases of the two half sums, the join's
correction is

``d = argB - argA`` taken as a signed 32-bit value,
``gap = asr(d * R(O) + 2^23, 24)`` (signed 32-bit),
``offset = argA + asr(gap * K(O), 1)`` modulo ``2^32``,

with ``R(O) = round(2^24 / (W/2))`` and ``K(O) = O/2 - 15`` from the following
table.

===== ===== ========= ===== =======
O     W/2   R(O)      K(O)  H(O)
===== ===== ========= ===== =======
64    16    1048576   17    384
128   48    349525    49    384
256   112   149797    113   512
512   240   69905     241   1024
===== ===== ========= ===== =======

``K(O)/2`` is the distance from the centre of half ``A``, at
``m = 16 + (W/2 - 1)/2``, to the NCO's load point at ``m = O/2``. ``offset``
is therefore the phase of the new segment against the previous one at the
load point, and ``gap`` the frequency difference.

The estimator sends ``cor_phase = offset`` and ``cor_freq = gap`` with a
one-cycle ``cor_valid``, once for every accepted hop, in the order of the
hops. A join's window closes at its sample ``m = O - 17``, or at the sweep end
if the segment is shorter. The sums then hold the window samples that exist,
with the Hilbert filter's flush zeros as look-ahead after the sweep's last
sample, and the correction is computed from them in the same way.
``seg_sweep_end`` is sent to the channels only after the correction of the
sweep's last join.

4.4 Correction latency
----------------------

A join's correction reaches the correction queue of every channel at most 48
``clk_core`` cycles after the ADC port register captures the reference sample
that completes the join's resampled overlap sample ``m = O - 1``. The top's
``cor_`` output register is reached within 46 cycles of that capture, which an
assertion in the top level checks. The partition's input register and the
queue write add two.

5 Measurement channel
=====================

5.1 Segment buffer and lag
--------------------------

The segment buffer is a FIFO of 1,024 resampled samples in two SRAMs, two
16-bit samples a word (first sample in bits 15:0). Segment starts travel beside
it in a four-entry boundary queue of sample indices, and the corrections in a
four-entry correction queue. A channel that is enabled at a sweep start writes
every resampled sample of that sweep. A channel that is disabled at the sweep
start writes none of them.

Reading trails writing by the lag ``L``. Within a sweep, sample ``r`` (counted
from the sweep's first sample) is read only when at least ``r + L`` samples of
the sweep have been written, or when the sweep's end has been written. The
minimum lag is ``L_min(O) = O/2 + 64`` (96, 128, 192 and 320), made of ``O/2``
to reach the load point, 48 cycles of correction latency and 16 cycles of
pipeline. The read side never starts a sweep before the previous sweep has
been read completely. Between two sweeps the read side pauses for up to P
cycles, so with full-rate input every flyback must last at least P cycles.
P is at most 96 cycles.

If a sample arrives when 1,024 samples are held, it is dropped and the sticky
flag ``status_overflow`` of that channel is set. The kept samples written
before the first drop then leave in order and exactly, except the last
``O/2 + 15`` of them, and the rest of the sweep until its ``tlast`` is not
defined.
A sweep that keeps no sample sends nothing. The next sweep is
read exactly, because no boundary or correction of the overflowed sweep is
left in the queues once its end has been read.

5.2 Overlap drop
----------------

At each join of a sweep the last ``O/2`` samples of the earlier segment and the
first ``O/2`` samples of the later one are dropped. No samples are dropped at
the start of a sweep or at its end. A hop whose segment ends before its
first strobe is no join. ``tlast`` is set on the last kept sample of
the sweep. A sweep with no kept sample sends nothing.

5.3 NCO and rotator
-------------------

The NCO holds a 32-bit phase ``phi`` and a 32-bit frequency ``f`` and advances
once per kept sample. The first kept sample of a sweep uses ``phi = 0`` and
``f = 0``. At the first kept sample of each later segment (its sample
``m = O/2``), the NCO takes that segment's correction from the queue and sets
``phi = phi + cor_phase`` and ``f = f + cor_freq`` before the sample is
rotated. After every kept sample ``phi = phi + f``.

The phase therefore runs on over every join. The phase used at a later
segment's load point is the previous segment's phase advanced by its
frequency over all its kept samples, plus the new offset, which is the running
correction that keeps the chirp continuous over any number of joins.

The sine and cosine come from a quarter-wave table of 257 entries
``S[k] = round(32767 sin(pi k / 512))``, computed at elaboration with 64-bit
integers as ``x = asr(k * 3373259426, 9)``, ``t = x``, ``s = x``, then for
``j = 1 .. 7``: ``t = floor(floor(t x / 2^30) x / 2^30) / ((2j)(2j + 1))`` and
``s = s - t`` for odd ``j``, ``s = s + t`` for even ``j``; finally
``S[k] = asr(s * 32767 + 2^29, 30)``. With ``a = phi[31:22]``, ``q = a[9:8]``
and ``r = a[7:0]``:

=== ================ ================
q   sin              cos
=== ================ ================
0   S[r]             S[256 - r]
1   S[256 - r]       -S[r]
2   -S[r]            -S[256 - r]
3   -S[256 - r]      S[r]
=== ================ ================

The rotator turns each sample by ``-phi``:

``yI = sat16(asr(I cos + Q sin + 16384, 15))``,
``yQ = sat16(asr(Q cos - I sin + 16384, 15))``.

5.4 Output stage
----------------

The output stage drops the overlap samples, buffers the kept ones in an
eight-entry skid FIFO and drives the link through a register slice at the
east pins. ``fft_tdata`` carries ``yI`` in bits 15:0 and ``yQ`` in bits 31:16.
The live ``fft_tready`` drives only the load enables of the register slice. A
registered copy of it stalls the skid FIFO, so that no combinational path runs
from ``fft_tready`` to ``fft_tvalid`` or ``fft_tdata``. Every beat is sent once,
in order, whatever the pattern of ``fft_tready``. Once ``fft_tvalid`` is high,
``fft_tdata`` and ``fft_tlast`` are stable until the beat is accepted. While
``fft_tvalid`` is low they hold the last beat's values, and zero after reset.

At the end of a sweep the read side sends an end marker through the pipeline
after the Hilbert flush. The read side discards the corrections of the sweep
that were not used, which can happen when the last segment ends before its
load point.

5.5 Settings and the sweep boundary
-----------------------------------

A channel takes ``cfg_enable``, ``cfg_overlap`` and ``cfg_lag`` with the first
sample of a sweep (``seg_sweep_start``) on its write side. The read side,
the NCO, the Hilbert clear and the output stage adopt them only after the
previous sweep's ``tlast`` beat has been accepted, and the channel's clocks run
until then. A channel that is disabled at a sweep start therefore finishes the
previous sweep on its link before its pipeline stops.

6 Configuration
===============

6.1 Packets
-----------

Configuration packets arrive on ``adc_ref_data`` in the flyback, that is on
valid reference samples captured while no sweep is active. A packet is five
consecutive valid samples: the sync word ``0xA5C``, then

=========== ===========================
word        bits 11:0
=========== ===========================
W1          ``addr[7:0], data[31:28]``
W2          ``data[27:16]``
W3          ``data[15:4]``
W4          ``data[3:0], crc[7:0]``
=========== ===========================

The CRC is CRC-8 with polynomial ``x^8 + x^2 + x + 1`` (0x07), initial value
0xFF, no final inversion, over the 40 bits ``addr, data`` most significant bit
first. A packet with a bad CRC is dropped and sets ``status_crc_error``. After
the sync word the next four valid samples are taken as W1 to W4 whatever their
value. A packet that has not received W4 when a sweep starts is discarded
without a flag. Outside packets, no valid reference sample of the flyback may
equal the sync word.

6.2 Registers
-------------

A good packet writes the shadow register at ``addr``. The shadow registers are
committed to the active ones at the next sweep start, so that no setting
changes within a sweep. Writes to unlisted addresses are accepted and have no
effect. ``STATUS_CLEAR`` acts when its packet is accepted.

======= ============= ========== ======================================================
addr    name          reset      function
======= ============= ========== ======================================================
0x00    CTRL          0x0000000F bits 3:0 enable channels 0 to 3
0x01    OVERLAP       0x00000002 bits 1:0 select ``O`` = 64, 128, 256, 512
0x02    LAG           0x000000C0 bits 10:0 lag ``L``; raised to ``L_min(O)`` and limited to 1,024 at commit
0x03    STEP          0x00010000 Q16.16 initial resample step; raised to 1.0 at commit
0x04    STEP_SLOPE    0x00000000 signed change of the step per output sample, in units of 2^-32
0x05    POS_START     0x00010000 Q16.16 position of the first output sample of each segment
0x06    STATUS_CLEAR  —          write 1 to clear: bit 0 CRC error, bit 1 marker error, bits 5:2 overflow of channels 0 to 3
======= ============= ========== ======================================================

7 Resets
========

Each domain has its own active-low reset, ``rst_core_n`` for ``clk_core`` and
``rst_laser_n`` for ``clk_laser``. Each is asserted asynchronously and released
through a ``sync_2ff`` in its own domain. The top distributes the synchronized
core reset to the four partitions and to its own logic through one register
stage each, so all five parts of the core domain leave reset in the same
cycle. The synchronizers and the distribution registers are cleared directly
by the raw reset and are kept off the scan chains. The ``test_mode`` bypass,
which selects the raw reset port, sits after the distribution register, at
each partition's ``rst_n`` and at the top's own reset net.

While a domain is in reset its outputs hold their reset values and its inputs
are ignored. No port accepts a transfer while the logic behind it is in reset:
``fft_chN_tvalid`` is low, ADC samples are not taken and markers are not
sampled. The first valid ADC sample in the first cycle after the core's
release is taken normally.

The minimum reset lengths are listed in the following table. Both resets
clear all their logic asynchronously, except the held event register, which
only a transfer loads, so the lengths cover the release path and the marker
handshake.

============== ======================= =================================================
reset          minimum length          what it must clear
============== ======================= =================================================
rst_core_n     4 ``clk_core`` cycles   reset synchronizer and distribution stage, the
                                       previous-toggle register and the core's copy of
                                       the laser reset
rst_laser_n    2 ``clk_laser`` cycles  laser input and edge registers, the merge window and
                                       the toggle, seen by the core through its copy
============== ======================= =================================================

8 Partition interface
=====================

At the partition pins the following rules hold. They are met by the top's
pipeline registers.

* ``adc_valid``, ``adc_data``, ``rs_valid``, ``rs_frac``, ``seg_first`` and
  ``seg_sweep_start`` refer to the same ADC sample in the same cycle.
  ``rs_valid`` is only given with ``adc_valid``; ``seg_first`` and
  ``seg_sweep_start`` only with ``rs_valid``.
* ``seg_sweep_end`` is a one-cycle pulse in a cycle without ``rs_valid``, after
  the last strobe of the sweep.
* ``cor_valid`` is a one-cycle pulse with ``cor_phase`` and ``cor_freq``.
* ``cfg_enable``, ``cfg_overlap`` and ``cfg_lag`` change only at a sweep start,
  in the cycle before the first strobe, and ``cfg_lag`` is already limited to
  ``L_min(O)`` to 1,024. ``cfg_clear`` is a one-cycle pulse that clears
  ``status_overflow``.
* ``rst_n`` is the distributed core reset with its ``test_mode`` bypass already
  applied. ``scan_en`` drives the test enable of every clock gate.

The partition is timed alone with the same ``sg13g2_buf_2`` driver on
``clk_core`` as on every port. The pin's only load is the root buffer 5 um
away, so the model gives the pin a small slew, as does the top's pin buffer
(section 10.1.2). The model's delay counts into the partition's insertion
and into its timing views' clock tree paths, but not into the flat design,
which the top's balance allows for. The pin's slew moves only the common part of the partition's tree, which clock
reconvergence pessimism removal takes out of internal paths, and the
partition's insertion, from which its port budgets count. The latency spread
between the four partitions and the top's registers is the top's to hold
(section 10).

At every partition input the top guarantees a minimum delay after the
partition's mean clock arrival, which the partition's SDC uses as its
``-min`` input delay: 0.1 ns at the west inputs and ``rst_n``, 0.0 ns at
``fft_tready``. The top meets it through its hold check on the partition's
timing view. ``write_timing_model`` writes every arc without derates, and the
top derates the view's delay arcs but not its check arcs, so each view's
setup and hold constraints are moved by what its corner's derates add inside
the partition, for a rising and a falling input apart. At ``fft_tready``
that is 0.071 to 0.074 ns of hold at the fast corner and 0.166 to 0.190 ns of
setup at the slow corner (run 12b). Without it the top passed
``fft_ch3_tready`` at +0.039 ns where flat timing gave -0.014 ns (run 11).

At the top a partition input driven from a port has only the port's net for
hold repair, and the top's second ECO round delays the partition's clock pin
to its clock window. In run 15b that round put hold buffers on
``fft_ch3_tready``, then read setup on the new nets without wire and sized
one of them up to ``sg13g2_buf_8``; sign-off found -0.007 ns of hold at
``u_channel3``. After its hold repair each ECO round therefore gives a
partition input (not an SRAM) that is under 0.03 ns of hold at the fast
corner, with at least 0.12 ns of setup slack, one buffer at the pin: the
strongest of ``sg13g2_buf_4``, ``sg13g2_buf_2`` and ``sg13g2_buf_1`` that
brings the pin to 0.03 ns while its setup slack stays above zero. An
``sg13g2_buf_1`` alone there gave 0.074 ns of hold at the fast corner and
cost 0.189 ns of setup at the slow one (run 16a).

9 Floorplan
===========

9.1 Partition
-------------

``scp_channel`` is one rectangular master placed four times. Its outline is
2,380 x 560 um (1,332,800 um2), fixed at the RTL freeze. The plan's first
estimate of 2,080 x 456 um gave 66.1% utilization after placement and 73.2%
after the clock tree, because the synthesized partition holds more cells than
the 17,000 planned (23,471 cells and 531,781 um2 with the SRAMs at two
interpolator taps). Scan flip-flops, 3.84 um wider than the plain ones, add
46,449 um2. The outline is sized so that the routed cell area (482,215 um2)
and the macros (192,533 um2) come to 51.6% of the core, under the 53% target
with room for the repairs that closure still needs. The height grows rather
than the width so that the top stays near 3:2, and the band between the SRAMs
grows with it.

The two SRAMs (702.83 x 136.97 um, 96,267 um2 each) are stacked at the west
end as a facing pair: SRAM A at the north-west corner in R0 with its pins
facing south, and SRAM B at the south-west corner in MX with its pins facing
north. The band between them is 560 - 2 x 136.97 = 286.06 um high. It
carries the 2 x 372 signal pins of the SRAMs, the west pins in its mouth and
the clock trunk, and it loses 10 um to the halo on each side, so it holds
only the input stage and the buffer control. East of the SRAMs lie the
resampler, the Hilbert filter, the NCO and rotator, and the output stage
against the east edge, in data-flow order. A placement fence keeps these
units at least 150 um east of the SRAMs' halo during global placement.

Utilization is counted as standard-cell and macro area over core area at the
final placement, fill excluded. The target is 53%. Antenna diodes are
standard cells and count; fill is the only exclusion.

A flip-flop without reset holds its reset pin high through a tie cell, and
constant inputs of other cells are tied the same way. After global
placement the partition's constant pins of one kind share a tie cell: the
pins are grouped by a 40 um grid and in runs of at most eight along x, the
kit's default maximum fanout, and each group's tie cell stands at its pins'
mean place. In run 35 this leaves 446 ``sg13g2_tiehi`` and 58
``sg13g2_tielo`` cells for 2,445 pins, 3,658 um2 where one tie cell a pin
took 17,745 um2.

The partition's pins are placed as follows. Signal pins are 0.2 um wide on
Metal3. The clock pin is 0.4 um wide on Metal5, the trunk's layer at the
trunk's width, so that the top's trunk reaches it on Metal5 alone and the
partition's trunk leaves it eastward along the band on the same layer. A
pin on Metal3 lies under the abstract's obstruction of the whole outline,
so the last 2.0 to 3.5 um of the top's trunk to it stayed on Metal3 (run 15).

The partition's abstract gives each signal pin the antenna values of the
cell pins on its net inside the partition, on the pin's own layer: the sum
of the sinks' gate areas (``ANTENNAGATEAREA``) and the sum of the drivers'
and diodes' diffusion areas (``ANTENNADIFFAREA``), as the kit's cell views
give them. The top's antenna check and repair then count the gates inside
the partitions that its wires reach. The partition's own wire to those
gates is not given (no ``ANTENNAPARTIALMETALAREA``, which the installed
checker does not read for a block's pin); the partition antenna check on
the top's GDS counts it. The partition's ECO therefore puts an antenna diode
(``sg13g2_antennanp``) on each signal input's net at its pin, so that the
gate is protected at every metal step whatever wire of the top reaches the
pin, and the abstract gives the pin the diode's diffusion area.

================================================ ========= ======= ============================
pins                                             edge      layer   place
================================================ ========= ======= ============================
``clk_core``                                     west      Metal5  middle of the band's mouth
``rst_n``                                        west      Metal3  middle of the band's mouth
``adc_``, ``rs_``, ``seg_``, ``cor_``, ``cfg_``  west      Metal3  the band's mouth
``fft_``                                         east      Metal3  middle of the edge
``status_``, ``scan_``, ``test_mode``            west      Metal3  the band's mouth, outer ends
================================================ ========= ======= ============================

9.2 Top level
-------------

The top is 3,331 x 2,340 um (7.79 mm2, 1.42:1), derived from the partition
outline and fixed at the RTL freeze. The west column, 860 um wide, holds all
top logic. The plan's 760 um left a 52 um lane beside the 703 um SRAM pair,
and global routing overflowed on 11,966 edges there, because the top
synthesizes to far more cells than planned. The four partitions are stacked
east of the column, 30 um from it, ``u_channel0`` at the north and
``u_channel3`` at the south, with 20 um channels between them
(4 x 560 + 3 x 20 = 2,300 um of the 2,302 um core height). A 30 um strip along
the east edge holds the FFT port buffers. Data therefore flows west to east
through each partition.

In the column, from north to south, lie ``marker_capture`` and
``config_decoder`` under the laser pins, the position generator on the
column's east side at mid-height, ``ref_frontend`` opposite ``adc_ref_*``, and
``overlap_correlator`` between its two SRAMs at the south end of the column,
which form a facing pair 560 um apart (the upper one in R0 with its pins
facing south, the lower one in MX with its pins facing north).
``phase_estimator`` lies beside the correlator in the same gap, because a net
between the gap and the column north of the upper SRAM must go round the
SRAM through the lane east of the pair. Each channel's ADC input registers
lie at the west edge opposite its partition.

The top's ports are placed by interface as listed in the following table.

============================================================== ======= ===============================
ports                                                          edge    place
============================================================== ======= ===============================
``adc_chN_*``                                                  west    opposite partition N
``adc_ref_*``, ``clk_core``, ``rst_core_n``                    west    middle
``fft_chN_*``                                                  east    opposite partition N
``laser_*``, ``clk_laser``, ``rst_laser_n``, ``status_*``      north   over the west column
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``          south   over the west column
============================================================== ======= ===============================

10 Clocking
===========

The clocks are listed in the following table. Each SDC names a clock after its
port.

=========== =========== ================= ========== ===============================
clock       port        func and capture  shift      relation
=========== =========== ================= ========== ===============================
clk_core    clk_core    7.14 ns           40 ns      from the ADC sample clock
clk_laser   clk_laser   20 ns             40 ns      asynchronous to clk_core
=========== =========== ================= ========== ===============================

Clock nets above the leaf buffers are routed on Metal4 and Metal5 only, at
twice the minimum width and spacing. The insertion limit is 5.1 ns, and the
skew over all ``clk_core`` registers and SRAM clock pins of both levels,
measured flat, is at most 0.6 ns. ``clk_laser`` has its own small tree in the
top column.

10.1 Clock structure
--------------------

Both levels build their trees by script from the floorplan, with the same
three elements. A spine is one double-width net driven by one
``sg13g2_buf_16``, whose loads are tap buffers. A tap is an ``sg13g2_buf_16``
on the spine at the middle of an equal segment of the spine's sinks. Below a
tap, and below the root buffer of every clock gate, a fanout tree reaches the
sinks. The tree builder of the flow is not used.

A fanout tree cuts its sinks along the longer side of their box into
ceil(n / 8) groups of at most eight, which is the kit's fanout limit, and
drives each group from a buffer at the group's mean place. Those buffers are
the sinks of the next level up, until the driver itself takes at most eight.
Every sink of one tree therefore sits at the same depth, ceil(log8 n) - 1
levels below the driver, so three levels for the 560 registers of the
Hilbert filter's largest gate. A tree buffer is an ``sg13g2_buf_8`` when the
group's estimated load is at most 60 fF and an ``sg13g2_buf_16`` above. The
estimate counts the pins and 0.17 fF/um of Metal4 from the group's mean
place to each sink. An ``sg13g2_buf_8`` at 60 fF gives about 0.05 ns of slew
at the slow corner.

A spine needs no repeater in either level. Driven by an ``sg13g2_buf_16`` at
the slow corner, a net's slew rises about 0.41 ps per fF from 0.030 ns at
20.6 fF (0.105 ns at 203.8 fF on run 19's top register tree). A double-width
Metal5 wire has 0.342 ohm/um and about 0.09 fF/um (a 1,728 um trunk net of
run 19 read 162 fF with one 15.9 fF pin). With the spine's slew held to
0.2 ns at the driver, half the clock limit, the net may carry 435 fF, so with
eight taps (127 fF) the spine may be about 3,400 um long. The far end adds
the wire's own delay. The longest spine, that of ``u_channel_gate``, spans
2,285 um and is driven from its middle, so the wire adds about 0.03 ns of
delay and 0.17 ns of slew at its ends. The root spine is driven from the
pin, and its far end is the RTL gate farthest east, 1,541 um away in trial
20a, where the same estimate gives 0.06 ns and 0.15 ns.

10.1.1 Partition
~~~~~~~~~~~~~~~~

The partition's registers sit behind at most two gates. The three RTL gates
(``u_resampler_gate``, ``u_channel_gate`` and ``u_pipeline_gate``) take
``clk_core`` itself, and synthesis gives every enable group of four or more
registers inside their domains a gate of its own (73 in all). A synthesized
gate clocks registers only, and the clock stage stops if one drives anything
else, so no branch holds a third gate.

The structure is listed in the following table, from the pin to the
registers.

======================== ======================================================================
element                  place and loads
======================== ======================================================================
root buffer              at the pin, on the band's middle row
root spine               east along the band to the three RTL gates and two register taps of
                         the 106 ungated registers (the input stage)
RTL gate                 on the band at the middle of its domain's span, on a row of its own
                         two rows from the next spine, with its spine's driver abutting it
gate spine               east and west from that driver over the domain's span, with
                         ceil(g / 8) gate taps and ceil(r / 64) register taps (at most half
                         the spine's eight loads) for g gates and r registers
synthesized gate         at the mean place of its registers, with its tree's root buffer
                         abutting it
SRAM clock pins          sinks of ``u_channel_gate``'s register taps, grouped with the
                         flip-flops beside them by the fanout trees
======================== ======================================================================

10.1.2 Top
~~~~~~~~~~

The top has no RTL gate. Its 56 synthesized gates each stand at the mean
place of their registers with the root buffer of their tree abutting, as in
the partition. Every gate's root buffer is an ``sg13g2_buf_16``. The root buffer stands at the west port and drives two
spines. The partition spine runs north and south along the column's east edge,
from a driver at the pins' mean height (1,169 um, 1 um from the port's). It
ends on a buffer level with each pin, on the first free sites west of the
placement blockage over the partitions and their 30 um channel, about 43 um
from the pin. The four pins are therefore reached over equal paths except for
the spine wire itself (290 um to the inner pins and 870 um to the outer
ones). The
register spine runs along the middle of the west column, north and south of
a driver at the port's height, with four register taps and four gate taps.
The 56 gates give each gate tap 14, so their trees hold one level. The two
SRAMs' clock pins are sinks of the register taps.

``clk_laser`` has a root buffer at its north port and one tap each for its
two gates and its 18 registers.

10.2 Balance
------------

Registers behind fewer gates arrive earlier: the partition's ungated input
stage about 1.1 ns before the gated pipeline, the RTL gates' own registers
0.4 to 0.8 ns, and small gated groups up to 0.45 ns. After the trees are
built, each register tap and each synthesized gate whose registers start
more than 0.10 ns before the level's latest arrival at the slow corner gets
delay cells in series at its input, at most six. Each cell is chosen from
``sg13g2_dlygate4sd3_1`` (about 0.57 ns), ``sg13g2_dlygate4sd1_1`` (0.20 to
0.22 ns) and ``sg13g2_buf_8`` (0.10 to 0.12 ns) by timing it in the session
on placement estimates, as the one that reaches the need with the least
excess, or else the largest that keeps the group at or below the latest
arrival. Delay only moves a group later, so the insertion does not rise.
The cells are held on the free sites nearest to the pin that they delay,
so a register tap's cells stand near the tap on its spine.

Delay cells and buffers scale differently between corners, and the window
is set at the slow corner only. In trial 20a the partition's registers
spread over 0.218 ns at the slow corner and 0.075 ns at the fast one after
the clock stage's repairs, so the fast corner keeps a smaller spread.

The top balances its own taps and gates the same way. It then centres its
registers on the partitions' registers. Their window is the arrival at the
partition pins plus the min and max clock tree path of the partition's slow
timing model, less the model's offset against the flat design
(``partition_model_offset``). The top's registers get delay cells ahead of
the register spine's driver for the difference between the two windows'
middles.

10.3 Insertion and skew budget
------------------------------

The insertion budget at the slow corner by segment of the latest path is
given in the following table, from the clock stage of trial 20a on placement
estimates. The partition figures start at its pin and the top's at its port.

=================================== ========= ====================================
segment                             partition top (to the partition pins)
=================================== ========= ====================================
pin or port model                   0.04      0.29
root buffer and its spine           0.13      0.15
RTL gate                            0.30      --
spine driver                        0.16      0.20
tap                                 0.13      0.12 (pin buffer)
synthesized gate                    0.19      --
gate root buffer                    0.15      --
fanout tree, three levels           0.39      --
total                               1.49      0.76
=================================== ========= ====================================

Flat, the latest register arrives at the partition pin's 0.76 ns plus the
partition's 1.45 ns from its pin, so about 2.2 ns at the clock stage and
within 3.0 ns with 0.8 ns left for routing and the ECO. The top's registers
reach their own latest at about 1.9 ns on their own trees and are delayed
onto the partitions' window.

At the clock stage each level's groups lie within the 0.10 ns window and
each group's registers within about 0.05 ns. Routing and repair spread them
further, and the ECO holds them again by delay (section 10.6): each partition
to 0.30 ns of its latest arrival, and the flat design to 0.37 ns, 0.08 ns
inside the target of 0.45 ns for the difference between the flow's
extraction and sign-off's. The budget for the flat skew is therefore
0.30 ns within a partition and 0.02 ns between the partition pins, with the
top's registers inside the partitions' window, against the limit of 0.6 ns.

Clock paths that two registers do not share take the derates late at one
end and early at the other, 0.163 ns per ns of unshared path at the slow
corner (1.113 - 0.95) and 0.129 at the fast one (1.05 - 0.9215). The top
and a partition share the port and the root buffer, so 1.78 ns of the
flat insertion of 2.2 ns is unshared on each side, which costs 0.29 ns on
every path between them. Inside a partition two RTL domains share the pin
and the root buffer, and 1.32 ns is unshared (0.21 ns). In release 1.2 the
top and the partitions shared only the port and 4.0 ns was unshared
(0.65 ns). The hold repair pads these paths, at the partition's west pins
by the top's hold check on the timing view (section 8).

10.4 Placement of clock cells
-----------------------------

Root buffers, spine drivers, taps, gates and gate root buffers are placed by
the clock stage at the places above, on the nearest free row sites in the
row's orientation, clear of the macros' halos and hard blockages, and are
then held with the placement status ``FIRM``. Every later legalization (the
clock stage's, the route stage's and the ECO's) and the clock stage's
mirroring pass leave such cells where they are. Delay cells are held the
same way, on the free sites nearest to the pin that they delay. Tree
buffers are placed at their group's mean place and legalized.

Held cells of different groups keep four sites (four Metal4 tracks) apart
in their own row and in the rows above and below. Where legalization had
packed a delay chain against its tap, or two gate pairs stood in
neighbouring rows, the trunk pass found no free Metal4 column between the
pins of two trunk nets and left the group (trial 20e: 19 groups in the
partition's final database without the gap, 3 with it). A gate and its
root buffer, and an RTL gate and its spine driver, abut as one pair.

A gate and the buffer that its output drives are placed as one pair, the
buffer abutting the gate on the east, so that the buffer's ``A`` columns lie
11.04 um (23 Metal4 tracks) from the gate's ``GCLK`` column, well beyond the
two tracks that the trunk pass needs (below).

10.5 Trunk rule
---------------

Trunk length is the wire of every clock net from the tree's root driver to
the input pins of the leaf buffers, that is of every clock net whose loads are
all clock buffers, inverters, delay cells, clock gates or a partition's clock
pin. Only nets that reach register or SRAM clock pins are leaf nets. Every wire segment
of it lies on Metal4 or Metal5 at 0.40 um or wider, at least 0.42 um from
other metal on those layers. At a pin only the via stack and its landing pads
are left out. A via belongs to the stack when its point lies on the pin shape,
on another via of the stack or at the far end of one of its landing pads. A
landing pad is a via's own metal, a router patch that covers a via's point, or
a wire segment whose two ends both lie within the metal of one via of the
stack on the segment's layer, so it is no longer than that via's enclosure.
Any other wire segment, such as Metal2 or Metal3 along a track beside a
buffer pin, counts against the rule however short it is, in every routed
database of both levels.

The detailed router has no lowest layer for a single net, so it reaches a
trunk buffer's Metal1 pin through Metal2 and Metal3 from whichever Metal4
track its track assignment chose. At both levels, after detailed routing and
after each ECO round, a pass in an OpenROAD session of its own replaces each
such jog by a via stack on the pin and a double-width Metal4 and Metal5 path
to the net's trunk wire. Three straight path shapes are tried first. Where
none fits, the jog's group of wire goes whole and each part of the net that
it leaves apart is joined again by the cheapest path on the Metal4 and
Metal5 tracks within 5 um of the group. Fixed shapes block that search at
the trunk spacing, and signal wires in the way are cleared at a cost. A
change of layer costs as much as 10 um of wire, because each Via4 adds
about 20 ohm in series. At 1.5 um the search laid staircases of Via4s, and
in run 17 one top branch net went from 0.73 to 1.63 kohm to its farthest
leaf buffer, which cost 0.09 ns of hold behind it. A
stack may stand at any track crossing of the pin's shape, but on Metal1 the
Via1 pad must lie within one rectangle of the pin, in whichever orientation
fits, because a pad over a pin's edge leaves a Metal1 notch (M1.b) against
the cell's own metal. Where the only thing in the way of a stack is another
trunk net's wire, that wire is cut 2.5 um either side of the pin and joined
again around the stack. The signal nets in the way (about 800 per pass) are
routed again, then antennas are checked and repaired with diodes, and the
router runs again until it reports no violation. A trunk net whose wire the
antenna repair takes away, because it gets a diode or a jumper, has no route
guide in that session and would stay open, so it gets its wire back without
the new diode and its antenna is left to the ECO, and a trunk net still
without wire stops the stage. Up to three antenna rounds run while nets other
than those restored trunk nets are over the ratio. After the last ECO round
of each level no ECO follows, so in that pass a trunk net that the
straightening puts over the antenna ratio, and that was under it before the
pass, gets its wire from before the pass back before the router's first
call, with the other nets' wires within spacing of it cleared and routed
again; it is not restored later in the session, because the router keeps its
own copy of the design from its first call and would route over a wire given
back after it. Where the old wire would come within spacing of fixed metal
of another net, the net keeps its straightened wire and the log says so. Where the
router stops on a pin that it finds no access point for (DRT-1231), its state
is lost, and the stage's input, routed and repaired, goes on without the
pass, with a line in the stage's log. During each of those
routes every trunk wire is fixed and covered by an obstruction of its true
shape grown by 0.21 um, because the router reads a stored wire at the
layer's default width and would otherwise keep only the minimum spacing from
it. A jog stays where no stack fits on the pin (another trunk net on the next
track, a supply via, no Via1 point within the pin) or where the path would
pass the net's own metal too closely. The pass's output is timed by the
extraction that follows it, and the detailed route before it by an
extraction of its own.

A partition's ``clk_core`` pin is a Metal5 rectangle 1.0 um long and 0.40 um
wide on its west edge, and the partition's abstract covers the rest of Metal5
with one obstruction. The top's router therefore reached the pin with a stub
at Metal5's own width of 0.20 um (1.32 um long on three partitions in run
18), since a wider wire there would come closer than the trunk spacing to
the obstruction. The abstract leaves the obstruction out around the pin by
the trunk spacing and half a Metal5 track pitch, 0.63 um, because the
partitions' origins are not on the top's 0.42 um track grid and a top wire
on the track nearest the pin's centre lies up to 0.21 um off it. The views
stage stops when metal of another net lies in that notch. The pass then lays
each such stub again at the trunk width, ending on the pin's shape, where
the trunk spacing is clear.

A clock gate's ``GCLK`` pin drives the ``A`` pin of its subtree's root buffer
a few microns away, and the pass joins the two with a via stack on each and a
trunk-width path. Each stack ends on Metal4 in its own column, and the
Metal4 tracks are 0.48 um apart. The stack's Metal4 pads (``Via3_XY`` and
``Via4_YX``) are 0.20 and 0.21 um wide, and its Metal3 minimum-area patch is
0.57 um long beside a 0.29 um pad. The following table gives the gaps
between the metal of two stacks whose columns lie k tracks apart.

=== ======= ============ ============= =================== ===============================================
k   columns wire to wire wire to a pad Metal3 patch to the path between the stacks
    (um)    (um)         (um)          other pad (um)
=== ======= ============ ============= =================== ===============================================
0   0       one wire     one wire      --                  one straight Metal4 run, if both neighbouring
                                                           columns are free of other trunk wire
1   0.48    0.08         0.175         touching            none, below the own spacing of 0.24 um
2   0.96    0.56         0.655         0.245               a Metal5 run between the columns, or a grid path
=== ======= ============ ============= =================== ===============================================

At two tracks (0.96 um) or more between every Metal4 column of the ``A`` pin
on which a Via1 pad fits and the column of the ``GCLK`` pin, the two stacks
and a path fit with no offset in y. In R0 and MX the ``A`` pin of
``sg13g2_buf_16`` holds the columns 10.56 and 11.04 um from the cell's origin
and the ``GCLK`` pin of ``sg13g2_slgcp_1`` one column at 7.68 um. Every gate
and the buffer that it drives are placed as an abutting pair (section 10.4),
23 tracks apart. The project's gate offset check (``make
signoff-gate-offset``) measures the rule on the clock stage's database and is
one of the own checks of ``make signoff``.

The pass writes a line to its stage's log for each group that it leaves,
with the level, the stage, the net, the pin that the group's Via1 stands on
and the cause. The run records take their tables of the groups left from
those lines (``scripts/analysis/trunk_left.py``).

The ECO keeps the wires of every clock net whose pins are unchanged, fixed
and fenced as the pass leaves them, and routes again only the clock nets
whose pins changed. In the first full run, when kept trunk wires were left
to the router unfixed, it rerouted them badly (open at buffer pins and below
the minimum area on Metal4 and Metal5), and each ECO round then cleared and
routed every clock net again, which laid new jogs at the pins.

The ECO's detailed router can stop with DRT-1231, a pin without access point,
on a net that has a stored wire. In run 28 it stopped so at the top on
``clkbuf_tap_registers_gates_0_0_1/X``, a trunk driver whose net the first
round's router had laid at minimum width beside a VSS via stack; on that
database it stopped whether the net's wire was fixed or routed, and routed
the net once the wire was cleared. The router keeps its own copy of the
design for the rest of a session and cannot start again in it, so the round
appends the pin's net to ``reroute.nets`` in its stage folder and stops, and
make starts the round again (``eco_stage`` in the Makefile), up to four starts
in all. Each start clears the listed nets' wires with the edited nets' before
the incremental global route. A stage begins with an empty list, the log of
each start that stopped is kept beside the stage's log, and a pin that stops
the router again with its net cleared fails the stage.

The router also checks the pads of a trunk net's vias against the wires
beside them only in the session that lays them. In run 28 the top's first
round routed a new trunk net with a Via2_XX pad, 0.29 um wide across
Metal2's tracks, between the Via1 pads of two pins 0.48 um apart, overlapping
each by 5 nm, and reported no violation; in the next round that trunk wire was
kept fixed, the pins' nets could not move, and the router stayed at 6 shorts.
Before its incremental global route each round therefore indexes the wires
as the trunk pass does, and every kept trunk net whose metal touches another
net's metal loses its wire and is routed again, with a line in the log.

10.6 ECO clock steps
--------------------

The ECO keeps the planned trees and changes them only where the routed
parasitics show work. Its clock steps are listed in the following table
with what they did in run 19, on the tree builder's trees, and in the
partition of trial 20d, on the planned ones. The top's figures of the
release run are in its record.

=========================== ========= ========================================== ==================
step                        level     action                                     run 19 / trial 20d
=========================== ========= ========================================== ==================
gate delay                  both      delay ahead of a clock gate whose enable   2 cells / 0
                                      has less than 0.15 ns of setup slack and
                                      is launched from outside the gate's own
                                      tree (a port: its input delay's
                                      reference register), kept only where it
                                      raises that slack (``gate_skew.tcl``)
partition pin balance       top       a pin buffer one size down on a pin more   see the records
                                      than 0.015 ns early, first round
clock window                both      delay cells ahead of a gate, early         8 cells / 0
                                      registers or a partition pin, to the
                                      window below the latest arrival
leaf split                  both      a leaf driver over the fanout limit or     1 / 0
                                      0.22 ns of slew split in two; the twin of
                                      a driver held at its planned place stays
                                      beside it
register move               both      a register on a branch net moved to the    0 / 0
                                      nearest leaf net of its branch
=========================== ========= ========================================== ==================

The clock window holds the late arrivals at the slow corner to a window
below the latest one. A group is the registers behind one clock gate or on
one leaf net, and at the top each partition as a whole. A group that starts
more than the window before the latest arrival gets delay buffers in series
ahead of its gate, its early registers or its partition clock pin, each
timed in the session, as long as the group's own latest arrival stays at or
below the latest one. Delay only moves groups later, so the insertion does
not rise. The partition holds 0.30 ns in its own ECO. The top holds 0.37 ns
in its second round, on a flat table of both levels' arrivals from the first
round's routes and the partition's final database. The release 1.2 trees
needed a third step, which took delay buffers out of the top's late
branches, and it left the flow with them.

Sign-off holds every flip-flop clock pin to 150 ps at the typical corner as
well as to 0.4 ns at the slow one. The leaf split covers leaf nets, whose
typical slew is 0.75 to 0.80 of the slow one (run 15: 142.5 ps at most in
the partition), by splitting a leaf driver whose flip-flop pins pass
0.22 ns at the slow corner. A register on a branch net, at the end of a
long trunk wire, keeps 0.84 of its slow slew at the typical corner
(``channel_delay_data[53]`` read 0.186 ns and 155.7 ps in run 15b), so its
pin is held to 0.150 / 0.84 = 0.18 ns less 0.03 ns for the resistance that
the flow does not scale, and above 0.15 ns the register moves.

11 Power
========

The partitions route signals on Metal1 to Metal5. Their grid uses Metal5 and
TopMetal1, with the supply pins on TopMetal1, and Metal5 straps cross each
SRAM's Metal4 supply pins. The top routes signals on Metal1 to Metal5 and adds
TopMetal2 for power, which joins the partitions' TopMetal1 pins through a
macro grid. TopMetal2 lines wider than 5 um keep 5 um to any neighbour that
runs beside them for more than 50 um. The static IR drop of 3% per rail is
shared as 2% in the partition and 1% at the top, because the drops of the two
levels add.

12 Scan and clock gating
========================

Every register is on a scan chain, with no chain mixing clocks, except the
reset synchronizers and the reset distribution registers of section 7. No
chain ends on the first stage of a synchronizer. The chains are listed in the
following table. They are stitched by placement order and balanced within one
flip-flop in each level and clock.

Scan flip-flops replace the synthesized ones before placement
(``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``), with the scan enable on
``scan_en``. After global placement the flip-flops of one clock are cut by
height into stripes of equal count, one per chain, and each chain runs
through its stripe in 50 um lanes, east along one lane and west along the
next. The flow writes the order of every chain to ``scan/chains.txt`` in the
level's build folder.

=============== ============ =========================== ==================
level           clock        chains                      ports
=============== ============ =========================== ==================
``u_channelN``  clk_core     4                           ``scan_in[4N+3:4N]``
enping_scp      clk_core     4                           ``scan_in[19:16]``
enping_scp      clk_laser    1                           ``scan_in[20]``
=============== ============ =========================== ==================

``scan_out`` uses the same bit numbers. In ``shift`` (``test_mode`` 1,
``scan_en`` 1) both clocks run at 40 ns. In ``capture`` (``test_mode`` 1,
``scan_en`` 0) they run at their functional periods, so that transition faults
can be tested. Clock gates are ``sg13g2_slgcp_1`` behind the wrapper
``clock_gate``, with the test enable on ``scan_en``. Each unit is gated on its
own activity, and a disabled channel stops its whole pipeline once its last
sweep has left.

13 Timing budgets
=================

13.1 Derates and limits
-----------------------

The derates are multiplied, as listed in the following table.

=========== ========================= ============= =============
corner      condition                 late          early
=========== ========================= ============= =============
slow        1.08 V, 125 C, max RC     1.05 x 1.06   0.95
typical     1.20 V, 25 C              1.05          0.95
fast        1.32 V, -40 C, min RC     1.05          0.95 x 0.97
=========== ========================= ============= =============

At slow the late derate is 1.113, and at fast the early one is 0.9215. Setup is
signed off at slow, and hold at slow and fast. The uncertainty is 0.21 ns for
setup and 0.05 ns for hold in every mode. The maximum transition is 0.8 ns on
data and 0.4 ns on clock nets.

Implementation holds data slews to 0.6 ns, 0.2 ns inside the limit, which
also covers sign-off's slow extraction, about 11% above the flow's. At the
slow corner the setup time of ``sg13g2_sdfrbpq_1`` grows from 0.34 ns at a
sharp edge to 0.51 ns at 0.52 ns of slew and 0.64 ns at 1.26 ns, and each
stage's delay grows with its input slew as well. Fanout buffers are
``sg13g2_buf_2`` or larger. In run 11 a path inside the partition ran
through ``sg13g2_buf_1`` fanout buffers at 0.3 to 0.45 ns of slew, arrived
with 0.716 ns and paid 0.540 ns of setup time. The partition held 1,990 such
buffers, and ``sg13g2_buf_2`` costs 1.81 um2 more. A target of 0.4 ns
instead added 1,400 cells and took the partition to 53.7% at global route
(run 12), over its utilization target.

Every level is timed on the standard-cell Liberty of the installed kit
(revision 0.1.4), in the flow, in the partition's views, in the flat checks
and in sign-off. The older copy (revision 0.1.3) that sign-off reads by
default gave the partition path above 0.175 ns more slack (run 12).
Sign-off extracts once and scales the capacitance by 1.12 at the slow corner
and 0.88 at the fast one. The flow's ECO and the partition's views read their
own extraction with the same factors.

13.2 Top-level ports
--------------------

The top's port budgets count from the mean clock arrival at the registers.
They are listed in the following table.

======================== ========== ================ =================================
ports                    clock      budget           path inside
======================== ========== ================ =================================
``adc_*``                clk_core   input 2.9 ns     to the port registers at the pins
``laser_*``              clk_laser  input 10 ns      to ``marker_capture``
``fft_chN_tdata``,
``fft_chN_tvalid``,
``fft_chN_tlast``        clk_core   output 4.64 ns   partition register, port buffer
``fft_chN_tready``       clk_core   input 4.64 ns    port buffer, register-slice enables
``status_*``             clk_core   output 3.57 ns   from a register, half the period
``scan_in``, ``scan_en``
``test_mode``            both       input 16 ns      40% of the 40 ns shift period
``scan_out``             both       output 16 ns     40% of the 40 ns shift period
======================== ========== ================ =================================

With the aging derate the FFT links leave about 2.3 ns of the 7.14 ns period
inside the block (7.14 - 0.21 - 4.64). The FFT outputs leave partition
registers at the east pins with no logic after them and pass one port buffer
in the east strip.

13.3 Partition ports
--------------------

Each partition port gets its share of the top budget. The top registers every
signal into a partition, next to that partition's west pins or, for the ADC
streams, at the west edge across the top column, and the partition registers
it again at its input stage. The west inputs get 3.5 ns for the top
register's clock-to-output and the column with its repeaters at the slow
corner, and the partition keeps 3.43 ns for the wire to its input register.
The FFT link keeps 0.5 ns at the top for the port buffer in the east strip
and the wire to it. The test ports get 40% of the shift period at both
levels, so that the top has the same share for its own chain segments.

========================== ================ =====================================
partition ports            budget           derivation
========================== ================ =====================================
``adc_``, ``rs_``,
``seg_``, ``cor_``,
``cfg_``                   input 3.5 ns     top register and column, 3.43 ns inside
``fft_tdata``,
``fft_tvalid``,
``fft_tlast``              output 5.14 ns   4.64 ns at the top plus 0.5 ns
``fft_tready``             input 5.14 ns    4.64 ns at the top plus 0.5 ns
``status_overflow``        output 3.57 ns   to a top register
``scan_in``, ``scan_en``,
``test_mode``              input 16 ns      40% of the 40 ns shift period
``scan_out``               output 16 ns     40% of the 40 ns shift period
========================== ================ =====================================

13.4 Timing model of the top
----------------------------

The top's timing model agrees with flat timing of both levels within
0.05 ns at every port, in the setup and hold constraint of an input and in
the latest and earliest arrival of an output, at the slow and fast corners.
The tolerance is the hold uncertainty of section 13.1, because that is the
only margin that the SoC's hold check on the model keeps, so a larger error
could pass a hold violation at the block's pins unseen.

14 Detailed rules
=================

The rules below complete the sections above where the RTL, the reference
model and the testbench need an exact answer.

14.1 Markers and resets
-----------------------

* A hop is the rising edge of ``laser_hop`` as sampled by ``clk_laser``. A
  merged transfer carries the segment index of its latest hop.
* ``H(O)`` is compared with the strobes of the samples captured before the
  hop's take-over edge ``c3``.
* A sweep start applies at its own edge ``c3``, also while the previous
  sweep's end is still being processed (reference flush and last
  correction).
* With ``d1`` the ``clk_core`` edge at which the core registers its copy of
  ``rst_laser_n`` as asserted, the forced sweep end applies to the samples
  captured at ``d1`` or later. In zero-delay simulation ``d1`` is the first
  ``clk_core`` edge after ``rst_laser_n`` falls, and in silicon it is
  uncertain by one cycle. An event taken before ``d1`` applies ahead of the
  forced end. Events taken from ``d1`` up to ``q1 + 4`` are dropped, where ``q1`` is the first
  ``clk_core`` edge after ``rst_laser_n`` rises. On the laser side, with
  ``L0`` the first ``clk_laser`` edge after release, the edge detector loads
  its first sample at ``L0 + 2`` and markers sampled from ``L0 + 3`` give
  events.
* With ``a1`` the first ``clk_core`` edge after ``rst_core_n`` rises, all five
  parts of the core domain leave reset at ``a1 + 2``, the ADC port registers
  take their first sample at ``a1 + 3``, and the first event can be taken at
  ``a1 + 6``. The rest of a sweep that was in progress is flyback to the
  core.
* Each status output changes at the edge after its cause, which is the edge
  ``c3`` for a marker event and ``d1`` for a forced end. ``STATUS_CLEAR``
  clears the CRC error one edge after its W4 and the marker error two edges
  after. A new error in the same cycle as a clear wins.

14.2 Generator and reference path
---------------------------------

* The position advances by the step from before the same strobe's slope
  update. ``step_acc`` is unsigned, and the limit at 1.0 is an unsigned
  comparison. The sample index is 16 bits and wraps with the position's
  integer part.
* ``seg_sweep_end`` is sent only for a sweep that is still open in the
  channels, after its last correction. Each end is released on its own, so
  an end taken in the cycle in which the previous end is released waits for
  its own reference flush and last correction. The strobe registered in the
  cycle of a sweep end belongs to the ended sweep. A sweep with no strobe
  sends none, and
  a next sweep's first strobe closes the previous sweep if its end has not
  been sent yet.
* A reference sample of the next sweep that arrives during the previous
  sweep's 15 flush pushes enters the reference Hilbert filter as a zero. This
  changes only the reference outputs of the new sweep's first 30 samples,
  which are never stored or correlated.
* The last join of a sweep is estimated with that sweep's ``O``.
* Packet words are counted over valid samples, so a cycle without valid
  inside a packet does not break it.

14.3 Channel
------------

* A sweep counts as enabled when its first strobe arrives with ``cfg_enable``
  high. The resampler's delay line runs on every valid sample, also while the
  channel is disabled.
* The buffer holds at most four sweeps, the one being read included. A sweep
  that starts while four are held is not written, sends nothing and sets
  ``status_overflow``. A hop refused because a queue is full also sets it.
* A hop is recorded only if a sample has been written since the previous
  segment start. A hop that follows only dropped samples is refused with its
  correction, so that no two boundaries fall on the same sample.
* A last segment that ends before its load point keeps no sample, and its
  correction is discarded.
* In the NCO, the first kept sample of a sweep wins over a load point.
* In reset the channel's clock gates are open, so every register takes its
  reset value.
