.. ----------------------------------------------------------------------------
.. 22_narrow_ir_sweep.rst    Static IR drop of the derivative at sparser SoC straps
.. ----------------------------------------------------------------------------

=========================================================
Run 22: Static IR Drop of afft_narrow at Sparser SoC Straps
=========================================================

1. Method
=========

``make ir-sweep IR_REVISION=afft_narrow`` wrote the feed points of the SoC's TopMetal2 straps at each pitch with
``scripts/power_feeds.py`` from the derivative's routed DEF of run 21 (commit ``db33ac7``) and ran the sign-off
command's IR check alone at each, with the workload's activity and power of the derivative. The first rail's strap
lies a quarter pitch and the second rail's three quarters of a pitch from the south edge, as in run 07. The sweep
ends at 940 um, the widest pitch that the integration notes (Section 10.3) accept, below the die's 945 um, so that
at any offset a strap of each rail crosses the block. ``make ir-sweep-selftest IR_REVISION=afft_narrow`` shows that
the feed script refuses a pitch of 1,600 um, at which VSS's first strap would lie at 1,200 um, beyond the die, and
writes no file. Each pitch took 552 to 711 s at four threads.

2. Results
==========

The drop of each rail at each pitch is given in the following table, with the released base revision's from run 07
at the pitches that both ran.

========= ============== ============== ============ =========================
Pitch um  Feed points    VDD drop %     VSS drop %   Base VDD, VSS % (run 07)
========= ============== ============== ============ =========================
100       470, 432       0.076          0.067        0.092, 0.078
200       235, 192       0.085          0.086        0.093, 0.084
400       141, 96        0.095          0.129        0.138, 0.124
600       94, 48         0.159          0.214        0.172, 0.177
800       47, 48         0.325          0.308        0.258, 0.290
940       47, 48         0.295          0.383        --
========= ============== ============== ============ =========================

Every pitch passes the 3% limit by a wide margin. At 800 and 940 um the worst points lie in the column gaps, at
the far end of the TopMetal1 straps from the rail's one SoC strap (``_61759_`` at 1863, 895 um under the north gap for
VDD, and ``_62681_`` at 1885, 82 um over the south gap for VSS). At dense feeds the
derivative drops less than the base, and at 800 um more, with one VDD strap against the base's two, as the denser
band draws more current along each Metal1 rail. The VDD drop at 940 um is below that at 800 um because its strap
moves from 200 to 235 um, nearer the band's centre. A base run at 800 um through the same make include gave run 07's
figures again (0.258% and 0.290%).

3. Not Checked
==============

Only the quarter and three-quarter offsets were run. At 940 um a rail's strap could lie near a die edge at another
offset, and that case was not measured.
