=====================================
Enping-SCP design review of the plan
=====================================

1 Scope
=======

The architecture plan was reviewed against the requirements before design
work started, by reviewers who had no part in the plan and were given only the
requirements and the plan. Each finding below was shown with a failing case.
A second review of the plan followed and added the rows S1 to S5. The
planned clock trees of both levels (specification sections 10.1 to 10.4)
changed the architecture and were reviewed the same way before the flow
followed them, which added the rows C1 to C8. The plan and
this specification were changed as stated, and each row names the test or run
that covers it.

2 Findings
==========

The findings are listed in the following table, highest severity first within
each review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The per-partition reset register on a scan chain clears the partition
       when the first 0 is shifted through it, and in ``func`` it makes reset
       assertion wait for a clock edge.
     - high
     - Synchronizer and distribution registers are cleared directly by
       ``rst_core_n`` and kept off the chains. The ``test_mode`` bypass sits
       after the distribution register (specification section 7).
     - Bench run ``core_reset`` (reset asserted with ``clk_core`` stopped).
       Scan shift simulation through every chain with the resets high, once
       scan is inserted.
   * - R2
     - A reset of one domain alone is taken as a marker. After an odd number
       of events a core reset alone replays the last hop. A laser reset alone
       in mid-sweep restarts the sweep after the core's blanking has ended.
     - high
     - The laser edge detector loads its first sample after release without
       an event. The core loads its previous-toggle register from the
       synchronizer, without an event, while either reset or its copy is
       asserted and for three cycles after (section 2.4).
     - Bench runs ``core_reset``, ``laser_reset`` and ``reset_sweep`` (each
       reset at its minimum length in each cycle of a marker crossing).
   * - R3
     - A registered ``tready`` loses or repeats a beat for the pattern
       1, 1, 0, 1, 1, and waiting for the copy on every beat halves the rate.
     - high
     - The live ``tready`` drives only the load enables of the output
       register slice. The registered copy stalls the skid FIFO (section 5.4).
     - Bench run ``stalls``. Placed timing of ``fft_chN_tready`` at the slow
       corner with the aging derate (run records).
   * - R4
     - At the first join of a sweep the buffer has drained in the flyback, so
       the earlier segment's tail has already left when the hop is seen.
     - high
     - Reading trails writing by the lag ``L`` from the first sample of every
       sweep, with ``L >= L_min(O)`` (section 5.1).
     - Bench runs ``overlap_min`` (O = 64) and ``overlap_max`` (O = 512) at
       the minimum lag.
   * - R5
     - The band between the partition SRAMs is overfilled if the resampler
       sits in it (77% of the band, 138% inside the halos), while it also
       carries the SRAM pins and the clock trunk.
     - high
     - Only the input stage and the buffer control stay in the band. The
       resampler moves east of the SRAMs (section 9).
     - Partition placement run: band cell density and global-route overflow
       (run records).
   * - R6
     - The 48-cycle correction budget was counted from the correlator, not
       from the reference ADC pins.
     - medium
     - The budget is counted from ``adc_ref_*``, and the window ends 16
       samples before the overlap ends (section 4.4). The estimator's two
       iterative CORDIC engines take 23 cycles, and the top's ``cor_``
       register is reached 40 cycles after the capture, against 46.
     - Assertion in the top level on the 46-cycle bound to the ``cor_``
       output register. Bench runs at the minimum lag with the smallest and
       the largest resample step.
   * - R7
     - The phase offset was taken at the centre of the first half-window, not
       at the NCO's load point. At O = 512 and a gap of 0.005 rad a sample the
       error is 0.64 rad at every join.
     - medium
     - The offset is referred to the load point by adding the gap times the
       distance ``K(O)/2`` (section 4.3).
     - Model check of the phase step at each splice at O = 512 with a gap of
       0.005 rad a sample. Bench run ``overlap_max``.
   * - R8
     - The Hilbert filter's look-ahead at the end of a sweep delays ``tlast``
       by a flyback and mixes 30 samples of two sweeps.
     - medium
     - Every Hilbert filter is flushed with 15 zeros at the end of each sweep
       and cleared before the next (section 4.1).
     - Bench run ``workload`` (two consecutive sweeps with different data).
   * - R9
     - The reference front end was counted at 6,500 cells for the modules that
       the channel counts at 8,000, so the top adds up to 15,500 cells.
     - medium
     - The top is planned at 15,500 cells. ``INTERP_TAPS`` is 4 in all five
       resamplers, the requirements' 4-tap cubic resampler, and the cell
       counts are measured at that value, not tuned by it.
     - Synthesis cells per unit and level (run records), and the bench case
       ``cubic_resampler``, which fails on any other tap count.
   * - S1
     - The running correction ignored the phase that the previous segment's
       NCO had accumulated. A gap of 1/1,024 cycle a sample over 1,280 kept
       samples followed by a join with no gap puts a 90 degree step into the
       output.
     - high
     - The NCO phase runs on over every join and the correction is applied as
       an increment of phase and frequency at the load point (section 5.3).
     - Bench run ``workload`` (joins with gaps followed by one without). Model
       check of the splice phase, which fails for an NCO reset at each load.
   * - S2
     - The correlation window started at the new segment's sample 0, whose
       Hilbert output still reaches back across the join.
     - medium
     - The window is ``m = 16 .. O - 17``. The half-window centres, the
       reciprocal table and the load distance are derived for that window
       (sections 4.2 and 4.3).
     - Bench run ``overlap_min`` (O = 64). Model check of the splice phase.
   * - S3
     - Corrections had no queue, so a long FFT stall let the next correction
       replace one that was not yet used, without a flag.
     - high
     - Corrections are queued in each channel to the depth of the boundary
       queue and loaded at their segment's first kept sample (section 5.1).
     - Bench run ``long_stall`` (O = 64, L = 128, hops 400 samples apart,
       ``tready`` low for 400 cycles).
   * - S4
     - Disabling a channel at a sweep start froze a stalled link with
       ``tvalid`` high, so the old sweep never finished.
     - high
     - New settings, the disable and the Hilbert clear apply only after the
       old sweep's ``tlast`` beat has been accepted (section 5.5).
     - Bench run ``config``.
   * - S5
     - A laser reset across the end of a sweep lost the sweep end, so two
       sweeps left as one packet.
     - high
     - The core ends an active sweep when its copy of ``rst_laser_n`` asserts
       (section 2.4).
     - Bench run ``laser_reset``.
   * - C1
     - The trunk rule counted only nets whose loads are all buffers or
       inverters, so the partition's root spine (three RTL gates among its
       loads), the taps that feed clock gates and every spine with a delay
       cell at a register tap could route at minimum width on any layer and
       still pass the trunk check.
     - high
     - A trunk net is every clock net whose loads are all clock buffers,
       inverters, delay cells, clock gates or partition clock pins. Only
       nets that reach register or SRAM clock pins are leaf nets
       (section 10.5). The double-width rule, the trunk pass and the trunk
       check use that definition.
     - The project's trunk rule check on every routed database of both
       levels. Clock stage of trial 20a: 292 nets on the rule against 207
       under the old definition.
   * - C2
     - Section 8 gave the partition's clock pin 0.64 ns of slew from its
       ``sg13g2_buf_2`` model, over the 0.4 ns clock limit, and a top
       delivery of 0.09 ns from a leaf buffer that no longer exists.
     - high
     - The pin's only load is now the root buffer 5 um away, and the top
       drives each pin from a buffer of its own. Section 8 was rewritten and
       the pin rows of section 10.3 are taken from the runs.
     - Sign-off's slew check at both levels and the project's clock tree
       check, which reads the slew at every clock tree pin at each corner.
   * - C3
     - SRAM clock pins joined a leaf net after the trees were built, and a
       fanout tree fills its leaves to eight, so a leaf got nine or ten
       loads.
     - high
     - SRAM clock pins are sinks of the trees from the start, grouped and
       sized with the flip-flops beside them (sections 10.1.1 and 10.1.2).
     - Sign-off's fanout check. Clock stage of trial 20a at both levels:
       no clock net over eight loads.
   * - C4
     - The budget left out the derates on clock paths that two registers
       do not share, 0.29 ns between the top and a partition and 0.21 ns
       between two RTL domains of a partition.
     - medium
     - The budget states them (section 10.3). They are smaller than in
       release 1.2, where 4.0 ns was unshared between the levels. The hold
       repair pads the paths.
     - Setup and hold at sign-off and flat timing in the release run, and
       the hold cell counts of its record.
   * - C5
     - The balance is set at the slow corner only, and delay cells scale
       differently from buffers between corners.
     - medium
     - The spread at the fast corner is measured and stated (section 10.2),
       0.075 ns against 0.218 ns at the slow corner in trial 20a.
     - The project's clock tree check, which measures the flat skew at the
       slow, typical and fast corners.
   * - C6
     - The spine length was bounded by the driver's slew alone, and the
       root spine, driven from the pin end, had no stated length.
     - medium
     - The far-end delay and slew of the longest spine and of the root
       spine are given (section 10.1), 0.17 and 0.15 ns.
     - The project's clock tree check of the slew at every clock tree pin.
   * - C7
     - After the clock stage nothing held a partition to its 0.30 ns share
       of the skew budget, while the ECO's window stayed at 0.45 ns.
     - medium
     - The ECO's window is 0.30 ns in the partition and 0.37 ns flat at the
       top (section 10.3).
     - The project's clock tree check of the flat skew.
   * - C8
     - The top column of the budget summed to 0.76 ns, not 0.77 ns; the
       slew bound gave 415 fF for 435 fF; the top's gate taps and the place
       of register tap delay cells were not stated.
     - low
     - Corrected in sections 10.1 to 10.4.
     - None beyond the text.
