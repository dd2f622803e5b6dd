.. ----------------------------------------------------------------------------
.. 44_signoff_of_relaid_revisions.rst    Sign-off of the relaid revisions, narrow repair margin, hand-off timing
.. ----------------------------------------------------------------------------

===========================================================================
Run 44: Sign-off of the Relaid Revisions, Repair Margin and Hand-off Timing
===========================================================================

Run 43 laid out every revision again and signed off four of them. This run signs off the other five on their new
layouts, runs the own checks of every revision, builds the hand-off views of all eight hand-off revisions again,
and makes the pictures of the new layouts. Three faults were met on the way, each with its fix below.

1. Narrow-Slot Derivative: Output Load at Slow
==============================================

Run 43's layout of ``afft_narrow`` failed the sign-off's electrical check on one pin, ``_52284_/Y``, an
``sg13g2_inv_1`` driving a two-load net at 312.3 fF against its 300 fF limit at slow in both modes. The sign-off
times the slow corner at 1.12 times the extraction rules' capacitance, and the flow's repair, at the clock tree and
at global route, kept 15% of each limit free on its own estimate. That leaves about 3% for routes that come out
longer than the estimate. The net read 279.8 fF at the rules' own scale in the router's extraction of the routed
layout, and 312.3 fF at 1.12 (a copy of the derivative's flow folder was kept for the comparison).

The derivative's settings now keep 25% of each limit free (``REPAIR_CAP_MARGIN = 25``, ``51d8fb8``), which holds such
a net under 225 fF at the repair and leaves 19% for the router. The derivative's flow ran again from the floorplan
with the pinned 8 threads (4 minutes 17 seconds). On the new layout the router's extraction, scaled by 1.12 and read
against each output pin's Liberty limit at slow, gives 0.607 of the limit at most (``_52021_/Y``, an ``sg13g2_inv_2``
at 325.1 fF, 364.1 fF scaled, against 600 fF), where run 43's layout gave 1.041. That reading is a script outside
the repository, run once on each layout; the sign-off's electrical check below is the judgement. The flow's own final
report gives the following.

