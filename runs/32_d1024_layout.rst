.. ----------------------------------------------------------------------------
.. 32_d1024_layout.rst    The 1024-word derivative's synthesis, attempts and sign-off
.. ----------------------------------------------------------------------------

===============================================================
Run 32: afft_1024, First Synthesis, Two Attempts and Sign-off
===============================================================

1. Method
=========

The derivative is the low-power stepping's sources with the memory patch (``d1024/afft_1024.patch``), synthesized and
laid out by the base's flow with the derivative's settings (``d1024/afft_1024_settings.mk``): a core of 3321.60 x
1194.48 um, the macro columns at x = 300.00 and 2556.96 um, the pin table written from the stepping's routed DEF and a
spare grid laid out for the outline. ``make d1024-congestion-map d1024-route-groups`` builds the layout to its global
routes, with the congestion map and the worst setup path of each read path group on the global routes, and
``make d1024`` builds it to GDS. The whole sign-off then ran on the routed layout, first on its own and then with
``--record``, which wrote the derivative's row of ``runs/signoff.csv``.

Both attempts used the same floorplan, settings and flow, at 8 threads. The first attempt's RTL had the half select
of the stepping, a 4-to-1 selection over both columns in front of one 128-bit register. It was the memory patch as
first written, before commit ``b0fd5b6``, and was built again for this record from that RTL in a folder of its own.
The second attempt is the patch of ``b0fd5b6``.

2. First Synthesis
==================

The first synthesis gave 39,550 cells, 8,425 of them registers, and 1,755,939 um2 with the four macros (1,055,785
um2), so 700,154 um2 of standard cells. The floorplan stage counts 700,496 um2 and 44.27% of the core, against the
planned 45%, since the memory patch removes 512 of the stepping's capture, half-select and transport flops. The
second attempt's RTL gives 38,799 cells and 1,751,026 um2, and 44.14% of the core at the floorplan.

The floorplan stage printed these lines.

.. code-block:: text

   macro u_corner_turn.u_sram_h0_c0.u_macro       half 0 column 0 at   300.000   880.700 R0
   macro u_corner_turn.u_sram_h0_c1.u_macro       half 0 column 1 at  2556.960   880.700 R0
   macro u_corner_turn.u_sram_h1_c0.u_macro       half 1 column 0 at   300.000    22.680 MX
   macro u_corner_turn.u_sram_h1_c1.u_macro       half 1 column 1 at  2556.960    22.680 MX
   floorplan: core 3321.60 x 1194.48 um, die 3361.92 x 1239.84 um
   floorplan: cells 695577 um2, macros 1055785 um2, utilization 44.14 %

3. Attempts
===========

The figures of the two attempts on the global routes, at the slow corner with propagated clocks and the router's
estimate of the wires, are given in the following table. The path groups are those of ``make route-groups``.

=================================== ================== ==================
Figure                              Attempt 1          Attempt 2
=================================== ================== ==================
Overflow after repair               1 track, 1 edge    1 track, 1 edge
Gcell edges over their tracks       2                  2
Highest gcell, demand over tracks   1.00               0.96
Gcells over 1                       1                  0
Tightest area                       100%               92%
Worst setup / hold, ns              +1.302 / +0.102    +0.865 / +0.100
Read capture                        +1.475             +1.462
Capture to half select, column 0    +5.161             +5.195
Capture to half select, column 1    +4.096             +5.567
Half select to transport, column 0  +7.050             +5.660
Half select to transport, column 1  +7.081             +5.929
Macro inputs, column 0 / 1          +3.189 / +3.280    +2.974 / +2.807
Butterflies                         +1.347             +0.903
Phase corrector                     +1.343             +0.882
=================================== ================== ==================

In the first attempt (``afft_1024_congestion_1.png``) the demand ran in a stripe along the north macros' pin edge
from column 0 to column 1, and peaked just east of column 0's north macro at (1252.8, 835.2) um, where the router's
tightest area was 100% of what detailed routing can fill. The half select took each of its 128 bits from one of four
capture strips, two at each end of the strip, so 512 capture outputs crossed the middle along the pin edges to the one
select register, and the half select from column 1 was the longest read path at +4.096 ns.

