.. ----------------------------------------------------------------------------
.. README.rst    Table of the afft implementation runs
.. ----------------------------------------------------------------------------

=================
Delaine-AFFT Runs
=================

1. Run Table
============

Every run that decided something is listed in the following table, with its record. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% derate and the specification's uncertainty. A dash marks a figure that the stage does
not give.

==== ================== =========== ================ ======== ======= ======== ======== ===== ============= =========
Run  Stage reached      Commit      Clocks           WNS ns   TNS ns  Hold ns  Overflow DRC   Cells         Area um2
==== ================== =========== ================ ======== ======= ======== ======== ===== ============= =========
01   synthesis          ``c56f64f`` ideal            --       --      --       --       --    40,050        727,906
02   detailed placement ``3a74d01`` ideal            +0.840   0.000   --       --       --    47,422        915,065
03   GDS                ``ea24a07`` propagated       +1.176   0.000   +0.082   0        0     50,284        954,017
04   whole sign-off     ``a190e5e`` propagated       +1.176   0.000   +0.082   0        0     50,276        954,017
05   make signoff, PASS ``8fc691c`` propagated       +1.093   0.000   +0.079   0        0     49,992        962,131
06   release bars, PASS ``893dd3c`` propagated       +1.093   0.000   +0.079   0        0     49,992        962,131
07   IR drop sweep      ``fc78616`` --               --       --      --       --       --    --            --
08   ECO 1, PASS        ``ef56d88`` propagated       +1.093   0.000   +0.079   0        0     50,004        962,240
09   ECO 2, PASS        ``ef56d88`` propagated       +1.094   0.000   +0.079   0        0     50,086        962,991
10   make signoff, all  ``2162107`` propagated       +1.093   0.000   +0.079   0        0     49,992        962,131
11   extra DRC rules    ``893dd3c`` --               --       --      --       --       0     49,992        962,131
12   ECO 3, metal only  ``7b4fe70`` propagated       +1.094   0.000   +0.079   0        0     50,086        962,991
13   extra DRC, ECOs    ``c2da6ab`` --               --       --      --       --       0     50,086        962,991
14   hand-off views     ``4e5769f`` propagated       +1.093   0.000   +0.079   --       --    --            --
15   make signoff, all  ``c2da6ab`` propagated       +1.093   0.000   +0.079   0        0     49,992        962,131
16   grade schedule     ``ea7a28f`` --               --       --      --       --       --    --            --
17   grade, PASS        ``7b0d967`` propagated       +0.649   0.000   +0.058   0        0     55,246        1,000,730
18   fill cost          ``7b0d967`` propagated       +0.373   0.000   +0.074   --       --    55,246        1,000,730
19   extra DRC, grade   ``7b0d967`` --               --       --      --       --       0     55,246        1,000,730
20   make signoff, all  ``7b0d967`` propagated       +1.093   0.000   +0.079   0        0     49,992        962,131
21   derivative routed  ``db33ac7`` propagated       +1.251   0.000   +0.056   0        0     51,532        975,688
22   derivative IR      ``db33ac7`` --               --       --      --       --       --    --            --
23   derivative fill    ``db33ac7`` propagated       +1.100   0.000   +0.047   --       --    51,532        975,688
24   extra DRC, deriv.  ``db33ac7`` --               --       --      --       --       0     51,532        975,688
25   make signoff, all  ``b8c8478`` propagated       +1.093   0.000   +0.079   0        0     49,992        962,131
26   ECO 3 power        ``be803a0`` propagated       --       --      --       --       --    50,086        962,991
27   lp layout, PASS    ``797d0e8`` propagated       +0.911   0.000   +0.077   0        0     51,541        975,590
28   derivative IR offs ``db3f6df`` --               --       --      --       --       --    --            --
29   lp fill, hand-off  ``5859ef2`` propagated       +0.751   0.000   +0.071   --       --    51,541        975,590
30   extra DRC, lp      ``33208db`` --               --       --      --       --       0     51,541        975,590
31   make signoff, all  ``40bd015`` propagated       +1.093   0.000   +0.079   0        0     49,992        962,131
32   1024 routed, PASS  ``b0fd5b6`` propagated       +0.840   0.000   +0.067   0        0     48,886        915,869
33   1024 fill, views   ``50709b7`` propagated       +0.631   0.000   +0.068   --       --    48,886        915,869
34   extra DRC, 1024    ``b0fd5b6`` --               --       --      --       --       0     48,886        915,869
35   make signoff, all  ``bf3cdfe`` propagated       +1.093   0.000   +0.079   0        0     49,992        962,131
36   ECO 4, metal only  ``24f6d22`` propagated       +0.840   0.000   +0.066   0        0     48,886        915,869
37   extra DRC, ECO 4   ``9b2c1d2`` --               --       --      --       --       0     48,886        915,869
38   1024 review items  ``24f6d22`` --               --       --      --       --       --    48,886        915,869
39   make signoff, all  ``c5fb676`` propagated       +1.093   0.000   +0.079   0        0     49,992        962,131
40   rebuild, ECO 4 IR  ``6e9b086`` propagated       +1.093   0.000   +0.079   0        0     49,992        962,131
41   all laid out again ``cb4741b`` propagated       +1.319   0.000   +0.082   0        0     51,151        965,045
42   ECO 3, hand-off    ``d7dd296`` propagated       +1.320   0.000   +0.080   0        0     51,241        965,918
43   relaid, 4 signed   ``4250818`` propagated       +0.992   0.000   +0.093   0        0     51,254        966,375
44   5 signed, hand-off ``51d8fb8`` propagated       +1.161   0.000   +0.046   0        0     51,521        971,555
45   narrow fill        ``375c3d4`` propagated       +1.161   0.000   +0.046   0        0     51,521        971,555
==== ================== =========== ================ ======== ======= ======== ======== ===== ============= =========