================================ ============ ============
Figure (flow's final report)     Run 43       Run 44
================================ ============ ============
Setup at slow, functional        +1.195       +1.246
Hold, worst of both corners      +0.076       +0.056
Instances without fill           51,395       51,529
Design area, um2                 2,170,491    2,172,374
================================ ============ ============

2. ECO 2's Flag Flops on the Kept Clock Leaves
==============================================

The floorplan check of ECO 2 and of ECO 3 failed on the new layouts: two clock leaves of the status flags,
``clknet_leaf_168_clk_eco_3`` and ``clknet_leaf_170_clk``, had 7 sinks against the reserve of 6 that the flow keeps on
the leaves of the late changes' flops. The seventh sink of each is a flop that ECO 2 added, ``overflow_seen`` and
``overflow_flag``, so the reserve was taken as it was planned, and the leaves stay within the kit's fanout limit of
8. The check held a revision made by a late change to the reserve of the layout that it started from.

The check now takes the change list of the stage (``ADDED_FLOPS``, ECO 2's ``eco_changes.txt``, which ECO 3 keeps):
the other sinks of a kept leaf are held to the reserve of 6 and the whole leaf to the fanout limit of 8
(``4792815``). ``make check-floorplan-eco-selftest``, in ECO 2's own checks, must see a change list short of
``overflow_flag`` rejected with that leaf at 7 sinks besides the change's flops, and a copy of the layout with two
more of the change's flops on the same leaf rejected at 9 sinks against the limit; both were rejected. On ECO 2 the
check then passes, with 2 of the kept leaves' sinks added by the change.

3. Hand-off Timing Without the Router's Joint-Input Correction
==============================================================

``make -k handoff`` on the new layouts failed the stand-alone check on two revisions: the base's ``s_axis`` input
hold at slow read 0.3434 ns in the stand-alone timer against 0.338 ns in the hand-off timing (5.4 ps, limit 5 ps),
and the narrow-slot derivative's ``m_axis`` input hold 30.7, 23.9 and 14.4 ps apart at slow, typical and fast
(0.6787 against 0.648 ns at slow). Both paths were timed in the router's timer on the routed database with the
hand-off's SPEF and constraints, with its correction for two inputs of a gate switching together on and off.

============================ =============== =============== ==================
Path (hold, slow)            Correction on   Correction off  Stand-alone timer
============================ =============== =============== ==================
base, ``s_axis_tdata[42]``   0.3384          0.3429          0.3434
narrow, ``m_axis_tready`` to 0.6479          0.6786          0.6787
``read_pointer[0]``
============================ =============== =============== ==================

On the narrow path the whole gap lies in one arc, ``_35928_`` (``sg13g2_a22oi_1``) from ``B2`` to ``Y``: 0.1046 ns
with the correction and 0.1309 ns without it. Run 43 found that the sign-off's figures agree with the uncorrected
value within 0.5 ps on the stepping's paths of the same kind, so the hand-off is now timed as the sign-off and a
parent's timer time it: the hand-off's constraints, timing models and timing reports are made with the correction
off (``f1c71a1``). That change was not compared with the sign-off's own path figures on this run's layouts.

The hand-off views of all eight revisions were then built again (``make -k handoff``, 2,010 s, exit 0). Every
abstract comparison passed, every summary reads no negative slack and every port delay equal to its budget, and the
stand-alone timer agreed with each revision's timing in both modes at every corner within the following figures.

============== ============
Revision       Widest gap
============== ============
base           1.3 ps
eco (ECO 2)    1.3 ps
eco3           1.3 ps
afft_150       1.2 ps
afft_narrow    1.7 ps
afft_lp        1.2 ps
afft_1024      3.2 ps
afft_1024_eco4 3.1 ps
============== ============

On the stepping, where run 43 left 28 of the ``s_axis`` input hold paths at slow more than 5 ps apart, the 131
endpoints of that group now agree within 0.3 ps between the stand-alone timer and the router's timer without the
correction (a script outside the repository, on the new views).

4. Sign-off
===========

``signoff run signoff/NAME.toml --record`` ran on ECO 1, ECO 2, the grade and the stepping at ``b599d09`` (the
commit of run 43's records, whose layouts they read), four side by side with 3 threads, and on the narrow-slot
derivative at ``51d8fb8`` with 2 threads beside them. All five signed off.

.. code-block:: text

   SIGNOFF PASS afft_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS afft_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS afft_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============== ========= ======== ============ ========== ============ ========
Revision       Setup     Hold     Shift setup  Power      Placed cells IR drop
============== ========= ======== ============ ========== ============ ========
afft_eco1      +0.992    +0.093   +2.947       56.097 mW  51,267       0.100%
afft_eco2      +0.992    +0.093   +2.946       56.125 mW  51,349       0.100%
afft_150       +0.352    +0.080   +1.849       68.161 mW  55,564       0.118%
afft_narrow    +1.161    +0.046   +2.562       55.605 mW  51,521       0.083%
afft_lp        +0.946    +0.079   +2.178       36.695 mW  51,901       0.078%
============== ========= ======== ============ ========== ============ ========

The grade's setup is at its 6.666 ns period. ECO 1 adds 13 cells and reroutes 52 nets in the sign-off's count, and
ECO 2 adds 110 and removes 28 (351 nets), none moved or resized. With run 43's four, all nine revisions have signed
off on the current layouts.

5. Own Checks
=============

``make own-checks-NAME THREADS=2`` ran on every revision but the base, whose checks passed in run 43, up to three
side by side. Each ran every check of its list (the four-state reset check, the gate check on 13 runs with
``reset_start``, the shift simulation of all eight chains, the clock report, the floorplan check and the revision's
own list) and gave the following.

============== ============ ======= =================================================================
Revision       Result       Seconds Notes
============== ============ ======= =================================================================
afft_eco1      pass         633
afft_eco2      pass         375     first run failed the floorplan check (Section 2); 354 s to there
afft_eco3      pass         103     first run failed only the floorplan check (Section 2), 768 s; the
                                    rerun took the first run's builds
afft_150       pass         2,448   macro access 13 of 13 runs in two and in four states; spare sites
                                    27, farthest cell 279.2 um; setup with fill +0.138 ns
afft_narrow    fail         1,598   fill study only (Section 7); spare sites 24, farthest cell 246.5 um
afft_lp        pass         1,980   spare sites 27, farthest cell 286.1 um; setup with fill +0.771 ns
afft_1024      pass         5,563   spare sites 28, farthest cell 256.3 um; setup with fill +0.511 ns
afft_1024_eco4 pass         6,865   5 of 5 mutants fail the framing run; spare sites 28, used band_4_2
                                    and band_0_2, farthest cell 256.3 um
============== ============ ======= =================================================================

The stepping's first run was stopped in its gate check's mutant build and started again, so that the 1024-word
derivative's checks could run beside it; the figures are those of the second run. The clock reports give the
crossings' worst setup and hold at slow, typical and fast as follows.

.. code-block:: text

   afft_eco1    slow +5.488, +0.480; typ +6.466, +0.258; fast +6.985, +0.120
   afft_eco2    slow +4.376, +0.503; typ +5.760, +0.272; fast +6.555, +0.129
   afft_150     slow +2.719, +0.412; typ +4.139, +0.228; fast +4.849, +0.093
   afft_narrow  slow +4.845, +0.417; typ +6.032, +0.215; fast +6.709, +0.072
   afft_lp      slow +2.176, +0.364; typ +4.399, +0.195; fast +5.618, +0.074

6. Pictures
===========

``make grade-picture grade-routed-picture narrow-picture narrow-routed-picture d1024-picture d1024-routed-picture
lp-routed-picture`` made the pictures of the new layouts, so every picture in ``runs/`` but the congestion maps is
now of the current layouts.

7. Extra DRC Rules, Fill and Not Run
====================================

``make drc-extra`` ran the kit's extra rules (862 rules) on the base's GDS and the narrow-slot derivative's, side by
side with 4 threads each: 0 markers on both, in 5,967 s and 4,975 s. The SRAMs are black boxes there, as in every
run, and density is left to the SoC's fill.

The narrow-slot derivative's fill study (``make fill-cost FILL_REVISION=afft_narrow``) fills Metal2 to 34.9% of the
die against the kit's minimum of 35.0%, where run 41's layout reached 35.3% with the same fill rules, so the check
fails and the item is listed in ``signoff/pending``. Every other layer meets its limits, the fill raises each
corner's capacitance by 14.50%, and with it the functional setup slack at slow is +1.026 ns (+1.160 without) and
the shift setup slack +2.117 ns.

CI (``.ci/run`` with an empty HOME on a fresh clone of ``0553f35``) passed 22 checks, 0 failed, in 3,039 s beside
these runs.

Not run on the current layouts: the kit's extra DRC rules on the other seven revisions, the IR sweeps at sparser SoC
straps, ECO 4's fill study, and a release run.
