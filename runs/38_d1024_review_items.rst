.. ----------------------------------------------------------------------------
.. 38_d1024_review_items.rst    The derivative's latency, row gates, clock spread and hand-off
.. ----------------------------------------------------------------------------

=======================================================================
Run 38: afft_1024, Latency, Row Gates, Clock Spread and Hand-Off Timing
=======================================================================

Release 1.5 left five items of the 1024-word derivative open or untraced. This run closes two with checks of their
own and records the cause of two more. The figures come from the derivative's routed layout of run 32 (the layout of
``b0fd5b6``) and from the source copies at commit ``24f6d22``.

1. Latency at the Ports
=======================

``make d1024-latency-check`` binds a probe into the bench that writes the cycle of every port handshake, builds the
stepping and the derivative with it, runs every run of the design description on both, and compares each output
beat's cycle, counted from the first input beat after the last core reset. The bench reacts to the design in two
runs, so those runs hold a stated rule instead of an exact lag, as the following lines give.

.. code-block:: text

   test_stalls_seed_3: PASS (sink), 6144 beats, same sink to cycle 33605, 2032 of 6144 beats timed with lags +0 to +9,
       +4 on the 2 before the first wait for ready
   test_workload, reset_axil, stream_error, r1_frames, r2_commit, r3_r9, r4_events, rounding: PASS (exact), every beat +4
   test_reset_core_seed_5: PASS (exact), 2154 beats, every beat +4
   test_registers_seed_7: PASS (exact), no output beats, nothing timed
   test_interrupt: PASS (input), 73728 beats, 36 gates, beat lags +4 to +76, lags of the gates' last input beats +0 to +72
   d1024-latency-check: 12 of 12 runs hold their rule at +4 cycles, 0 not compared: PASS

   test_workload: BENCH PASS
   test_workload: FAIL (exact), 8192 beats, +5 on 8192 ...; first: beat 0 of epoch 0 lags by +5
   d1024-latency-check-selftest: the copy with one more read stage fails the check

The datasheet's 4 cycles therefore hold exactly wherever input and output run free. In run ``interrupt`` the bench
holds each load's last input beat until the load before has left, so every beat of a gate lags by 4 plus the lag of
its gate's last input beat. In run ``stalls`` the sink draws its ready pattern from the input driver's random stream,
so the two designs' ready patterns part at cycle 33,605. Only the 2 beats before the first wait for ready are held to
exactly +4, about 2,000 more to no earlier than the stepping, and the 4,112 after the parting are not timed. Run
``registers`` has no output beat. The selftest copy passes the bench and fails the check on every run with output
beats (one hand run over all 12). ECO 4's run ``framing``, which the stepping lacks, is reported as not compared.

2. The Former's Eight Row Gates
===============================

The former's own check has four row gates, so rows 4 to 7 of the derivative were checked by nothing. The stepping's
check file takes the define ``LP_FORMER_ROWS``, which the derivative sets to 8. Each row gate must then open exactly
in the cycles in which its row is written, counted by the check from the former's cell start, and the pipeline gate
must be shut while any of the eight rows is written.

.. code-block:: text

   d1024-gate-check: 12 of 12 runs pass, 0 faults, 30 gates in 12 groups
   former staging row: 8 gates, 4096 of 434112 gate cycles open, 0.94%
   d1024-gate-check-row-selftest: reporting only, BENCH PASS with 19704 faults; with the check on, first error
       u_former.g_row[7].u_row_clock_gate passed a clock edge while the former staging row holds (enable 1)
   lp-gate-check: 12 of 12 runs pass, 0 faults (26 gates in 11 groups, as before)

Row 7 was taken for the selftest because the bench alone passes it, and the earlier configuration also saw no fault
on it. Row 5 held open was tried once and fails both the check and the bench. Row 6 was not tried, and the pipeline
gate's rule over rows 4 to 7 has no committed selftest.

3. Clock Spread
===============

The clock report now names the earliest and latest register of each clock, with the centre of its cell, its group and
the worst slack of the paths through it. At slow it gives the following lines for the derivative and the stepping.