The cause was fixed in the RTL, as the plan had it: each column's half select takes only its own column's two strips
and lies between them, and the column swap for odd cells moves in front of the transport register. Only 128 bits then
leave the columns, 64 from each. In the second attempt (``afft_1024_congestion_2.png``) the stripe is gone, no gcell
exceeds 0.96 of its tracks and the tightest area is 92%. The read data from column 1 now have +5.567 ns into the half
select and +5.929 ns into the transport. The butterflies and the phase corrector lost about 0.45 ns on the global
routes and keep +0.9 ns. That is a change of their placement in the middle, which this record did not trace.

The last incremental global route of both attempts left one track of overflow on one gcell edge, which detailed routing
resolved. The second attempt was taken to GDS.

4. Layout and Sign-off
======================

Detailed routing of the second attempt ended with no violation, and the router found no antenna violation. The flow's
last stage gave +0.854 ns of setup and +0.078 ns of hold, and the layout holds 48,890 standard cells with 155,433 fill
cells. The clock tree stage gave a macro clock advance of 1.604 ns at slow and 0.752 ns at fast. The clock report of
the routed layout (``make d1024-clock-report``) gives the following.

.. code-block:: text

   clock       sinks   first ns    mean ns    last ns    skew ns
   axil_clk      845      2.655      2.663      2.715      0.059
   clk          7608      2.154      2.325      2.418      0.264
   all 4 macro clock pins                            0.692 to 0.736, skew 0.044 ns
   least advance                                     1.530 ns
   macro read data             setup       hold   worst setup end
   all macros                  1.453      5.237   u_corner_turn.capture_data[1][36]$_DFF_P_/D

At fast the least advance is 0.670 ns and the read capture's hold +1.788 ns. Every clock gate's enable has at least
2.784 ns of setup and 0.964 ns of hold at slow.

The whole sign-off on the layout passed every check but the record check, which had no row for the new revision yet.
Its figures are these.

.. code-block:: text

   figures: bench_cell_cycles=96 synth_cells=38795 die_area_um2=4.1682e+06 core_area_um2=3.9676e+06
   cell_area_um2=9.1587e+05 wire_length_um=3.0087e+06 power_mw=34.75 period_ns=8.333 setup_slack_ns=0.84014
   hold_slack_ns=0.067431 timed_endpoints=37992 exceptions=8 excepted_endpoints=2572 max_delays_ns=24.999
   SIGNOFF FAIL afft_1024 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run with ``--record`` wrote the row, with the figures below. The mutant check left one survivor, the register
file's read data with ``read_ready`` stuck at 1 as their load condition, which ``make d1024-mux-check`` rejects as on
the stepping. The rtl check left 348 of 26,600 compare points, the butterflies' product registers, to 20,000 random
cycles, as on every revision.

The derivative's own checks passed on this layout: the four-state reset check, the scan shift of all eight chains
(843 flops on the ``axil_clk`` chain, 1,086 or 1,087 on each ``clk`` chain), the floorplan check (pins as their table
gives on 400 of 400, 28 spare sites, the farthest cell 255.9 um from one), ``d1024-gate-check`` on 12 of 12 runs with
its selftest, ``d1024-input-compare`` on 4 of 4 seeds with its selftest, ``d1024-mapping-check`` with four wrong
mappings failing its selftest, and ``d1024-former-compare`` on 4 of 4 seeds with its selftest.

The latency at the ports was compared once, outside the project's checks, by a probe that recorded each handshake's
cycle on the stepping and on the derivative: every output beat of the smoke and workload runs left 4 cycles later on
the derivative, with the input beats at the same cycles. No committed check holds that figure.

5. Power
========

``make d1024-power`` sums the power check's instance table against the stepping's. The derivative takes 34.75 mW
against the stepping's 37.51 mW, with the breakdown of the datasheet, Section 20.6. The register groups of the read
path are given in the following table in mW.

=================================== ======== ========= ========
Group                               afft_lp  afft_1024 Change
=================================== ======== ========= ========
Corner-turn read capture            0.113    0.098     -0.015
Corner-turn half select, transport  0.188    0.207     +0.019
Corner-turn other                   0.876    0.783     -0.093
Former staging rows                 0.167    0.267     +0.100
SRAMs                               1.834    1.456     -0.378
=================================== ======== ========= ========

The check's macro figure does not follow the number of accesses (datasheet, Section 20.6). Counted from the
workload's accesses, the four macros take 5.68 mW against 4.15 mW for the stepping's eight, and the derivative about
38.98 mW in all, inside the goal.

6. Not Checked
==============

The first attempt was not routed. The latency at the ports rests on the one probe of Section 4. The power figure
leaves out glitch power, as on every revision.
