===============
Enping-SCP runs
===============

The runs that decided something are listed in the following table. Timing
is at the slow corner (1.08 V, 125 C) in ``func`` with OCV, the aging derate
and 0.21 ns of setup uncertainty, before the clock tree unless noted, where
hold is not yet judged. From run 05 on, routed figures are the flow's own
extraction, and the DRC count is the detailed router's; the sign-off figures
are in the run records and ``signoff.csv``. From run 11 the routed and ECO rows give
hold at the fast corner with its own derates, as sign-off times it.

=== ========================== ============== ======= ======= ======= ========== ===== =============
run level                      stage reached  WNS ns  TNS ns  hold ns overflow   DRC   cell area um2
=== ========================== ============== ======= ======= ======= ========== ===== =============
01  both, 4 taps               synthesis      --      --      --      --         --    568,713 / 755,289
02  scp_channel 2,080 x 456    clock tree     -0.056  -0.10   -0.657  0          --    483,131
03  scp_channel 2,380 x 510    clock tree     -0.087  -0.13   -0.213  0          --    433,326
03  scp_channel 2,380 x 510    placement      -0.071  -0.21   --      0          --    374,530
04  enping_scp 3,331 x 2,140   placement      +0.458  0.00    --      96         --    423,947
04b enping_scp, 20 um halo     placement      +0.003  0.00    --      10         --    422,797
05  scp_channel 2,380 x 560    clock tree     -0.289  -0.58   -0.351  0          --    478,207
05  scp_channel, scan          routed         +0.036  0.00    -0.229  0          0     478,826
06  scp_channel, RTL fix       routed         +0.112  0.00    -0.364  0          0     482,215
07  enping_scp, SRAM gap 420   placement      -0.037  -0.04   --      1,007      --    --
07  enping_scp, SRAM gap 560   placement      -0.702  -20.72  --      0          --    478,114
07  enping_scp                 clock tree     -0.048  -0.22   -0.041  --         --    549,879
07  enping_scp                 routed         +0.262  0.00    -0.464  0          0     557,616
08  scp_channel, synthesis fix routed         -0.113  -0.11   -0.132  0          0     492,074
08  scp_channel                ECO            -0.254  -0.26   -0.097  --         0     492,379
08  enping_scp, latency trim   clock tree     -0.039  -0.14   -0.016  --         --    559,044
08  enping_scp                 routed         -0.695  -4.27   -0.265  0          0     571,140
08  enping_scp                 ECO            -0.208  -0.46   -0.091  --         0     572,414
09  scp_channel, ungated ready global route   -0.462  -13.20  -0.111  0          --    496,714
09  scp_channel, gate skew     ECO            -0.019  -0.03   -0.085  --         0     492,559
09  enping_scp                 clock tree     -0.035  -0.08   -0.183  --         --    557,776
09  enping_scp                 global route   --      --      --      7          --    --
10  enping_scp, SRAM halo 30   clock tree     -0.055  -0.46   -0.106  --         --    558,287
10  enping_scp                 global route   -1.958  -174.45 -0.257  1          --    --
10  enping_scp                 routed         -0.709  -11.89  -0.159  0          0     --
10  enping_scp                 ECO            -0.687  -21.48  -0.169  --         0     571,015
11  enping_scp, gap placement  placement      +0.171  0.00    --      0          --    491,768
11  enping_scp                 clock tree     -0.198  -0.96   -0.106  --         --    565,978
11  enping_scp                 global route   -0.725  -21.03  -0.064  0          --    --
11  enping_scp, runs removed   global route   -0.355  -17.17  -0.064  0          --    571,991
11  enping_scp                 routed         -0.026  -0.03   +0.015  --         0     --
11  enping_scp                 ECO, round 1   +0.106  0.00    -0.019  --         0     --
11  enping_scp                 ECO, round 2   +0.107  0.00    +0.031  --         0     572,661
12  scp_channel, kit Liberty   global route   -0.019  -0.04   -0.129  0          --    496,627
12  scp_channel                ECO            +0.044  0.00    -0.066  --         0     497,093
12  enping_scp, stale resets   clock tree     -13.794 -215.80 -0.222  --         --    566,439
12  enping_scp                 global route   -13.761 -222.30 -0.200  0          --    575,551
12b scp_channel, hold cell     ECO            +0.044  0.00    +0.024  --         0     497,107
12b enping_scp                 placement      +0.084  0.00    --      0          --    492,053
12b enping_scp                 clock tree     -0.155  -0.43   -0.130  --         --    566,369
12b enping_scp                 global route   -0.361  -14.44  -0.108  0          --    575,930
12b enping_scp                 routed         -0.368  -1.71   +0.025  --         0     --
12b enping_scp                 ECO, round 1   -0.324  -3.33   +0.007  --         0     --
12b enping_scp                 ECO, round 2   -0.265  -3.22   +0.037  --         0     576,763
13t enping_scp, gates moved    clock tree     +0.038  0.00    -0.071  --         --    --
13  scp_channel                ECO            +0.044  0.00    +0.024  --         0     497,107
13  enping_scp, trim 4         clock tree     +0.043  0.00    -0.142  --         --    550,861
13  enping_scp                 global route   -0.135  -3.17   -0.123  0          --    555,716
13  enping_scp                 routed         -0.020  -0.03   -0.098  --         0     --
13  enping_scp                 ECO, round 1   +0.041  0.00    -0.009  --         0     --
13  enping_scp                 ECO, round 2   +0.057  0.00    +0.024  --         0     558,175
14  scp_channel, window 0.45   ECO            +0.023  0.00    +0.023  --         0     497,264
14  enping_scp                 clock tree     -0.005  -0.01   -0.077  --         --    547,934
14  enping_scp                 global route   -0.069  -0.17   -0.029  0          --    549,979
14  enping_scp                 routed         +0.144  0.00    -0.036  --         0     --
14  enping_scp                 ECO, round 1   +0.148  0.00    +0.020  --         0     --
14  enping_scp                 ECO, round 2   +0.136  0.00    +0.009  --         0     550,805
15  scp_channel, trunk pass    ECO            -0.036  -0.04   +0.003  --         0     497,117
15b enping_scp, no top pass    routed         +0.320  0.00    --      --         0     --
15b enping_scp                 ECO, round 1   +0.066  0.00    +0.014  --         0     --
15b enping_scp                 ECO, round 2   +0.118  0.00    -0.009  --         0     549,380
16a enping_scp, buf_1 at pin   ECO, round 2   -0.043  -0.04   +0.023  --         0     549,433
16b enping_scp, strongest buf  ECO, round 2   +0.010  0.00    +0.023  --         0     549,440
16  scp_channel                ECO            -0.036  -0.04   +0.003  --         0     497,117
16  enping_scp                 global route   -0.160  -0.92   -0.136  0          --    548,014
16  enping_scp                 routed         -0.005  -0.01   -0.065  --         0     --
16  enping_scp                 ECO, round 1   +0.062  0.00    +0.016  --         0     --
16  enping_scp                 ECO, round 2   +0.010  0.00    +0.023  --         0     549,440
17  scp_channel, both passes   ECO            +0.034  0.00    +0.004  --         0     497,342
17  enping_scp, both passes    global route   -0.059  -0.44   -0.014  --         --    547,795
17  enping_scp                 routed         -0.026  -0.03   -0.054  --         0     --
17  enping_scp                 ECO, round 1   +0.103  0.00    -0.009  --         0     --
17  enping_scp                 ECO, round 2   +0.114  0.00    +0.032  --         0     550,014
18  scp_channel, hold 0.05     ECO            +0.034  0.00    +0.038  --         0     497,726
18  enping_scp, hold 0.05      global route   -0.059  -0.44   -0.014  --         --    547,795
18  enping_scp                 routed         -0.020  -0.03   -0.052  --         0     --
18  enping_scp                 ECO, round 1   +0.085  0.00    -0.005  --         0     --
18  enping_scp                 ECO, round 2   +0.087  0.00    +0.049  --         0     550,977
19  scp_channel, stubs, M1     ECO            +0.034  0.00    +0.038  0          0     497,726
19  enping_scp, stubs, M1      global route   -0.059  -0.44   -0.014  0          --    547,795
19  enping_scp                 routed         -0.020  -0.03   -0.052  --         0     --
19  enping_scp                 ECO, round 1   +0.085  0.00    -0.005  --         0     --
19  enping_scp                 ECO, round 2   +0.087  0.00    +0.049  --         0     550,977
20a scp_channel, planned trees clock tree     +0.031  0.00    +0.007  --         --    462,794
20b enping_scp, planned trees  clock tree     -0.002  -0.00   +0.029  --         --    517,456
20b enping_scp                 global route   -0.090  -0.55   +0.003  0          --    519,504
20c scp_channel, first version ECO            +0.002  0.00    -0.008  --         0     465,078
20d scp_channel, reviewed      global route   -0.009  -0.01   +0.024  0          --    463,476
20d scp_channel                ECO            +0.014  0.00    +0.046  --         0     464,847
20e scp_channel, cell gap      ECO            +0.190  0.00    +0.050  --         0     465,323
21  scp_channel, planned trees global route   -0.011  -0.02   +0.013  0          --    463,679
21  scp_channel                ECO            +0.190  0.00    +0.050  --         0     465,323
21  enping_scp, planned trees  clock tree     +0.006  0.00    +0.017  --         --    513,457
21  enping_scp                 global route   -0.088  -0.83   +0.005  0          --    515,417
21  enping_scp                 routed         +0.299  0.00    -0.310  --         0     --
22  scp_channel, four taps     sign-off       +0.072  0.00    -0.002  --         0     511,250
23  scp_channel, four taps     ECO            -0.182  -0.85   -0.180  --         0     515,299
24  scp_channel, four taps     sign-off       -0.006  --      -0.013  --         0     511,200
24  enping_scp, four taps      sign-off       -0.023  --      +0.023  --         0     564,660
25  scp_channel, no gate delay sign-off       +0.080  --      +0.048  --         0     511,084
28  scp_channel, closure mends sign-off       +0.100  --      +0.045  --         0     511,098
28  enping_scp                 first ECO      +0.125  0.00    -0.011  --         --    568,285
29  enping_scp, pin restart    ECO, round 2   +0.130  0.00    +0.011  --         0     569,194
29b scp_channel, same build    sign-off       +0.100  --      +0.045  --         0     511,098
29b enping_scp                 sign-off       +0.173  --      +0.044  --         0     569,910
31  scp_channel, last pass     sign-off       +0.100  --      +0.045  --         0     511,098
31  enping_scp, last pass      ECO, round 2   +0.130  0.00    +0.011  --         0     569,194
31  enping_scp                 sign-off       +0.173  --      +0.044  --         0     569,896
32  scp_channel, pin antennas  sign-off       +0.100  --      +0.045  --         0     511,098
32  enping_scp, pin antennas   ECO, round 2   -0.023  -0.02   -0.006  --         0     569,667
32  enping_scp                 sign-off       +0.133  --      +0.025  --         0     570,282
33  scp_channel, one tree      ECO, round 1   -0.052  -0.05   -0.031  --         0     498,417
33  scp_channel, one tree      ECO, round 2   +0.175  0.00    +0.038  --         0     500,268
33  scp_channel, one tree      sign-off       +0.201  --      +0.035  --         0     500,990
35  scp_channel, shared ties   clock tree     -0.007  -0.01   -0.032  --         --    480,121
35  scp_channel, shared ties   global route   -0.124  -0.49   +0.007  0          --    483,142
35  scp_channel, shared ties   ECO, round 1   -0.004  -0.00   +0.051  --         0     484,699
35  scp_channel, shared ties   ECO, round 2   +0.122  0.00    +0.051  --         0     484,788
35  scp_channel, shared ties   sign-off       +0.143  --      +0.051  --         0     484,790
35  enping_scp, three rounds   global route   -0.178  -2.30   +0.029  0          --    550,170
36  scp_channel, run 35 again  sign-off       +0.143  --      +0.051  --         0     484,790
36  enping_scp, three rounds   ECO, round 1   +0.023  0.00    -0.030  --         0     551,140
36  enping_scp, three rounds   ECO, round 2   +0.114  0.00    +0.040  --         0     553,867
36  enping_scp, three rounds   ECO, round 3   +0.068  0.00    +0.050  --         0     554,230
36  enping_scp, three rounds   sign-off       +0.096  --      -0.011  --         1     554,230
37  scp_channel, diode fanout  sign-off       +0.143  --      +0.051  --         0     484,710
36t enping_scp, diode fanout   ECO, round 3   +0.108  0.00    +0.051  --         0     553,180
36t enping_scp, diode fanout   sign-off, part +0.144  --      +0.051  --         --    553,180
=== ========================== ============== ======= ======= ======= ========== ===== =============

