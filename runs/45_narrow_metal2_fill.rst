.. ----------------------------------------------------------------------------
.. 45_narrow_metal2_fill.rst    Narrow derivative's Metal2 fill, hand-off figures in the notes
.. ----------------------------------------------------------------------------

================================================================================
Run 45: Metal2 Fill of the Narrow-Slot Derivative and the Notes' Hand-off Timing
================================================================================

Run 44 left one own check failing: the narrow-slot derivative's fill study filled Metal2 to 34.9% of the die
against the kit's minimum of 35.0%, where run 41's layout of the derivative had reached 35.3% with the same fill
rules. This run finds the cause, mends it in the fill study's shapes, runs the fill study of every revision that had
one on its current layout again, and signs off the derivative again. It also brings the integration notes' hand-off
timing to the current layouts.

1. Cause
========

The fill of each layout was measured by region on the filled GDS (a script outside the repository). The eight SRAMs
take 1.2022 mm2 of the 3.4247 mm2 die, hold 38.1% Metal2 of their own and take no fill, so the logic band
(2.2224 mm2) must bring the die to 35%. Run 41's layout was built again from a fresh clone of ``ca80fb7``
(``make narrow-gds``, 8 threads), and its fill with run 44's rules came out at 0.5800 mm2, as in run 41's study.

======================================= ============ ============ ============ ============
Metal2 of the logic band, mm2           Run 41       Run 43       Run 44       Grade
                                        layout       layout       layout       (run 44)
======================================= ============ ============ ============ ============
Repair margin                           15%          15%          25%          15%
Drawn                                   0.1720       0.1776       0.1772       0.1856
Clear of drawn Metal2 by 0.42 um        1.3687       1.3442       1.3451       2.3585
Fill                                    0.5800       0.5609       0.5616       1.2030
Fill over clear area                    0.424        0.417        0.418        0.510
Metal2 with fill over the die           35.3%        34.9%        34.9%        41.1%
======================================= ============ ============ ============ ============

Run 43's layout, with the base's repair margin, fills no better than run 44's, so the buffers of the wider margin
are not the cause. Between run 41's layout and run 44's the band gained 0.0052 mm2 of drawn Metal2 (its wires of
20 to 100 um rose from 8,550 to 8,969, while the band's Metal3 and Metal5 lost 0.016 and 0.019 mm2), which took 0.024 mm2 of
clear area and 0.018 mm2 of fill. The band of the derivative is 945 um high against the grade's 1,239.84 um and holds
the same logic, so only 60% of it is clear of Metal2 against 72%, and that area lies mostly in gaps between pin
wires. The fill took shapes of 5 x 2, 2 x 1 and 1 x 1 um only, oriented along the layer, and used 42% of the clear
area there against 51% in the grade. The die figure therefore sits on the limit, and a layout of a slightly changed
netlist moves it by 0.4 point either way.

2. Attempts
===========

The first attempt held back more Metal2 in global routing, so that long vertical routes would move to Metal4. The
derivative's flow ran from a fresh clone of ``9957071`` with ``ROUTE_ADJUSTMENTS`` at Metal2 0.75 and 0.85 in place
of 0.65 (scratch clones, not committed). The global router's Metal2 demand fell, but the detailed router drew almost
the same Metal2 for pin access, and the fill did not move.

============================ ============ ============ ============
Metal2 held back             0.65         0.75         0.85
============================ ============ ============ ============
Global route demand, tracks  76,266       64,774       47,607
Edges over held-back limit   0            8            49
Drawn over the die, mm2      0.6347       0.6345       0.6344
Fill, mm2                    0.5616       0.5621       0.5624
With fill over the die       34.93%       34.94%       34.95%
============================ ============ ============ ============

The second attempt gave the fill shapes that the kit's rules allow in the narrow gaps (width 1 to 5 um, 0.6 um apart
and 0.42 um from metal, as before). The shapes were tried on run 44's layout with the router's density fill, in the
order given, before the study ran.

=================================== ============ =============
Shapes, um                          Metal2 fill  With fill
=================================== ============ =============
5 x 2, 2 x 1, 1 x 1 (run 44)        0.5616       34.93%
5 x 2, 5 x 1, 2 x 1, 1 x 1          0.5723       35.24%
5 x 2, 5 x 1, 2 x 2, 2 x 1, 1 x 1   0.5799       35.47%
5 x 2, 2 x 2, 5 x 1, 2 x 1, 1 x 1   0.5839       35.59%
=================================== ============ =============

The last set, the kit's 2 um width first and the 1 um strips after it, each longest first, is the study's fill from
``375c3d4`` on every layer from Metal1 to Metal5. On run 41's layout it gives 0.6023 mm2 of Metal2 fill. The fill
stands for the SoC's fill, whose timing cost the study bounds, so a fill that meets the density rule with denser
shapes also costs more capacitance, as the following section gives. The layout is unchanged.

3. Fill Studies Again
=====================

