.. ----------------------------------------------------------------------------
.. 28_narrow_ir_offsets.rst    Derivative's drop with the SoC's straps moved across a pitch
.. ----------------------------------------------------------------------------

========================================================================
Run 28: Static IR Drop of afft_narrow at 940 um, Straps at Eight Offsets
========================================================================

1. Method
=========

Run 22 measured the derivative's drop with the first SoC strap of each rail a quarter and three quarters of a pitch
from the die's south edge. At 940 um a rail has one strap on the 945 um die, and its place decides the drop, so
``make ir-offset-sweep IR_REVISION=afft_narrow`` moved the straps across one pitch. VDD's strap lies at each eighth of
the pitch from the south edge and VSS's half a pitch later, wrapped to the die. ``scripts/power_feeds.py`` wrote the
feed points from the derivative's routed DEF of run 21 (the DEF of release 1.3) for each offset, and the sign-off
command's IR check ran alone at each, with the workload's power of the derivative. The run was made at commit
``3c36f5f``, and each offset took about 7 to 8 minutes at four threads beside other runs.

2. Results
==========

The drop of each rail at each offset is given in the following table. At offset 0 VDD has two straps on the die (at
0 and 940 um), and at 0.5 VSS has two.

======= ============ ============ ========== ========== =================================
Offset  VDD strap um VSS strap um VDD drop % VSS drop % Worst point (um)
======= ============ ============ ========== ========== =================================
0       0, 940       470          0.227      0.224      VDD 2163, 480
0.125   117.5        587.5        0.394      0.298      VDD 1863, 895 (north column gap)
0.25    235          705          0.295      0.383      VSS 1885, 82 (south column gap)
0.375   352.5        822.5        0.208      0.474      VSS 1885, 82
0.5     470          0, 940       0.174      0.220      VSS 2221, 476
0.625   587.5        117.5        0.245      0.446      VSS 1894, 862 (north column gap)
0.75    705          235          0.333      0.353      VSS 1894, 862
0.875   822.5        352.5        0.425      0.265      VDD 1842, 49 (south column gap)
======= ============ ============ ========== ========== =================================

The offset of 0.25 gives run 22's figures again. The worst drop over the eight offsets is 0.474% on VSS at 0.375,
where VSS's one strap lies 122.5 um from the north edge and the worst point is in the south column gap, 740 um away
along the TopMetal1 straps. Every offset passes the 3% limit by a wide margin, so the integration notes keep the
accepted pitch of 940 um and now give 0.474% as its worst drop.

3. Not Checked
==============

Offsets between the eighths were not run. The drop changes smoothly with the strap's place, so the worst case lies
near 0.375 and 0.625, where one rail's strap is farthest from a column gap, and may exceed 0.474% slightly.
