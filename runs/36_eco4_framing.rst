.. ----------------------------------------------------------------------------
.. 36_eco4_framing.rst    ECO 4, framing cause, in metal only on afft_1024
.. ----------------------------------------------------------------------------

==================================================
Run 36: ECO 4, Framing Cause in Metal on afft_1024
==================================================

1. Change
=========

``afft_1024_eco4`` is the 1024-word derivative with ``STATUS`` bit 5 as ``FRAMING`` and ``ID`` 0x4146_0103
(datasheet, Section 21). ``eco/eco4_framing.patch`` changes the RTL, the design description and the port and
register description, and ``eco/eco4_bench.patch`` the revision's copy of the bench. The stage ``make eco4`` rewires
the derivative's routed database of run 32 (the layout of ``b0fd5b6``) in metal only. The figures below come from
commit ``c5fb676``, whose stage outputs equal those of ``24f6d22``.

2. Stage
========

``eco/eco4_framing.tcl`` picks the cause site nearest the beat counter (``band_4_3``, 186.3 um from the counter's
middle) and the west strip's site level with ``ERROR`` (``band_0_2``), finds the nets to tap by function
(``eco/eco4_functions.txt``), rewires the spares and writes the changed connections. ``scripts/eco_metal.py`` and
``eco/eco_metal_route.tcl`` route the touched nets on Metal1 to Metal3, with the wiring of a window of 1,822 x 496 um
around the change held, and splice them back. The stage's report (``build/afft_1024_eco4/flow/reports/eco.rpt``)
gives the following new nets, at slow.

.. code-block:: text

   net                       length um     cap pF      slew ns
   eco4_cause_d                   13.0     0.0042        0.135
   eco4_cause_n                 1915.6     0.2167        0.712
   eco4_framing_d                 15.6     0.0053        0.172
   eco4_framing_hold_n             7.7     0.0038        0.179
   eco4_id_read                   17.5     0.0050        0.166
   eco4_id_select_n               11.5     0.0045        0.197
   eco4_read_bit0                402.1     0.0713        0.456
   eco4_read_bit5                 97.5     0.0194        0.140
   eco4_status_read               11.0     0.0045        0.095

Every tapped net keeps 8 loads or fewer (the reset leaf ``net6752`` has 8, ``net10460`` 7, the ``STATUS`` select 6).
The slack through each spare used is given in the following table in ns, from the stage's extraction.

=============================== =========== =========== ========== ==========
Spare                           Setup slow  Setup fast  Hold slow  Hold fast
=============================== =========== =========== ========== ==========
``band_4_3`` flop (cause)       +4.576      +6.665      +1.050     +0.376
``band_4_3`` ``inv_2``          +6.308      +7.328      +1.062     +0.430
``band_0_2`` flop (FRAMING)     +4.818      +6.823      +0.746     +0.275
``band_0_2`` ``a21o`` (bit 5)   +4.538      +6.659      +0.196     +0.111
``band_0_2`` ``or2`` (bit 0)    +2.279      +5.795      +1.669     +0.634
=============================== =========== =========== ========== ==========

The layer comparison (``reports/eco_layers.txt``) gives changed shapes on Metal1 (36 removed, 41 added), Via1 (23,
31), Metal2 (122, 282), Via2 (30, 102) and Metal3 (54, 288), and none on Via3, Metal4, Via4 or Metal5. The
revision's new masks are therefore Metal1, Via1, Metal2, Via2 and Metal3. The picture
``runs/afft_1024_eco4_change.png`` (``make eco4-picture``) shows the new nets by layer (Metal1 blue, Metal2 red,
Metal3 green) over the window, with the cells on them as squares and column 0's north macro in grey.

3. What Failed on the Way
=========================

The first edit tapped the clk reset tree at the nearest net with room, which for the flag flop was an inner net that
also feeds the input beat clock gate's enable. The flow's worst setup fell from +0.854 to +0.543 ns on that enable
(run 38 gives why that path is tight). The stage now taps only leaves that drive reset pins alone, and the worst
setup stayed at +0.854 ns.

The first sign-off run failed the equivalence and rtl checks. The checkers found no partner for the two spare flops,
so read bit 5, which takes ``FRAMING``, differed. Each spare flop's output net now takes its register's name
(``u_input.stream_framing``, ``u_regs.framing_flag``), by which the checks pair them. The next run paired every
register and still failed on the cause register. The net search had matched its 4,096 random vectors with a net that
carries ``tlast`` against position or a missing frame-start ``tuser`` (``_05418_``), since the frame-start term is
rare in random values. ``scripts/eco_nets.py`` now proves each match over every value of its inputs, which rejects
that net (``matches the vectors but is not equal over its 20 inputs``) and keeps the inverse compare ``_05417_``, and
the cause became a NOR of the inverted kept beat and the inverted compare. Both checks then passed.

