.. ----------------------------------------------------------------------------
.. 07_supply_margin.rst    Static IR drop against the SoC's strap pitch
.. ----------------------------------------------------------------------------

=====================================
Run 07: Supply Margin for Integration
=====================================

1. Run
======

The static IR drop of 0.09% in runs 05 and 06 rests on feed points wherever an assumed SoC TopMetal2 strap, 100 um
apart for each rail, crosses a TopMetal1 strap of the block. ``make ir-sweep`` measured the drop of the routed base
revision at other pitches, each with the sign-off command's IR check alone (``--only ir``) and a configuration of its
own under ``build/configs``, whose feed points ``scripts/power_feeds.py --pitch`` writes. Each run simulates the
workload on the routed netlist for the activity, so one pitch takes about 15 minutes on 2 threads. The runs were made
at commit ``fc78616``, on the layout of run 05. The signed-off configuration keeps the 100 um feed points.

2. Results
==========

The drops are given in the following table. The limit is 3% for each rail.

========= ============== ============== ============ ==============================================
Pitch um  Feed points    VDD drop %     VSS drop %   Worst VDD point
========= ============== ============== ============ ==============================================
100       611, 576       0.092          0.078        ``clkbuf_leaf_0_clk`` (1489.68, 645.87)
200       282, 288       0.093          0.084        a clock buffer of the FFT store (1390.32, 577.83)
400       141, 144       0.138          0.124        ``clkbuf_leaf_0_clk`` (1489.68, 645.87)
600       94, 96         0.172          0.177        a clock buffer of the FFT store
800       94, 48         0.258          0.290        ``clkbuf_leaf_0_clk`` (1489.68, 645.87)
1,200     47, 48         0.465          0.502        ``clkbuf_leaf_172_clk`` (1778.38, 1122.17)
1,600     47, 48         0.371          0.752        ``clkbuf_leaf_172_clk`` (1778.38, 1122.17)
========= ============== ============== ============ ==============================================

The block's TopMetal1 straps, 2.2 um wide at 75.6 um, carry the current along the die's height, so the drop grows
slowly with the pitch. At 1,600 um one strap of each rail crosses the block (VDD at 400 um, VSS at 1,200 um from the
south edge), and the worst drop is 0.75% on VSS. The integration notes (Section 4) give the table and accept a pitch of
up to 1,600 um. At 1,200 um the VDD strap lies at 300 um only, which gives a larger VDD drop than at 1,600 um.

3. Unchecked
============

Only the positions that a quarter-pitch offset gives were measured. The drop is static, from the workload's
activity without cell delays, and the SoC's own grid above TopMetal2 is taken as ideal.
