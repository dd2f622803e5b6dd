.. ----------------------------------------------------------------------------
.. 42_eco3_final_base.rst    ECO 3 on the final base, hand-off on the final layouts
.. ----------------------------------------------------------------------------

=========================================================
Run 42: ECO 3 on the Final Base, and the Final Hand-off
=========================================================

1. Starting Point
=================

Run 41 left ECO 3 without a layout: its metal-only stage stopped with three router markers on the final base
layout (run 41, Section 5). This run was made on a replaced machine with an empty build folder, so every layout was
built again from the committed sources before the stage was worked on. The base, ECO 1, ECO 2, the grade, the
narrow-slot derivative, the stepping and the 1024-word derivative were built by ``make signoff-flow eco1 eco2 grade
narrow lp d1024`` at ``c3e15a8`` (2 to 4 minutes each); the feed point files that these flows write from their
routed DEFs came out identical to the committed ones.

2. ECO 3's Markers
==================

The three markers were read one by one in the router's scratch DEF and its output.

=============================================== ===========================================================
Marker                                          Cause
=============================================== ===========================================================
Metal2, ``eco_held_1494`` against ERROR's       ``net14613``, a net on Metal1 to Metal3 alone, has a Via2 at
branch at (285.02, 712.47) um                   (285.12, 712.74) um and a Metal2 wire from it over the
                                                multiplexer's A0 pin, the only pin that ERROR's branch can
                                                end on.
Metal1, ERROR's branch against OVERFLOW's       The same pin: ERROR's branch reached A0 past the held via
branch at the multiplexer                       and met OVERFLOW's branch on the A1 pin beside it.
Metal1, VSS against OVERFLOW's branch at        The branch starts at ``eco2_c14/A1``. The net's original
(592.84, 693.95) um                             Via1 on that pin was left out of the held wiring, but its
                                                Metal2 wire, which leaves the cell, was held as another
                                                net's, so the router could not land on the pin's own via
                                                and jogged on Metal1 to a via beside the cell's VSS finger.
=============================================== ===========================================================

The router also reported 16,147 markers between held wiring and pins of its own net, which the stage ignores but
which the router's repair passes worked on: it stopped after 30 rounds with 16,150 violations, the count falling
too slowly.

3. Changes
==========

The metal script (``scripts/eco_metal.py``) and the stage (``eco/eco3_interrupt.tcl``) were changed as follows, all
in ``6cd03ec``, and the splice in ``52e625c``; the router's log check in ``e035281``.

* Each held net in the scratch DEF carries the pins of its own net in the window. The router then sees a held wire
  on its own pin as no marker: the count fell from 16,147 to about 1,000, all at shapes clipped at the window's
  edge. With the next change as well, the route took 1 s where it had taken 95.
* A net on Metal1 to Metal3 alone whose wiring lies over a cell that takes a new connection, and which has no pin
  of its own on that cell, is routed again whole. On ECO 3 these are ``net14613`` and ``_23876_``, and
  on ECO 4 ``spare_band_4_3_low_1`` and ``u_former.map[43]``. A first version that counted every cell of a rerouted
  net, not only the cells that take a new connection, took 24 nets on ECO 4 where the rule above takes 2.
* A branch's own wiring that leaves its anchor cell is held from the cell's edge on, so the router can use the
  anchor pin's own via. A first version that left the whole segment out let the rerouted ``_30431_`` run over
  ERROR's Metal3 wire outside the cell; the extraction reported the two nets touching and the stage finished
  without an error. Every router stage now fails on that warning of the extraction.
* A version that gave the multiplexer's A1 input the status site's tie-high cell in place of OVERFLOW, so that
  each flag's branch ended on one pin, routed clean but failed ECO 3's sign-off on its cell budget
  (``cells_added: 1 (at most 0)``): the tie-high spare drives nothing in ECO 2's netlist, and the sign-off counts
  it as added once it drives a net. With the changes above the stage routes clean with A1 and S both on OVERFLOW,
  as released, and that is the stage kept (``d7dd296``).
* ECO 4's stage, rebuilt with these changes, passed its own route but failed the sign-off's routing check with one
  Metal2 spacing marker on ``net10321`` at (1735.68, 1108.59) um: the reset branch's Via2 stood 0.42 um below a
  kept Via2 of the same net inside the anchor's cell, which the router does not see, and the 0.20 um wire between
  the two 0.21 um pads left a 5 nm notch. The splice now adds a patch over a branch via's pad and an in-line pad of
  the net's kept wiring less than 0.21 um from it (one patch on ECO 4, none on ECO 3).

4. ECO 3's Stage
================

``make eco3`` at ``d7dd296`` rewires the status site's multiplexer and XOR gate and moves read bit 0's ID select
input to a tie-low net, as before. The router's scratch held 2,370 nets around the window of (218.2, 651.7) to
(647.7, 780.9) um, the route took 1 s with no marker on a routed net, and ten nets were spliced into ECO 2's routed
DEF, ``net14613`` and ``_23876_`` among them. The stage's report (``build/eco3/flow/reports/eco.rpt``) gives the
following figures.

.. code-block:: text

   net _30431_                               348.4 um
   net eco2_n45                              327.6 um
   net eco3_error_or_overflow                217.9 um
   net eco3_id_bit1                          323.0 um
   net spare_status_low_0                    351.0 um
   net u_regs.error_flag                     584.8 um
   net u_regs.overflow_flag                  547.8 um
   spare spare_status_7_sg13g2_xor2_1     setup   2.502 ns (slow), hold   0.660 ns (fast)
   spare spare_status_8_sg13g2_mux2_1     setup   4.995 ns (slow), hold   0.559 ns (fast)

   corner   setup before  setup after  hold before   hold after
   slow            1.324        1.324        0.297        0.297
   fast            3.208        3.208        0.089        0.089

   site status        8 used, left: sg13g2_tiehi sg13g2_inv_2