Cells and area count standard cells only, without fill and without the eight SRAMs (1,200,819 um2). From run 03 on,
setup is the worst at the slow corner and hold the worst over the slow, typical and fast corners, from the sign-off
command's extraction. The DRC column counts the router's violations, and from run 04 on also the kit's DRC markers. Runs
10 and 15 list the base revision, and their records give the figures of the other revisions. Run 14 gives the
hand-off timing of the base revision. Run 13 ran ECO 2 at commit ``5ac4d56`` and ECO 3 at ``c2da6ab``, and lists
ECO 3's cells. Runs 16 to 19 are the 150 MHz speed grade's, whose slack is at a 6.666 ns period; run 18 gives the
grade with the SoC's metal fill, and run 20 lists the base revision of the release of all five revisions. Runs 21
to 24 are the narrow-slot derivative's in its 3624.00 x 945.00 um outline, and run 23 gives it with the SoC's fill.
Run 21's overflow column counts gcell edges short of tracks; 18 edges were over the adjusted capacity after repair.
Run 25 lists the base revision of the release of all six revisions. Runs 26 to 30 are the low-power stepping's
(run 26 ECO 3's power breakdown; run 29 gives the stepping with the SoC's fill), and run 31 lists the base
revision of the release of all seven. Runs 32 to 34 are the 1024-word derivative's in its 3361.92 x 1239.84 um
outline, whose area leaves out its four 1024x64 SRAMs (1,055,785 um2), and run 33 gives it with the SoC's fill. Run
35 lists the base revision of the release of all eight. Run 36 is ECO 4 on the 1024-word derivative's routed database,
run 37 the kit's extra DRC rules on its GDS, and run 38 the derivative's latency and row gate checks, its clock
spread, the cause of run 32's loss between attempts and the stepping's hand-off timing. Run 39 lists the base revision of the release
of all nine, and run 40, the same release's records rebuilt on a replaced machine, lists it too and gives ECO 4's
drop over eight strap offsets and its power breakdown. Run 41 lists the base revision after the register reset and
pin skew faults were mended, and run 42 lists ECO 3, laid out again on that base, and gives the hand-off of the final
layouts. Run 43 lists the base revision laid out again after the frame start fault that a clock reset ending just
before the register reset left, and gives the other revisions that it signed off in its record. Run 44 lists the
narrow-slot derivative laid out again with a wider repair margin, and gives the other four revisions that it signed
off, the own checks of every revision and the hand-off views in its record.

2. Records
==========

* ``01_first_synthesis.rst``: cell count and area of the first synthesis against the plan, and the outline.
* ``02_first_placement.rst``: placed timing with ideal clocks, and the read-capture strips.
* ``03_routed_flow.rst``: scan, clock tree, routing and GDS, and the first slack run.
* ``04_first_whole_signoff.rst``: the first whole sign-off run, its two failures and their fixes.
* ``05_make_signoff.rst``: ``make signoff`` at the RTL freeze, SIGNOFF PASS.
* ``06_release_base.rst``: the release bars on the base revision, SIGNOFF PASS.
* ``07_supply_margin.rst``: static IR drop at SoC strap pitches of 100 to 1,600 um.
* ``08_eco1_rounding.rst``: ECO 1, round half to even, on the routed base database.
* ``09_eco2_overflow.rst``: ECO 2, the sticky overflow flag, on the routed ECO 1 database.
* ``10_release_signoff.rst``: release 1.0, ``make signoff`` with the release bars on all three revisions from a clean checkout.
* ``11_extra_drc.rst``: the kit's extra DRC rules on the routed base GDS.
* ``12_eco3_interrupt.rst``: ECO 3, the overflow interrupt and ``ID`` 0x4146_0102, in metal only on ECO 2's database.
* ``13_extra_drc_changed.rst``: the kit's extra DRC rules on the GDS of ECO 2 and ECO 3.
* ``14_handoff_views.rst``: hand-off views that stand alone and agree with sign-off.
* ``15_release_1_1.rst``: release 1.1, ``make signoff`` with the release bars on all four revisions from a clean checkout.
* ``16_grade_read_schedule.rst``: the speed grade's corner-turn read schedule, output clock gate and access check.
* ``17_grade_timing.rst``: the speed grade's timing closure at 150 MHz, attempts and final sign-off.
* ``18_fill_cost.rst``: timing of the grade and of ECO 3 with the kit's metal fill.
* ``19_extra_drc_grade.rst``: the kit's extra DRC rules on the speed grade's GDS.
* ``20_release_1_2.rst``: release 1.2, ``make signoff`` with the release bars on all five revisions from a clean checkout.
* ``21_narrow_layout.rst``: the narrow-slot derivative's placement, congestion, routing and sign-off.
* ``22_narrow_ir_sweep.rst``: the derivative's static IR drop at SoC strap pitches up to 940 um.
* ``23_narrow_fill.rst``: timing of the derivative with the kit's metal fill.
* ``24_extra_drc_narrow.rst``: the kit's extra DRC rules on the derivative's GDS.
* ``25_release_1_3.rst``: release 1.3, ``make signoff`` with the release bars on all six revisions from a clean checkout.
* ``26_eco3_power_breakdown.rst``: ECO 3's power by cell kind and register group, with load rates.
* ``27_lp_layout.rst``: the low-power stepping's layout, power by measure and sign-off.
* ``28_narrow_ir_offsets.rst``: the derivative's static drop at a 940 um pitch over eight strap offsets.
* ``29_lp_fill_handoff.rst``: the stepping with the kit's metal fill, and its hand-off views.
* ``30_extra_drc_lp.rst``: the kit's extra DRC rules on the stepping's GDS.
* ``31_release_1_4.rst``: release 1.4, ``make signoff`` with the release bars on all seven revisions from a clean checkout.
* ``32_d1024_layout.rst``: the 1024-word derivative's first synthesis, two attempts at global route, layout and sign-off.
* ``33_d1024_fill_ir_handoff.rst``: the derivative with the kit's metal fill in both modes, its drop at eight offsets of
  the SoC's straps, and its hand-off views.
