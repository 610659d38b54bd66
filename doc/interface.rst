==========================
Enping-SCP interface
==========================

1 Ports of enping_scp
=====================

The block has one functional clock domain per clock and no register bus. Its
settings arrive as configuration packets on the reference ADC stream, and its
state is visible on the ``status_*`` outputs. All ports are listed in the
following table. ``N`` is 0 to 3.

========================= ===== ====== ========= ==========================================================
port                      dir   width  clock     function
========================= ===== ====== ========= ==========================================================
``clk_core``              in    1                core clock, 140 MHz, from the ADC sample clock
``rst_core_n``            in    1                core reset, active low, asynchronous assertion
``clk_laser``             in    1                laser-control clock, 50 MHz, asynchronous to ``clk_core``
``rst_laser_n``           in    1                laser-domain reset, active low, asynchronous assertion
``adc_ref_data``          in    12     clk_core  reference interferometer sample, two's complement
``adc_ref_valid``         in    1      clk_core  sample valid; all five valids are asserted together
``adc_chN_data``          in    12     clk_core  measurement channel N sample, two's complement
``adc_chN_valid``         in    1      clk_core  sample valid of channel N
``fft_chN_tdata``         out   32     clk_core  I in bits 15:0, Q in bits 31:16
``fft_chN_tvalid``        out   1      clk_core  AXI4-Stream valid
``fft_chN_tlast``         out   1      clk_core  last sample of the sweep
``fft_chN_tready``        in    1      clk_core  AXI4-Stream ready from the range-FFT block
``laser_sweep``           in    1      clk_laser high during a sweep, low in the flyback
``laser_hop``             in    1      clk_laser one-cycle pulse at each mode hop
``laser_segment``         in    6      clk_laser index of the segment that starts at the hop
``status_overflow``       out   4      clk_core  sticky segment buffer overflow, one bit per channel
``status_crc_error``      out   1      clk_core  sticky, a configuration packet had a bad CRC
``status_marker_error``   out   1      clk_core  sticky, a hop was ignored
``status_sweep_active``   out   1      clk_core  a sweep is active in ``clk_core``
``status_segment``        out   6      clk_core  ``laser_segment`` of the current segment, 0 at a sweep start, held in the flyback
``scan_in``               in    21     both      scan chain inputs
``scan_out``              out   21     both      scan chain outputs
``scan_en``               in    1                scan shift enable
``test_mode``             in    1                test mode, bypasses the reset synchronizers
========================= ===== ====== ========= ==========================================================

All outputs are driven from registers. In reset, every ``fft_chN_tvalid`` is
low, ``fft_chN_tdata`` and ``fft_chN_tlast`` are zero and every ``status_*``
output is zero.

2 Ports of scp_channel
======================

The partition's ports are listed in the following table. Their timing rules
are given in the Enping-SCP specification (section 8), and their budgets in
its section 13.3.

========================= ===== ====== =====================================================
port                      dir   width  function
========================= ===== ====== =====================================================
``clk_core``              in    1      core clock
``rst_n``                 in    1      distributed core reset, active low
``adc_data``              in    12     this channel's ADC sample
``adc_valid``             in    1      sample valid
``rs_valid``              in    1      resample strobe for this sample
``rs_frac``               in    6      interpolation phase, in 1/64 of a sample
``seg_first``             in    1      with ``rs_valid``, first resampled sample of a segment
``seg_sweep_start``       in    1      with ``seg_first``, first resampled sample of a sweep
``seg_sweep_end``         in    1      pulse after the sweep's last strobe
``cor_valid``             in    1      correction strobe, one per join
``cor_phase``             in    32     phase increment at the load point, 2^32 a cycle
``cor_freq``              in    32     frequency increment, 2^32 a cycle per sample
``cfg_enable``            in    1      channel enable, taken at a sweep start
``cfg_overlap``           in    2      overlap code, 64, 128, 256 or 512 samples
``cfg_lag``               in    11     buffer lag in samples, already limited
``cfg_clear``             in    1      pulse, clears ``status_overflow``
``fft_tdata``             out   32     I in bits 15:0, Q in bits 31:16
``fft_tvalid``            out   1      AXI4-Stream valid
``fft_tlast``             out   1      last sample of the sweep
``fft_tready``            in    1      AXI4-Stream ready
``status_overflow``       out   1      sticky buffer overflow
``scan_in``               in    4      scan chain inputs
``scan_out``              out   4      scan chain outputs
``scan_en``               in    1      scan shift enable, test enable of the clock gates
``test_mode``             in    1      test mode
========================= ===== ====== =====================================================