The layer comparison against ECO 2's DEF (``build/eco3/flow/reports/eco_layers.txt``) finds new or removed shapes
on Metal1 (12 removed, 21 added), Metal2 (24, 230), Metal3 (10, 261), Via1 (5, 13) and Via2 (7, 113) only, with
Via3 to TopMetal2 and the supply nets unchanged. ``make eco3-picture`` draws the new nets and the two flags' nets
(``runs/afft_eco3_change.png``).

5. Sign-off
===========

``make signoff-revision-NAME SIGNOFF_FLAGS=--record`` signed off each revision with its own checks. The first round
ran four revisions side by side with 8 threads each: two runs were killed by the kernel for want of memory (47 GB)
and the base's gate-level simulation gave no verdict within its 20 minutes at a load of 34, so that round counts for
nothing, and later rounds ran two to four revisions with 4 or 5 threads each. The base, ECO 1, ECO 2 and ECO 4 ran
at ``52e625c``, the others at ``d7dd296``, the 1024-word derivative without ``--record``, so that its record check
compared its figures with ``runs/signoff.csv``. The verdicts were these.

.. code-block:: text

   SIGNOFF PASS afft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS afft_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS afft_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS afft_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_1024: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS afft_1024_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on the base, ECO 1 to ECO 4, the grade, the narrow-slot derivative and the stepping, run
``reset_start`` among the runs of each gate check and of the grade's macro access checks, and the fill studies of
the grade, the narrow-slot derivative and the stepping gave setup with fill of +0.475, +1.021 and +1.074 ns, as in
run 41. The 1024-word derivative's own checks passed the four-state reset check, the gate check and its own gate
check (13 of 13 runs each), the shift simulation of all eight chains, the clock report and the floorplan check, and
were in the gate check's selftests when they were stopped at the end of the session to leave the cores to CI, so its
mux, mapping, former, latency and spare checks and its fill study were not run in run 42; they passed in run 41.

The base, ECO 1, ECO 2, the grade, the narrow-slot derivative, the stepping and the 1024-word derivative gave the
same sign-off figures as in run 41 to the last digit that ``runs/signoff.csv`` keeps, wire length included (the
1024-word derivative's record check: 16 of 16 figures equal), and the same crossing slacks in the clock reports
where these were made. ECO 3's figures on its new layout are these: setup +1.320 ns, hold +0.080 ns, shift setup
+3.143 ns, 54.224 mW, 0 cells added, removed, resized or moved, 9 nets rerouted against ECO 2 and every layer from
Via3 up unchanged, and between the clocks setup and hold of +4.458 and +0.437 ns at slow, +5.774 and +0.235 ns at
typical and +6.552 and +0.105 ns at fast. ECO 4's setup, hold and power are those of run 41, with 36 nets rerouted
against the derivative and the crossings at +2.787 and +0.283 ns (slow), +4.762 and +0.145 ns (typical) and +5.882
and +0.049 ns (fast).

CI (``.ci/run`` with an empty HOME on a fresh clone of ``238848c``, at low priority beside the sign-off runs)
passed 22 checks, 0 failed, in 3,420 s.

An earlier ECO 3 sign-off on the layout with the tie-high cell (``6cd03ec``) failed only its cell budget, and ECO
4's first sign-off on the stage of ``6cd03ec`` failed only the routing check, as given in Section 3.

6. Hand-off
===========

``make handoff`` ran on the final layouts at ``52e625c`` (55 minutes) and stopped at the stepping's stand-alone
timing; ``make -k handoff`` at ``d7dd296`` then built the rest, ECO 3's views again from its final layout (32
minutes). Every abstract agrees with the one it is compared with: ECO 2 and ECO 3 with the base, the grade and the
stepping with the base and with ECO 3 (402 pins, 685 pin shapes), the narrow-slot derivative with ECO 3 across the
change of outline and the 1024-word derivative across the move of the east edge (400 signal pins each), and ECO 4
with the 1024-word derivative (664 pin shapes). The stand-alone timing of each revision's views agrees with its
hand-off timing within 2.5 ps in both modes at every corner, and the stepping's within 3.3 ps but for one figure:
the ``s_axis`` input hold at slow in both modes, 0.4938 ns against 0.486 ns, 7.8 ps apart against the limit of 5 ps,
as in run 41 (``handoff-standalone-afft_lp``).

7. Supply
=========

``make ir-sweep IR_PITCHES="1600 800"`` on the base (31 minutes; the full sweep of seven pitches was stopped after
its first run had taken ten minutes) gave these drops, against 3% a rail.

.. code-block:: text

   pitch 1600 um: drop/VDD 0.36508 %, 4.38 mV at _61196_ (1814.88, 1190.28); drop/VSS 0.75333 %, 9.04 mV at
                  _35523_ (1740.85, 158.512) [VDD at 47 points, VSS at 48]
   pitch 800 um:  drop/VDD 0.22767 %, 2.73 mV at clkbuf_4_0_0__00768_ (1531.92, 639.327); drop/VSS 0.28 %,
                  3.36 mV at clkbuf_leaf_71_clk (1729.32, 159.137) [VDD at 94 points, VSS at 48]

8. Not Run
==========

The IR sweeps at the other pitches and on the other revisions, the kit's extra DRC rules, ECO 4's fill study and a
release run with the release bars were not run on the layouts of runs 41 and 42. Run ``reset_start`` is still
outside the sign-off's bench, coverage and mutant checks.
