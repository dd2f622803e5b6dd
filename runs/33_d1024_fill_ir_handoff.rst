.. ----------------------------------------------------------------------------
.. 33_d1024_fill_ir_handoff.rst    The 1024-word derivative's fill cost, IR offsets and views
.. ----------------------------------------------------------------------------

===================================================================
Run 33: afft_1024, Fill Cost in Both Modes, IR Offsets and Views
===================================================================

1. Fill Cost
============

The fill study times shift mode as well as functional mode since commit ``62287aa``. ``make d1024-fill-cost
d1024-fill-cost-selftest FILL_REVISION=afft_1024 THREADS=4`` ran on the derivative's routed layout of run 32 (the
layout of ``b0fd5b6``). It filled a copy with the kit's fill shapes at their least spacing, 41 to 55% on Metal1 to
TopMetal2, taken as grounded wires of VSS, and timed it with sign-off's capacitance factors in both modes.

.. code-block:: text

   corner     nets    no fill       fill     rise
   slow      48979    480.410    567.441   18.12%
   fast      48979    377.465    445.847   18.12%

   mode   check  corner    no fill      fill    change  endpoint with fill
   func   setup  slow       0.8400    0.6311   -0.2089  u_phase_corr.imag_cosine_high_s4[22]$_DFF_P_/D
   func   hold   fast       0.0671    0.0678   +0.0007  m_axis_tdata[116]
   shift  setup  slow       2.4948    1.9122   -0.5826  u_former.spread[10]$_DFF_PP0_/RESET_B
   shift  hold   fast       0.0671    0.0678   +0.0007  m_axis_tdata[116]

   fill_report: the fill is seen by the extraction, meets the kit's density limits and leaves every slack positive
   in functional and shift mode

Every port group kept a positive setup and hold slack in both modes. The largest loss is 0.592 ns on ``scan_in``, and
in shift mode 0.583 ns on the reset pins, which drive every register's reset in that mode and are timed against the
8.333 ns of ``constraints/afft_common.sdc``. The selftest rejected the copy whose fill the extraction ignores, a
negative functional setup slack with fill and a negative shift hold slack with fill.

The same study in both modes ran once on the low-power stepping's layout (``make fill-cost FILL_REVISION=afft_lp``),
which run 29 had timed in functional mode only. Its functional figures equal run 29's, and in shift mode the worst
setup slack at slow fell from +2.094 to +1.634 ns and the worst hold slack at fast from +0.078 to +0.071 ns, so the
stepping's margin covers the fill in shift mode too.

2. IR Drop at Eight Offsets
===========================

The derivative keeps the released height, so the accepted SoC strap pitch of 1,600 um leaves one strap of each rail
across the die, and the drop depends on where it falls. ``make ir-offset-sweep IR_REVISION=afft_1024`` moved VDD's
strap across one pitch in eighths from the south edge, with VSS's half a pitch later, wrapped to the die.
``scripts/power_feeds.py`` wrote the feed points from the derivative's routed DEF of run 32 for each offset, and the
sign-off command's IR check ran alone at each, with the workload's power of the derivative, at four threads beside
other runs, about 6 minutes each.

The first sweep stopped at offset 0.375, where VSS's only strap would lie at 1,400 um, beyond the die's 1,239.84 um,
and the feed points were refused. The sweep now reports such an offset as leaving that rail unfed and takes the worst
drop over the offsets that feed both rails (commit ``f0c4edd``). Its summary
line was this.

.. code-block:: text

   ir-offset-sweep: worst drop at 1600 um over 6 offsets with a strap of each rail on the die: VSS 0.677 %
   (build/signoff/ir_sweep_afft_1024/offset_0.25.txt); 2 offsets leave a rail unfed

The drop of each rail at each offset is given in the integration notes, Section 12.3. Wherever both rails have a
strap on the die the drop stays between 0.247% and 0.677%, far inside the 3% a rail. Offsets 0.375 and 0.875 leave
VSS and VDD with no strap on the die, so at 1,600 um the SoC must place its straps to cross the die with both rails.

3. Hand-off Views
=================

``make handoff`` built the derivative's views (GDS, LEF, Liberty at three corners, SPEF at sign-off's capacitance,
netlists and numeric constraints) from the layout of run 32, with the 1024-word macro's views, at commit ``50709b7``.
The abstract comparison across the move of the east edge passed against ECO 3's LEF:

.. code-block:: text

   compare_lef: build/handoff/afft_1024/afft.lef: MACRO afft: SIZE 3624.0000 BY 1239.8400 in the reference,
   3361.9200 BY 1239.8400 in the other, east edge moved in by 262.0800
   compare_lef: build/handoff/afft_1024/afft.lef: north 132, south 139, west 129, east 0 signal pins and 2 power and
   ground pins compared
   compare_lef: build/handoff/afft_1024/afft.lef agrees with build/handoff/eco3/afft.lef across the move of the east edge

The first comparison failed on one VSS strap of ECO 3's at x = 3359.06 um, inside the derivative's die but east of its
core, where the derivative's grid ends. The comparison now lets the reference's supply shapes within the core margin
(20.16 um) of the new edge go, and still fails on any other missing or added shape. ``make
handoff-east-edge-selftest`` rejects a north pin moved by 0.48 um and a VDD strap added beyond the core.

The stand-alone timer, given only a copy of the hand-off folder, gave every figure within 4.0 ps of the hand-off
reports (limit 5 ps), 1.4 ps at slow, 4.0 ps at typ and 2.2 ps at fast. The hand-off's worst slack of each mode and
corner equals sign-off's of run 32 within 1 ps (integration notes, Section 12.2). The same ``make handoff`` failed on
the stepping's stand-alone check as before, 0.3915 against 0.386 ns on the ``s_axis`` input hold at slow, which stays
listed under ``handoff-standalone-afft_lp``.

4. Not Checked
==============

The fill copy was timed but not checked for DRC. Offsets between the eighths were not run. The hand-off timing models
describe functional mode only, as on every revision.