The revision's bench first listed 13 runs, and the design check allows 12. Run ``framing`` now repeats run
``stream_error`` in full, then applies a core reset that keeps the bench's models in step, and then runs its own
cases, as run ``interrupt`` repeats run ``overflow``.

4. Sign-Off
===========

``signoff run signoff/afft_1024_eco4.toml --record`` at commit ``24f6d22`` (with the final bench) gave SIGNOFF PASS
with 30 checks passing and wrote the revision's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 182 s
   PASS  frozen       15 of 15 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  rtl          7 of 7 items passed, 459 s
   PASS  gatesim      24 of 24 items passed, 829 s
   PASS  mutants      2 of 2 items passed, 747 s
   PASS  drc          3 of 3 items passed, 634 s
   PASS  lvs          10 of 10 items passed, 578 s
   figures: setup_slack_ns=0.84014 hold_slack_ns=0.066308 power_mw=34.751 synth_cells=39694
   SIGNOFF PASS afft_1024_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in ports, pins, pin order, outline, clock tree, placement and base layers and on
Via3 to TopMetal2, with cells added, removed, resized and moved all 0 and 34 nets rerouted. The figures against the
derivative's are given in the following table.

=============================== ============ ================
Figure                          afft_1024    afft_1024_eco4
=============================== ============ ================
Setup, func, slow (ns)          +0.840       +0.840
Hold, func, fast (ns)           +0.067       +0.066
Setup, shift, slow (ns)         +2.494       +2.367
Power (mW)                      34.75        34.751
Placed cells                    48,886       48,886
Synthesized cells               38,795       39,694
Coverage, lines and branches    99.6%, 98.2% 99.6%, 98.2%
Mutants, all and control        29/30, 19/20 29/30, 19/20
=============================== ============ ================

The shift-mode setup at slow fell to +2.367 ns on the ``FRAMING`` flop's reset pin, which in shift mode is driven from
``rst_n`` through the reset bypass and is timed against 8.333 ns. The synthesized cell count is that of the patched
RTL's own synthesis, which the equivalence check compares the routed netlist with. The mutant check's survivors are
the two of the derivative.

The own checks ran on the routed revision with the derivative's settings and all passed: the four-state reset check,
the former's gate check (12 of 12 runs), scan shift on all eight chains (843 flops on ``axil_clk`` and 1,086 or
1,087 on each ``clk`` chain, as on the derivative), the floorplan and pin checks with both used sites named
(``band_4_3`` and ``band_0_2``, 28 of 28 sites), the clock report, the derivative's gate check on the revision (12
of 12 runs, 0 faults), the input compare (4 of 4 seeds) and the multiplexer check. The clock report gives the two
spare flops' arrivals in the following lines.

.. code-block:: text

   register                   clock           ns  to mean      x um      y um    setup     hold   leaf
   spare_band_4_3_flop        clk          2.253   -0.072   1639.44   1101.87    4.881    0.383   clknet_leaf_35_clk
   spare_band_0_2_flop        clk          2.296   -0.028     38.64    780.57    4.695    0.196   clknet_leaf_48_clk

``make eco4-framing`` passed the directed run on the revision and failed it on the derivative's RTL (62 errors, 30 on
``FRAMING``), and ``make eco4-framing-mutants`` failed the run with each of the five mutants on ``FRAMING``.

5. Hand-Off
===========

``make -k handoff`` built the revision's views. Its abstract agrees with the derivative's (``compare_lef``: 3361.92
by 1239.84 um, 402 pins, 664 pin shapes), and the stand-alone timer gives every figure within 4.0 ps of the views'
timing summaries. The hand-off timing gives +0.840 ns of setup at slow and +0.066 ns of hold at fast in functional
mode. The make stops on the stepping's stand-alone check, as it has since run 29.

6. Metal Fill
=============

``make eco4-fill-cost FILL_REVISION=afft_1024_eco4 THREADS=4`` filled a copy of the revision's routed layout with the
kit's fill shapes, taken as grounded wires, and timed it in both modes. Wire capacitance rose by 18.10%, and every
slack stayed positive.

.. code-block:: text

   mode   check  corner    no fill      fill    change  endpoint with fill
   func   setup  slow       0.8400    0.6311   -0.2089  u_phase_corr.imag_cosine_high_s4[22]$_DFF_P_/D
   func   hold   fast       0.0660    0.0678   +0.0018  m_axis_tdata[116]
   shift  setup  slow       2.3657    1.7732   -0.5925  spare_band_0_2_flop/RESET_B
   shift  hold   fast       0.0660    0.0678   +0.0018  m_axis_tdata[116]

The functional figures equal the derivative's of run 33. In shift mode the worst end is the ``FRAMING`` flop's reset
pin, +1.773 ns with fill against the derivative's +1.912 ns.
