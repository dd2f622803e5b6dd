.. ----------------------------------------------------------------------------
.. 23_narrow_fill.rst    Timing cost of the SoC's fill on the derivative
.. ----------------------------------------------------------------------------

====================================================
Run 23: Timing Cost of the SoC's Fill on afft_narrow
====================================================

1. Method
=========

``make narrow-fill-cost FILL_REVISION=afft_narrow`` ran the study of run 18 on a copy of the derivative's routed
layout of run 21 (layout sum ``294cfe1cb74c484f``), with the kit's fill shapes at the least spacing its rules allow,
written as grounded VSS wires that the extraction sees, and each copy and corner timed in a session of its own with
the released functional constraints. It took 14 min 51 s at four threads. Without fill the study gives sign-off's
figures (+1.251 and +0.056 ns).

2. Results
==========

The densities over the die are given in the following table in percent, without and with fill, and with fill in
the 800 um windows that are the least and the most dense without it (``build/fill/afft_narrow/report.txt``).

=========== ========= ========= ============= =============
Layer       Without   With      Least dense   Most dense
=========== ========= ========= ============= =============
Metal1      28.8      39.7      40.7          42.5
Metal2      18.5      35.0      32.9          37.5
Metal3      22.3      35.9      33.4          39.3
Metal4      20.7      44.4      42.0          46.6
Metal5      9.1       49.7      42.9          54.6
TopMetal1   5.8       40.0      39.7          41.8
TopMetal2   0.0       45.0      44.6          46.9
=========== ========= ========= ============= =============

The study's density check passed. The wire capacitance of the 51,933 nets rose by 13.5% at each corner (slow
639.8 to 726.2 pF), against 17.5% on the speed grade, since the denser band leaves less room for fill. The worst
slacks are given in the following table in ns.

========== ======= ========== ========== ========== =============================================
Check      Corner  Without    With fill  Change     Endpoint with fill
========== ======= ========== ========== ========== =============================================
setup      slow    +1.251     +1.100     -0.151     ``u_corner_turn.u_sram_h0_c1.u_macro/A_DIN[12]``
hold       fast    +0.056     +0.047     -0.009     ``u_former.shift[5]$_DFF_P_/SCD``
========== ======= ========== ========== ========== =============================================

Every port group keeps a positive setup and hold slack with fill. The largest change of a group's setup slack is
-0.229 ns on ``s_axis_tready`` and the smallest slack with fill is +1.438 ns on ``m_axis_tready``; the
integration notes, Section 10.1, give each group. The derivative's 1.1 ns of setup margin therefore covers the fill,
and its hold stays positive.

3. Not Checked
==============

As in run 18, the fill is grounded, an upper bound on floating fill; the scan shift mode was not timed with fill, and
no DRC was run on the filled copy.