3 Range-FFT links
=================

Each link is an AXI4-Stream master with a 32-bit ``tdata``. A beat is
transferred in a cycle in which both ``tvalid`` and ``tready`` are high. Once
``tvalid`` is high, ``tdata`` and ``tlast`` are stable until the beat is
transferred. While ``tvalid`` is low both hold the last beat's values. Every
sweep of an enabled channel that sends a beat ends with exactly one beat
with ``tlast`` set,
and beats of two sweeps never share a packet. ``tready`` may change in any
cycle, and no pattern of it loses or repeats a beat. Each link is independent
of the others.

The channel takes one sample a cycle with ``tready`` held high. While
``tready`` is low, samples collect in the channel's segment buffer, which
holds 1,024 samples, of which ``L`` are the lag. When the buffer is full, new
samples are dropped and ``status_overflow`` of that channel is set.

4 Configuration packets and registers
=====================================

Packets are sent on ``adc_ref_data`` in the flyback. Their format and CRC are
given in the Enping-SCP specification (section 6.1). The registers are listed
in the specification's section 6.2. A packet that is accepted writes one
shadow register, and the shadow registers become active together at the next
sweep start. ``STATUS_CLEAR`` acts when its packet is accepted.

5 Requests that meet on one resource
====================================

The following table gives the outcome wherever two requests can meet on one
register, queue or link.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Packet and sweep start
     - A packet whose W4 is captured before the edge at which the sweep start
       applies is accepted and committed at that sweep start. A packet that is
       not complete then is discarded without a flag.
   * - Two packets to one address in one flyback
     - The later one wins.
   * - ``STATUS_CLEAR`` and a new error in one cycle
     - The new error wins, and its flag stays set.
   * - Hop during an FFT stall
     - The boundary and, later, the correction are queued in the channel. The
       correction is used at its own segment's first kept sample, however
       long the stall, as long as the buffer does not overflow.
   * - Hop sooner than ``H(O)`` samples after the segment start
     - The hop is ignored and ``status_marker_error`` is set.
   * - Marker events less than two ``clk_laser`` cycles apart
     - They are merged into one transfer and applied in the order sweep end,
       sweep start, hop.
   * - Marker during a laser reset
     - Not sampled. After release the edge detector loads its first sample,
       so a level that changed during the reset gives no event.
   * - Marker crossing during a core reset
     - Not taken. For three cycles after release the previous-toggle register
       follows the synchronizer, so a toggle flipped before or during the
       reset gives no event.
   * - Laser reset during a sweep
     - The core ends the sweep as at a sweep end. Each enabled channel sends
       the rest of the sweep with ``tlast``, and the block waits for the next
       sweep start.
   * - Core reset during a sweep
     - Every channel is cleared at once, beats in flight are lost, and the
       block waits for the next sweep start. Settings return to their reset
       values.
   * - Buffer full and ``tready`` low
     - New samples are dropped and ``status_overflow`` is set. Samples
       already in the buffer leave in order when ``tready`` returns, and a
       sweep that sends a beat still ends with ``tlast``. A hop with no sample written since the
       last segment start is refused with its correction, and the next sweep
       is exact.
   * - Channel disabled at a sweep start while its link is stalled
     - The old sweep finishes on the link, with ``tlast``, before the channel
       stops. The new sweep is not written.
   * - Sweep start while the previous sweep is still draining
     - The new sweep is written behind the old one, and the read side starts
       it after the old sweep's last sample.
