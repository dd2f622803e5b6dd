.. ----------------------------------------------------------------------------
.. 18_fill_cost.rst    Timing cost of the SoC's metal fill
.. ----------------------------------------------------------------------------

=============================================
Run 18: Timing Cost of the SoC's Metal Fill
=============================================

1. Method
=========

The block carries no metal fill, and the SoC fills Metal1 to TopMetal2 over it to the kit's minimum densities
(integration notes, Section 7.7). ``make fill-cost FILL_REVISION=afft_eco3`` and ``FILL_REVISION=afft_150`` take a
copy of each routed layout, fill it and time it against the same copy without fill.

The router's ``density_fill`` places the fill, with rules written at run time from the values in the kit's DRC rule
deck: on Metal1 to Metal5 the kit's 5 x 2 um shape, then 2 x 1 and 1 x 1 um shapes, 0.6 um apart and 0.42 um from
drawn metal, which is the least spacing that the deck allows and so the worst case for coupling; on TopMetal1 and
TopMetal2 5 x 10 um shapes, 3 um apart and from metal. Activ and GatPoly are not filled, since the extraction rules
cover the metals only. The kit's default spacing of 1.2 um left the grade's Metal2 and Metal3 at 34.6% and 34.9%,
below the 35% minimum, which the study's density check caught, so 0.6 um was taken.

The extraction ignores the router's own fill: a copy with 391,983 fill shapes gave the same SPEF as the copy
without them (521.088 pF both). The study therefore writes each fill shape as a special wire of VSS, which the
extraction sees. Grounded fill is an upper bound on the cost of the SoC's floating fill. The extraction is
``flow/handoff_extract.tcl``, unchanged, with sign-off's factors of 1.12 at slow and 0.88 at fast, and each copy and
corner is timed in a session of its own with the revision's functional constraints. Without fill the study gives
sign-off's figures (ECO 3 1.093 and 0.079 ns, the grade 0.650 and 0.059 ns). ``make fill-cost-selftest`` shows that
the study fails as "fill not seen" on the copy whose fill stays the router's own, and fails on filled timing with a
negative slack.

2. Results
==========

The densities over the die with fill are given in the following table in percent, with the least 800 um window
in brackets. No window exceeds a maximum (the highest is 62.8% on ECO 3's Metal5).

=========== ====================== ======================
Layer       ECO 3                  Speed grade
=========== ====================== ======================
Metal1      24.6 to 44.1 (40.9)    24.9 to 43.6 (40.5)
Metal2      14.2 to 41.7 (33.9)    14.4 to 41.0 (33.9)
Metal3      16.9 to 42.1 (34.2)    17.3 to 40.9 (32.6)
Metal4      15.9 to 48.7 (43.3)    15.9 to 48.5 (41.0)
Metal5      6.5 to 53.8 (45.6)     7.0 to 52.5 (42.3)
TopMetal1   5.8 to 40.6 (39.9)     5.8 to 40.6 (39.9)
TopMetal2   0.0 to 45.6 (44.7)     0.0 to 45.6 (44.7)
=========== ====================== ======================

The wire capacitance in the SPEF rises by 17.55% on ECO 3 and 17.47% on the grade. The slacks without and with fill
are given in the following table in ns, setup at the slow corner and hold at the fast one.

=============================== ============================ ============================
Item                            ECO 3                        Speed grade
=============================== ============================ ============================
Worst setup                     +1.093 to +0.985 (-0.108)    +0.650 to +0.373 (-0.276)
Worst hold                      +0.079 to +0.048 (-0.031)    +0.059 to +0.074 (+0.016)
``s_axis_*`` inputs, setup      +3.309 to +3.173 (-0.136)    +1.358 to +0.963 (-0.395)
``s_axis_tready``, setup        +2.568 to +2.368 (-0.201)    +1.360 to +0.984 (-0.376)
``m_axis_tready``, setup        +1.699 to +1.560 (-0.139)    +0.650 to +0.423 (-0.226)
``m_axis_*`` outputs, setup     +2.991 to +2.909 (-0.082)    +1.515 to +1.345 (-0.170)
``s_axil_*`` inputs, setup      +1.967 to +1.523 (-0.443)    +1.666 to +1.557 (-0.109)
``s_axil_*`` and irq, setup     +6.676 to +6.595 (-0.081)    +3.022 to +2.840 (-0.182)
=============================== ============================ ============================

With fill the grade's worst setup path moves to the former's sample selection (``gather_sample``), and every slack
of both layouts stays positive, so the grade's margin covers the fill. ``m_axis_tready`` keeps +0.423 ns, above its
target of 0.3 ns, with fill. ECO 3's AXI4-Lite inputs lose the most, through the late changes' gates on long wires.
The grade's figures come from its final layout at commit ``7b0d967`` and ECO 3's from its released layout.

3. Not Covered
==============

Floating fill cannot be modelled by this extraction, so the cost given is that of grounded fill. The fill density
(41 to 54% over the die) and its spacing to wires are pessimistic against a real SoC fill, whose rules are unknown.
Only functional mode was timed. No DRC was run on the filled layouts, and the kit's own fill script was not used: on
a copy with a seal ring it took 10.5 minutes and reached only 11 to 22% a layer.