* ``34_extra_drc_1024.rst``: the kit's extra DRC rules on the derivative's GDS.
* ``35_release_1_5.rst``: release 1.5, ``make signoff`` with the release bars on all eight revisions from a clean checkout.
* ``36_eco4_framing.rst``: ECO 4 in metal only on the 1024-word derivative, its stage report, layers, failures on the
  way and sign-off.
* ``37_extra_drc_eco4.rst``: the kit's extra DRC rules on ECO 4's GDS.
* ``38_d1024_review_items.rst``: the derivative's latency and eight-row gate checks, its clock spread, the cause of run
  32's loss between attempts, and the stepping's hand-off timing.
* ``39_release_1_6.rst``: release 1.6, ``make signoff`` with the release bars on all nine revisions from a clean checkout.
* ``40_release_check_eco4_supply.rst``: release 1.6's records rebuilt on a replaced machine with the release bars, the
  gate check's pipeline selftest, and ECO 4's IR offset sweep and power breakdown.
* ``41_register_reset_and_skew.rst``: the frame start held from the register reset, the pin skew between the clocks
  in the constraints, and all nine revisions laid out and signed off again.
* ``42_eco3_final_base.rst``: ECO 3's metal-only stage on the final base, ECO 4's stage again, the sign-off on a
  replaced machine and the hand-off of the final layouts.
* ``43_clk_reset_before_register_reset.rst``: the frame start when the clock reset ends just before the register
  reset, every revision laid out again, ECO 4's stage on the new derivative, and the stepping's hand-off timing.
* ``44_signoff_of_relaid_revisions.rst``: the sign-off of the five revisions that run 43 left, the narrow-slot
  derivative's repair margin, the floorplan check on ECO 2's flag flops, the hand-off timed without the router's
  joint-input correction, and the own checks and pictures of the current layouts.
* ``45_narrow_metal2_fill.rst``: the cause of the narrow-slot derivative's Metal2 fill below the kit's density, the
  fill study's shapes for narrow gaps, every current fill study again, and the integration notes' hand-off timing of
  the current layouts.

The pictures ``afft_placed.png`` and ``afft_routed.png`` are made by ``make picture routed-picture``,
``afft_150_placed.png`` and ``afft_150_routed.png`` by ``make grade-picture grade-routed-picture``,
``afft_narrow_placed.png`` and ``afft_narrow_routed.png`` by ``make narrow-picture narrow-routed-picture``,
``afft_lp_placed.png`` and ``afft_lp_routed.png`` by ``make lp-picture lp-routed-picture``, ``afft_1024_placed.png``
and ``afft_1024_routed.png`` by ``make d1024-picture d1024-routed-picture``, and ``afft_eco3_change.png`` and
``afft_1024_eco4_change.png`` by ``make eco3-picture eco4-picture``. The pictures are of the current layouts: the base's, the stepping's
placed picture and the two change pictures from run 43, the others from run 44. The congestion maps ``afft_congestion.png`` (the base revision's first layout), ``afft_narrow_congestion_1.png``
(run 21's attempt), and ``afft_1024_congestion_1.png`` and ``afft_1024_congestion_2.png`` (run 32's two attempts)
are made by ``make congestion-map``, ``make narrow-congestion-map`` and ``make d1024-congestion-map``.