Records: ``01_first_synthesis.rst``, ``02_channel_place_2080x456.rst``,
``03_channel_place_2380x510.rst``, ``04_top_place.rst``,
``05_channel_scan_route.rst``, ``06_channel_signoff.rst``,
``07_top_scan_route.rst``, ``08_eco_signoff.rst``,
``09_make_signoff.rst``, ``10_top_route.rst``, ``11_top_gap_placement.rst``,
``12_closure.rst``, ``12_trunk_rule.rst``, ``13_clean_signoff.rst``,
``13_worst_paths.rst``, ``14_clean_signoff.rst``, ``14_worst_paths.rst``,
``15_clean_signoff.rst``, ``16_clean_signoff.rst``, ``16_worst_paths.rst``,
``17_clean_signoff.rst``, ``17_worst_paths.rst``, ``18_clean_signoff.rst``,
``18_worst_paths.rst``, ``19_clean_signoff.rst``, ``19_worst_paths.rst``,
``20_clock_plan.rst``, ``21_planned_trees.rst``, ``22_four_taps.rst``,
``25_closure.rst``, ``29_eco_restart.rst``, ``31_last_pass_antenna.rst``,
``32_antenna_values.rst``, ``33_one_tree_resampler.rst``,
``35_shared_ties.rst`` and ``36_diode_fanout.rst``. Run 36 lays out run
35's stage inputs again from a clean checkout, to the end at both levels:
the partition signs off as in run 35, and the top fails sign-off on slew,
routing, DRC and shift hold, from a third-round clock split for a fanout
that counted antenna diodes and a via stack that a trunk pass left (run 36
record). Run 37 and trial 36t try the mends of commit ``a9a5f65``: the
partition signs off, and the top on run 36's partition passes sign-off's
electrical, routing, antenna and slack checks (run 36 record). Run 35 lays out the shared tie cells with the
top's third ECO round; its partition signs off at 51.78% utilization as
the specification's section 9.1 counts it (run 35 record). Run 33 lays out
the resampler's single carry-save tree; its partition signs off at 53.02%
as section 9.1 counts it, 52.96% by the project's check of that time,
which left out the antenna diodes (run 33 record). Run 32 gives the partition's abstract antenna
values on its pins; its top failed sign-off on the antenna ratio of a trunk
net that the second ECO round left without wire (run 32 record).
Run 31 is the clean run of release 1.3: the last trunk pass gives a trunk
net that its straightening puts over the antenna ratio its wire from before
the pass back ahead of its router, and both levels sign off (run 31
record). Run 29 is the clean run of
the ECO's restart on a pin without access point; its top was built, its
own sign-off was spoiled by a stray sign-off run of a stopped first start,
and run 29b is ``make signoff`` again on its build, where the top failed
only the antenna check (run 29 record). Run 30 tried a restore of a trunk
net's wire from before the last trunk pass, which shorted at the top and was
taken back. Run 28 is the clean run of the closure mends; its top
stopped in the second ECO round on a pin without access point, so its top
row is its first ECO round's own timing (run 25 record). Run 21 is the first
clean run of the planned trees; its top stopped in the first ECO round
(run 21 record), so it is no release. Run 20 holds the trials of the planned clock
trees on copies of run 19's build: 20a and 20b are the partition's and the
top's clock stages alone on run 19's placement (20b with trial 20c's
partition views), 20c the partition's flow with the first version, 20d
``make signoff`` with the reviewed one, stopped before the top, and 20e the
partition with held clock cells kept apart, after release 1.3's commit.
Run 19 is the clean run of release 1.2, with the partition clock pins
reached at the trunk width and the random-start reset runs inside ``make
signoff``; its overflow is from a rerun of the global router on each
level's route-stage database (run 19 record). Run 18 is the clean run of
release 1.1, with the ECO's hold margin at 0.05 ns. In run 17 the trunk
pass runs at both levels after detailed routing and after each ECO round;
its ECO rows are before the pass, and the top's hold missed at sign-off
after its last pass (run 17 record). Runs 16a and 16b rebuilt the top
from its route stage on a copy of run 15's build folder with two versions of
the ECO; run 16 is the clean run of release 1.0, whose partition's final
database and timing views equal run 15's byte for byte. Run 15's top rows are left out, because its trunk
pass was taken out of the top's flow after it; run 15b rebuilt the top from
its route stage on run 15's build folder. Row 13t is a clock-stage trial on run 12b's
placement with the gates moved and two delay buffers trimmed. In run 09 the partition's first row is a start
that was stopped (synthesis without clock gates on the ``fft_tready``
enables), and the top's global route stopped with seven overflowed cells. The pictures
``scp_channel_placed.png`` and ``enping_scp_placed.png`` are from runs 03 and 11.
``scp_channel_clock.png`` and ``enping_scp_clock.png`` show the placed clock
cells and nets of run 21's clock stages (trunk nets red, leaf nets grey,
gates blue, delay cells orange), drawn by
``scripts/analysis/clock_picture.tcl`` and converted with ``convert
-density 72 -resize 1200x -colors 64``. ``scp_channel_routed.png`` is
from run 35 and ``enping_scp_routed.png`` from run 31, made by
``flow/lib/image.tcl`` on each level's final database (as ``make
routed-image-scp_channel routed-image-enping_scp`` runs it) and reduced to
1,200 pixels and 64 colours with ``convert -resize 1200x -colors 64``. The placement at 2,380 x 560 um in run 07 uses
ideal clocks against partition views that carry their clock latency, hence
its WNS.