.. code-block:: text

   afft_1024  clk  7608 sinks  first 2.154  mean 2.325  last 2.418  skew 0.264
   clk  first  2.154  2515.44  856.17  3.608  0.381  u_corner_turn          u_corner_turn.write_sample[15]$_DFF_P_
   clk  last   2.418  1842.96  754.11  5.652  0.458  u_former.g_staging[7]  u_former.g_staging[7].row[46]$_DFF_P_
   afft_lp    clk  8134 sinks  first 2.001  mean 2.078  last 2.169  skew 0.168

The bulk of the sinks is little wider than the stepping's (1st to 99th percentile 0.162 against 0.144 ns). Two tails
set the rest. All 76 sinks above the 99th percentile are the former's staging rows, which hang behind the engine gate
at (1674, 773) um and then their row gates up to 730 um east of it, a mean of 2.380 ns against the clock's 2.325. The
early tail is one branch that runs east over column 1's band (``clkbuf_12_9_0_clk`` at (2953, 406) um), whose lightly
loaded leaves carry the spare flops there (2.175 to 2.196 ns) and two ``write_sample`` flops beside column 1's north
macro (2.154 ns). Without both tails the skew would be 0.172 ns, about the stepping's. These figures are read from the
one layout, and no tree was rebuilt to confirm them. Note that the README's earlier 0.183 ns for the stepping is
sign-off's figure. The clock report gives 0.168 ns for it.

The spread costs no setup. The worst setup paths (butterflies and phase corrector) see -0.027 to +0.027 ns of skew. It
costs hold on scan paths. The two worst hold paths at fast run from early spare flops into the working store's scan
inputs at +0.078 and +0.080 ns, with 47 to 63 ps of skew against them, and at slow the worst hold path into staging
row 7 has +0.259 ns with 0.12 ns of skew.

4. Run 32's Two Attempts
========================

Attempt 1's patch (one half select of both columns) was rebuilt from the first-written patch to global route at 4
threads, and it gave run 32's figures exactly. Both attempts' worst paths into the butterflies and the phase corrector
are given in the following table (ns).

==================================== =============== ===============
Figure                               Attempt 1       Attempt 2
==================================== =============== ===============
Butterflies, worst slack             +1.347          +0.903
Butterflies, cell and wire delay     5.930, 0.013    6.312, 0.012
Phase corrector, worst slack         +1.343          +0.882
Phase corrector, cell and wire delay 5.854, 0.006    6.314, 0.007
Design's worst at global route       +1.298          +0.864
==================================== =============== ===============

The paths' lengths (320 to 830 um), fanout and skew are about the same in both, so the loss is all cell delay. In
attempt 2 the design's worst end is the ``scan_mode`` and reset term into the input beat clock gate's enable
(``u_input.u_beat_clock_gate``), a chain of about 20 buffers from the west pins, which after placement arrived at 7.206
ns against 6.256 ns in attempt 1. The clock tree stage's repair began from one violation there (-0.615 ns) and resized
7,367 cells against 500, and it sized the two arithmetic groups only to about the level of that end. The per-column
select does not touch these paths, but it moved the former east and the FFT west, and with them the buffering of the
reset to the beat gate. A run of attempt 2 with that path relieved was not made.

The same term is what ECO 4's first reset tap hit (run 36). Sign-off holds ``scan_mode`` constant in each mode, so
only the flow's constraints, which leave it free, time this path, and the repairs size the design for it.

5. Hand-Off Stand-Alone Timing of the Stepping
==============================================

Side by side on ``s_axis_tdata[96]`` to ``u_input.beat_data[96]``, the ports' slews, loads, parasitics and clocks of
the two timers agree within about 1 ps. They part at one pin, the output of the kept load-enable multiplexer
``_61308_/Y``, whose early rising slew is 0.1040 ns in the router's timer and 0.1203 ns in the stand-alone one. The
inverter after it then takes 69.9 against 74.0 ps, which gives 0.3857 and 0.3915 ns of slack. The router's delay
report shows the cause. Its timer treats the multiplexer's two data inputs, which are both polarities of
``s_axis_tready``, as inputs that switch together, and corrects the output slew for it. With that correction turned
off in the router's session the gap falls from 5.8 to 0.6 ps on the stepping and from 2.9 to 0.2 ps on the released
ECO 2. The stand-alone timer has no such setting, so no setting that both timers take removes the difference. The
correction was not turned off in the hand-off, because that would make the hand-off's hold figure 5.2 ps more
optimistic than sign-off's, and the row ``handoff-standalone-afft_lp`` stays open with its 5 ps limit.