``make fill-cost`` ran on every revision whose study had run on its current layout, the narrow-slot derivative in its
own checks and the others with ``fill-cost-selftest``, side by side with 3 threads (827 to 1,161 s). Every study
passed, and every selftest rejected the fill that the extraction ignores and the negative slacks.

============== ============== ============== ============ ============ ============== ==============
Revision       Metal2 filled  Metal2 filled  Cap rise     Cap rise     Setup with     Setup with
               run 44         run 45         run 44       run 45       fill run 44    fill run 45
============== ============== ============== ============ ============ ============== ==============
afft_150       41.1%          41.7%          18.2%        18.56%       +0.138         +0.137
afft_narrow    34.9%          35.6%          14.50%       14.81%       +1.026         +1.019
afft_lp        41.4%          42.0%          18.1%        18.42%       +0.771         +0.758
afft_1024      42.3%          42.8%          17.9%        18.22%       +0.511         +0.508
============== ============== ============== ============ ============ ============== ==============

.. code-block:: text

   Metal2      109591   0.584   18.5    35.6        15.7    35.2        18.2    37.3
   func   setup  slow       1.1603    1.0188   -0.1415  u_phase_corr.real_cosine_low_s4[24]$_DFF_P_/D
   shift  setup  slow       2.5634    2.1062   -0.4572  u_fft.u_ctrl.write_select[4]$_DFF_PP0_/RESET_B
   fill_report: the fill is seen by the extraction, meets the kit's density limits and leaves every slack positive in functional and shift mode

Metal2 of the narrow-slot derivative is the least margin of any filled layer, 0.6 point over the die and its least
window at 35.2%. The studies of ECO 3 and ECO 4 were not run on their current layouts, as before.

4. Integration Notes
====================

The integration notes gave the SoC the hand-off timing of layouts that are no longer delivered: Section 7.6 gave
``s_axis_tready`` 6.016 ns outside the block where the current base's hand-off leaves 4.937 ns, and the mean clock
arrivals, worst slacks and the models' minimum periods of Sections 7.5, 7.6 and 9 to 13 were of runs 14 to 36. Each
revision's figures now come from the hand-off views of its current layout, built in run 44 (each revision's
``timing/summary.md``, the constraint headers and the ``minimum_period`` of the slow model), and the slack with fill
from this run's studies. Some old-to-new pairs follow, in ns.

=============================================== ========== ==========
Figure                                          Old        Current
=============================================== ========== ==========
Base, ``s_axis_tready`` outside, hold slack     6.016      4.937
                                                0.689      0.923
Base, mean arrival ``axil_clk`` at slow         2.2186     2.2768
Base, worst setup at slow, ``clk`` min. period  1.093      0.991
                                                7.240      7.342
Grade, worst setup at slow, ``clk`` min. period 0.650      0.351
                                                5.989      6.315
Stepping, ``s_axil_*`` input outside            11.944     12.393
1024-word, worst setup at slow                  0.840      0.662
=============================================== ========== ==========

The stories of earlier figures were taken out of those sections, the make targets of the fill studies named there
were corrected to ``make fill-cost FILL_REVISION=...``, and the figures that were not measured on the current
layouts (ECO 3's and ECO 4's fill studies, and sign-off's slack at each mode and corner) are said to be so. Other
figures of the same sections were not brought up to date: the power in the typical workload, the cell and fill-cell
counts of Section 7.1 and the IR drops, which are of earlier runs.

5. Sign-off, Own Checks and Hand-off of the Narrow-Slot Derivative
==================================================================

The derivative's layout is the one signed off in run 44, so its DEF, GDS and sign-off figures are unchanged. It was
run again at ``375c3d4`` with the study's new fill: ``make own-checks-afft_narrow THREADS=3`` passed in 1,161 s (the
four-state reset check, the gate check on 13 runs, the shift simulation of all eight chains, the clock report, the
floorplan check with 24 spare sites and the farthest cell 246.5 um from one, and the fill study above), and
``signoff run signoff/afft_narrow.toml --record`` with 3 threads beside it signed off in 4,165 s with the figures of
run 44, equivalence among its checks.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 355 s
   PASS  electrical   19 of 19 items passed, 1628 s
   PASS  slack        39 of 39 items passed, 1633 s
   figures: ... power_mw=55.605 period_ns=8.333 setup_slack_ns=1.1608 hold_slack_ns=0.045948 ...
   SIGNOFF PASS afft_narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make -k handoff THREADS=4`` then ran in 1,935 s with exit 0. Every abstract comparison passed, and the stand-alone
timer agreed with each revision's timing summaries within 3.2 ps (the 1024-word derivative, shift mode at slow),
as in run 44, and within 1.7 ps on the narrow-slot derivative.

6. Not Run
==========

The fill studies of ECO 3 and ECO 4 were not run on their current layouts. The kit's extra DRC rules were run on
the base and the narrow-slot derivative only (run 44), and the IR sweeps at sparser SoC straps and a release run were
not run on the current layouts.

CI (``.ci/run`` with an empty HOME on a fresh clone of ``f15c7b5``) passed 22 checks, 0 failed, in 2,814 s.
