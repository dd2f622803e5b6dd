.. ----------------------------------------------------------------------------
.. 29_lp_fill_handoff.rst    Low-power stepping's fill cost and hand-off views
.. ----------------------------------------------------------------------------

==================================================
Run 29: afft_lp, Fill Cost and Hand-off Views
==================================================

1. Fill Cost
============

``make fill-cost FILL_REVISION=afft_lp`` ran at commit ``5859ef2`` as one of the own checks of the record run of run
27's layout (``make signoff-revision-afft_lp SIGNOFF_FLAGS=--record``, which passed every own check). It filled a copy
of the routed layout with the kit's fill shapes at their least spacing, 41 to 53% on Metal1 to Metal5 and 41 and 46%
on TopMetal1 and TopMetal2, taken as grounded wires of VSS, and timed it with sign-off's capacitance factors.

.. code-block:: text

   corner     nets    no fill       fill     rise
   slow      51902    593.672    697.121   17.43%
   check  corner    no fill      fill    change  endpoint with fill
   setup  slow       0.9109    0.7506   -0.1603  u_fft.g_butterfly[0].u_butterfly.real_low[22]$_DFF_P_/D
   hold   fast       0.0774    0.0712   -0.0062  u_fft.g_butterfly[0].u_butterfly.a_product[9]$_DFF_P_/SCD
   fill_report: the fill is seen by the extraction, meets the kit's density limits and leaves every slack positive

Every port group kept a positive setup and hold slack; the largest loss was 0.639 ns on ``scan_in`` in functional
mode, where it is not used, and 0.291 ns on ``s_axis_tready``. The stepping's setup slack of +0.911 ns covers the
fill with 0.751 ns left, so no cell was sized down for power.

2. Hand-off Views
=================

``make handoff`` built the stepping's views at commit ``5859ef2`` (the rules that build them are those of the
released revisions, with the stepping's flow folder): GDS, LEF, Liberty at three corners, SPEF at sign-off's
capacitance, netlists and numeric constraints. The abstract comparison passed against ECO 3's and the base's LEF:

.. code-block:: text

   compare_lef: build/handoff/afft_lp/afft.lef agrees with build/handoff/eco3/afft.lef: afft 3624.0000 BY 1239.8400, 402 pins, 685 pin shapes
   compare_lef: build/handoff/afft_lp/afft.lef agrees with build/handoff/base/afft.lef: afft 3624.0000 BY 1239.8400, 402 pins, 685 pin shapes

The hand-off timing equals sign-off's within 1 ps at every mode and corner (setup +0.911 ns at slow, hold +0.077
ns at fast in both modes). The stand-alone check, a timer given only a copy of the hand-off folder, agreed within
4.7 ps at typ and 1.5 ps at fast, and failed at slow in both modes on one figure:

.. code-block:: text

   FAIL s_axis input hold          0.3915    0.386   0.0055
   handoff_standalone: 1 figures differ from timing/func_slow.txt by more than 5.0 ps

The path runs from ``s_axis_tdata[96]`` through the beat register's kept load-enable multiplexer
(``sg13g2_a22oi_1``) and an inverter to ``u_input.beat_data[96]``. Both timers give the same capture clock (within
0.7 ps), the same load and the same delay at the multiplexer, but at its output the timer on the netlist carries a
slew of 0.1203 ns and the router's timer on the routed database 0.1040 ns, so the inverter after it takes 74.4 ps
against 70.2 ps. The two timers merge the slews of a multi-input cell's arcs differently on the early path. That is
a difference between the two timers, not between the views, and it is the likely cause of the released revisions'
gap of up to 3.4 ps, which had not been found. The limit of 5 ps was not changed, so ``make handoff`` fails on the
stepping, and this is listed as open in the README.

3. Not Checked
==============

The stepping's shift mode was not timed with fill. No DRC was run on the filled copy. The IR sweep at sparser SoC
straps was not run on the stepping.
