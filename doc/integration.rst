.. ----------------------------------------------------------------------------
.. integration.rst    Integration notes for the afft block
.. ----------------------------------------------------------------------------

==============================
Delaine-AFFT Integration Notes
==============================

1. Placement in the SoC
=======================

The block is a flat hardened macro in a long, narrow strip between the Doppler processor to the north and the
detection block to the south. The input stream pins lie on the north edge over the gap between the two northern SRAM
pairs, the output stream pins on the south edge over the southern gap, and the AXI4-Lite, interrupt, clock, reset
and scan pins on the west edge. No signal crosses the block from north to south over a macro, because the macros
block Metal1 to Metal4 and the grid takes TopMetal1.

2. Clocks
=========

``clk`` (120 MHz, 150 MHz in the speed grade of Section 9) and ``axil_clk`` (60 MHz, 75 MHz) come from one source,
and ``axil_clk`` is its synchronous divide-by-two, with rising edges aligned to every second rising edge of ``clk``. The block times the paths between them as
synchronous paths. The SoC must hold the skew between the two clock pins within 100 ps at every corner, and the
constraints carry that figure as extra inter-clock uncertainty. No asynchronous clock enters the block.

3. Resets
=========

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time, together or alone, while their clocks run. Each
is synchronized inside the block in both directions, so ``rst_n`` takes effect two ``clk`` edges after the pin falls and
ends two edges after it rises, and ``axil_rst_n`` takes effect and ends three ``axil_clk`` edges after the pin's edge. A reset of ``clk`` alone drops the data in the block, and the Doppler processor may keep
sending: the input discards beats until the next frame start. A reset of ``axil_clk`` alone leaves the stream running
with the configuration it had, and ``CTRL.ENABLE`` must be set again before the next frame can start.

4. Power
========

The block's supply pins are its TopMetal1 straps, VDD and VSS. Nothing of the block is drawn on TopMetal2, which the
SoC uses for its own grid. The block is flat, so it takes the whole static IR-drop budget of 3% per rail. The drop is
measured with feed points where the SoC's TopMetal2 straps are assumed to cross the block's TopMetal1 straps, at the
pitch given in the following table.

=============================== ===========================================
Item                            Assumed by the block
=============================== ===========================================
SoC TopMetal2 straps            horizontal, VDD and VSS alternating
Pitch of one rail's straps      100 um
Via stack to TopMetal1          at every crossing of a strap of its own net
=============================== ===========================================

The sign-off of every revision uses these feed points. The static drop of the routed base revision at sparser SoC
straps is given in the following table, from the sign-off command's IR check with the workload's activity (run 07).
The first rail's straps lie a quarter pitch and the second rail's three quarters of a pitch from the south edge of the
die, so at 1,600 um one strap of each rail crosses the block, VDD at 400 um and VSS at 1,200 um.

========= ============== ============== ============
Pitch um  Feed points    VDD drop %     VSS drop %
========= ============== ============== ============
100       611, 576       0.092          0.078
200       282, 288       0.093          0.084
400       141, 144       0.138          0.124
600       94, 96         0.172          0.177
800       94, 48         0.258          0.290
1,200     47, 48         0.465          0.502
1,600     47, 48         0.371          0.752
========= ============== ============== ============

The block therefore accepts a pitch of up to 1,600 um for each rail, that is one TopMetal2 strap of each rail across
its height, within its 3% per rail. The drop then depends on where the strap crosses, and the figures hold for the
positions given. A pitch above 1,650 um can leave a rail with no strap across the block at these offsets.

5. Timing at the Ports
======================

Every port is registered inside the block. The SoC may use 3.3 ns of each ``clk`` cycle outside the block on the input
stream, 3.8 ns on the output stream, and 8.3 ns of each ``axil_clk`` cycle on the AXI4-Lite ports and ``irq``, in both
directions, counted from the mean clock arrival at the block's registers. The constraints model each input as driven by
``sg13g2_buf_4`` and each output as loaded by 20 fF.

6. Test
=======

Scan is full, with eight chains: chain 0 on ``axil_clk`` and chains 1 to 7 on ``clk``. In shift mode ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 25 MHz. ``scan_mode`` also selects the reset pins in place of the reset
synchronizers, so the tester holds ``rst_n`` and ``axil_rst_n`` high during shift and capture.

7. Hand-off Views
=================

The block is handed to the SoC as a set of views of one routed revision, each written from the same routed database.
``make handoff`` writes the views of the three delivered revisions (Section 8): the base revision under
``build/handoff/base``, the changed revision, which holds ECO 1 and ECO 2, under ``build/handoff/eco``, and its
stepping ECO 3 under ``build/handoff/eco3``, and those of the speed grade (Section 9) under
``build/handoff/afft_150``. Every revision's abstract must agree with the base's in its size and in every pin's name,
direction, use, layer and shapes, and the grade's with ECO 3's as well, so that the SoC's floorplan and routing stay
valid for all of them. ``make handoff`` compares the abstracts and fails if one differs.

7.1 Views
---------

The hand-off of a revision holds the views in the following table, where CORNER is slow, typ or fast and MODE
is func or shift. Each folder can be read without the project and without the sign-off installation.

=================== ====================================== =====================================================
View                File                                   Made from
=================== ====================================== =====================================================
Layout              ``afft.gds``                           The routed DEF with the kit's cell and SRAM layouts,
                                                           streamed by KLayout
Abstract            ``afft.lef``                           The routed database, by the router
Netlist             ``afft.v``                             The routed database, fill cells left out
Netlist with supply ``afft_pg.v``                          As above, with the VDD and VSS connections
Timing model        ``lib/afft_CORNER.lib``                One router run for each corner
Parasitics          ``spef/afft_CORNER.spef``              The routed DEF, extracted as sign-off extracts it and
                                                           scaled to the corner's capacitance
Constraints         ``constraints/afft_MODE_CORNER.sdc``   The project's mode file and common file, with every
                                                           port delay written as a number
Timing summary      ``timing/MODE_CORNER.txt``             The router's timer on the hand-off SPEF and
                                                           constraints, one run for each mode and corner
Timing table        ``timing/summary.md``                  The timing summaries of every mode and corner
Layer density       ``density.txt``                        The layout, by ``make handoff-density``
=================== ====================================== =====================================================

The netlists hold 50,000 instances, the eight SRAMs among them. The 159,996 fill cells have no logic and are
left out of both netlists, but they remain in the layout.

7.2 Abstract
------------

The macro ``afft`` is 3,624 um by 1,239.84 um. Its 400 signal pins are Metal4 shapes on the north and south edges
(271 pins) and Metal3 shapes on the west edge (129 pins), as described in section 1. Every signal pin that the
block reads or drives carries the antenna figures of the net behind it, so the SoC's antenna check can count the
block's gates. The ten AXI4-Lite input bits that the block does not read have none. VDD and VSS are the block's
TopMetal1 straps, 2.2 um wide, running over the full height at a pitch of 75.6 um for each net.

Every layer that the block uses, Metal1 to Metal5 and TopMetal1, is an obstruction over the whole outline. The
SoC can route only on TopMetal2 over the block, and it joins the supply straps from there.

7.3 Timing Models
-----------------

Each model describes the block as one Liberty cell at one corner. The cells' views are those of
``sg13g2_stdcell`` and the SRAMs' those of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, at the conditions in the following
table.

======= ==================== ==================== ========= ===========
Corner  Cells                SRAMs                Supply    Temperature
======= ==================== ==================== ========= ===========
slow    ``slow_1p08V_125C``  ``slow_1p08V_125C``  1.08 V    125 C
typ     ``typ_1p20V_25C``    ``typ_1p20V_25C``    1.20 V    25 C
fast    ``fast_1p32V_m40C``  ``fast_1p32V_m55C``  1.32 V    -40 C
======= ==================== ==================== ========= ===========

Note that the SRAMs' fast view is characterised at -55 C, while the cells' fast view is at -40 C. Each model is
written in a run that loads its corner alone. With several corners loaded, the timer gives the fast model
the slow corner's clock-to-output times, which would hide hold misses at the SoC.

The models are written in functional mode, with the clocks propagated through the routed clock tree, the
parasitics of the SPEF of the same corner and the hand-off constraints of that corner, so the arcs and the clock
tree path timing contain the block's clock tree. Recovery, removal and clock gating checks are enabled, as in
sign-off. The input drivers of the constraints are left out, because the timer would count the driver into every
arc of the model, and the SoC times its own drivers. At the slow corner the model gives ``clk`` a minimum period
equal to the period less the worst internal setup slack at hand-off, as given in Section 7.6.

7.4 Parasitics
--------------

The SPEF files are extracted from the routed DEF with OpenROAD's extraction and the kit's OpenRCX pattern rules,
in the same way as sign-off extracts them, so the typ file equals sign-off's. Couplings of 0.1 fF and more are
kept as couplings. The rules describe one process corner, and sign-off scales its capacitance for the slow and
fast corners. The hand-off SPEF carries the same scaling in its values, with the unit left at 1 pF, as given in
the following table for the base revision.

======= ============ ==================
Corner  Scale        Total capacitance
======= ============ ==================
slow    1.12         576.6 pF
typ     1.00         514.9 pF
fast    0.88         453.1 pF
======= ============ ==================

``make handoff`` checks the ratio of each file's total capacitance to the typ file's against its scale. Resistance
is not scaled. The router's own extraction is not used for the hand-off, because it gives 2.3% more capacitance
than the rules (526.9 pF at typ) and no couplings, which made the slow corner 75 ps pessimistic against sign-off
once scaled.

7.5 Constraints
---------------

One constraints file is handed off for each mode and corner. Each is generated by ``flow/handoff_sdc.tcl`` from
the project's mode file and ``afft_common.sdc``, and holds plain SDC commands only, with no ``source`` and no
procedure. The port budgets of section 5 count from the mean clock arrival at the block's registers. The
project's constraints find that arrival with the sign-off procedure ``at_mean_arrival``, which names the register
whose arrival lies nearest the mean as the reference pin, and the timer takes that pin's arrival late for a maximum
delay and early for a minimum one. The generated file takes the mean that the procedure computes in the routed tree
at that corner, derates it as the constraints derate the tree (1.05 late, 0.95 early), adds it to every input delay
and subtracts it from every output delay, and states the mean and the derates in its header. A delay that the
project sets for both checks (the reset inputs) becomes one line for each. The means differ between corners but
not between modes. Those of the current layouts' hand-off (run 44) are given in the following table in ns.

======= ============ ================= ============ ================= ============ =================
Corner  ``clk``,     ``axil_clk``,     ``clk``,     ``axil_clk``,     ``clk``,     ``axil_clk``,
        base         base              eco          eco               eco3         eco3
======= ============ ================= ============ ================= ============ =================
slow    2.1820       2.2768            2.1830       2.2796            2.1830       2.2797
typ     1.4211       1.4444            1.4216       1.4461            1.4216       1.4461
fast    0.9896       1.0028            0.9897       1.0038            0.9897       1.0038
======= ============ ================= ============ ================= ============ =================

7.6 Timing at Hand-off
----------------------

The worst slack at each mode and corner, as the hand-off views of the current layouts give it (run 44), is listed
in the following table in ns. No path fails, and ECO 3 gives the changed revision's figures.

===== ====== ========= ========= ========= =========
Mode  Corner Setup     Setup     Hold      Hold
             base      eco, eco3 base      eco, eco3
===== ====== ========= ========= ========= =========
func  slow   0.991     0.991     0.303     0.301
func  typ    2.670     2.670     0.172     0.173
func  fast   3.258     3.258     0.092     0.092
shift slow   2.948     2.947     0.303     0.301
shift typ    4.916     4.915     0.172     0.173
shift fast   6.014     6.014     0.092     0.092
===== ====== ========= ========= ========= =========

Sign-off of the same layouts (runs 43 and 44) gives each of the three revisions a worst setup slack of 0.992 ns and
a worst hold slack of 0.093 ns. Sign-off's figures at the other modes and corners are not recorded for the current
layouts. The timing models are written from the same SPEF and constraints. At the slow corner the ``clk`` minimum
period of the model is 7.342 ns on each of the three revisions, the period less the worst internal setup slack above,
and Sections 9 to 13 give the other revisions' figures. A Liberty model holds no internal hold check, so hold inside
the block rests on the timing above, and the models carry the hold arcs of the ports.

The time that the SoC can take outside the block on each port group in functional mode is given in the following
table. It is the budget of section 5 plus the group's least setup slack over the three corners, which falls at
the slow corner for every group. The hold slack is the least over the corners and falls at the fast corner.

=================== ========= ======== ============ ========== ============ ============ ============
Group               Direction Budget   Setup slack  Outside    Hold slack   Setup slack  Setup slack
                                       base         base       base         eco          eco3
=================== ========= ======== ============ ========== ============ ============ ============
``s_axis_*``        input     3.300    3.048        6.348      0.092        3.047        3.047
``s_axis_tready``   output    3.300    1.637        4.937      0.923        1.638        1.638
``m_axis_tready``   input     3.800    1.644        5.444      0.145        1.643        1.643
``m_axis_*``        output    3.800    3.055        6.855      0.186        3.055        3.055
``s_axil_*``        input     8.300    4.118        12.418     0.101        2.661        1.597
``s_axil_*``, irq   output    8.300    6.834        15.134     0.153        6.894        6.894
``scan_in``         input     3.300    3.414        6.714      0.101        3.413        3.413
``scan_out``        output    3.300    3.319        6.619      0.171        3.320        3.320
=================== ========= ======== ============ ========== ============ ============ ============

The longest AXI4-Lite input path inside the block takes 4.727 ns in the changed revision and 5.947 ns in ECO 3,
against 3.392 ns in the base revision, through the read-data logic that ECO 2 added. That leaves the group 2.661 and
1.597 ns of setup slack. The hold slacks of the three revisions differ by 1 ps at most.

``make handoff`` then copies each revision's hand-off folder to ``/tmp`` and times the copy with OpenROAD's
timer in a mount namespace in which the project's folders and the sign-off installation are empty. The timer
reads the copy's netlist, SPEF and constraints with the kit's LEF and Liberty views. At every mode and corner of
the three revisions, and of the other hand-off revisions, it reads the constraints without error and gives every port
group's setup and hold slack, and the worst slacks, within 3.2 ps of the copy's own timing summaries, against a limit
of 5 ps. The hand-off's constraints, timing models and timing reports are made with the router's correction for two
inputs of a gate switching together turned off, since neither this timer nor the sign-off's makes it. With that
correction on, a path through such a gate can read up to 31 ps less hold slack at hand-off than in the copy.
``make handoff-standalone-selftest`` shows that a copy whose constraints still source the sign-off procedure fails
in that timer.

7.7 Layer Density
-----------------

The block's GDS carries no metal fill, so the kit's density rules are not met by the block alone. The SoC fills
every layer over the block: Metal1 to Metal5, TopMetal1 and TopMetal2, and Activ and GatPoly. The block already
meets every maximum of the rules, which fill cannot repair. The densities of the base revision's own layers, as
``make handoff-density`` measured them at commit ``eaf400f`` (run 14), are given in the following table in
percent. A window is 800 um by 800 um and steps by 400 um, as in the kit's rules, with the last window of each row
and column on the die edge (27 windows). Material is drawing plus filler, less slits. The target fails if a layer
of the block exceeds a maximum, and ``make handoff-density-selftest`` shows that on a layout with a solid Metal2
window.

=========== ====== ======== ======== ============== ==============
Layer       Die    Window   Window   Die limits     Window limits
                   least    most
=========== ====== ======== ======== ============== ==============
Activ       30.9   28.2     34.8     35 to 55       25 to 65
GatPoly     24.1   22.0     30.3     at least 15    none
Metal1      24.6   17.2     29.9     35 to 60       25 to 75
Metal2      14.2   8.7      15.7     35 to 60       25 to 75
Metal3      16.9   9.6      20.7     35 to 60       25 to 75
Metal4      15.9   10.6     16.7     35 to 60       25 to 75
Metal5      6.4    2.8      10.0     35 to 60       25 to 75
TopMetal1   5.8    5.8      6.0      25 to 70       none
TopMetal2   0.0    0.0      0.0      25 to 70       none
=========== ====== ======== ======== ============== ==============

Every layer lies below its minimum over the die, and Metal1 to Metal5 below theirs in some window, so the SoC's fill
must bring each of them up to its limits over the block's outline. The least Metal1 to Metal5 windows lie at the
east end of the die (from 2,824 um), and the most at its middle (from 1,600 um to 2,000 um). The changed revision's
and ECO 3's figures are the same but for Metal5, at 6.5% over the die.

7.8 Basis of the Views
----------------------

The views rest on the data and assumptions in the following table. A change to any of them requires the views to be
written again.

=========================== ====================================================================================
Item                        Basis
=========================== ====================================================================================
Cell timing                 The platform's Liberty views of ``sg13g2_stdcell`` at the three corners of 7.3
SRAM timing                 The kit's own Liberty views of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, as sign-off reads
                            them, in place of the platform's copies, whose ``A_DOUT`` capacitance limit is
                            6.4e-14 pF
Extraction                  The kit's OpenRCX pattern rules, one process corner, with couplings, scaled by 1.12
                            at slow and 0.88 at fast as sign-off scales them
Layout                      The kit's cell and SRAM layouts. The SRAM layout's placeholder cells have no shapes.
Supply                      The feed points of section 4, with the SoC's TopMetal2 straps at 100 um for each rail
                            and a via stack at every crossing with a block strap of the same net
Port budgets                Section 5, counted from the mean clock arrival at the block's registers at each
                            corner, derated as the constraints derate the clock tree
Density                     The block holds no fill, and the SoC fills every layer over it
=========================== ====================================================================================

8. Revisions
============

Three revisions are delivered in the same outline and pins: the base revision, the changed revision, which holds two
late functional changes made on the routed database (ECO 1 on the base's, ECO 2 on ECO 1's), and its stepping ECO 3,
a metal-only change on ECO 2's routed database. The changes seen at the ports and registers are listed in the
following table. Nothing else differs at the ports. Each revision's hand-off constraints are generated from the
same project files and differ only in the clock arrivals that they state (Section 7.5).

=============================== ========================== ================================== ==========================
Item                            Base revision              Changed revision (ECO 1 + 2)       Stepping (ECO 1 + 2 + 3)
=============================== ========================== ================================== ==========================
Stage shift rounding (datasheet half up, ``(z + 1) >>> 1`` half to even,                      as the changed revision
Section 6.2)                                               ``(z >>> 1) + (z[0] & z[1])``
``STATUS`` bit 4                reserved, reads 0          ``OVERFLOW``, sticky, write 1 to   as the changed revision
                                                           clear
``irq``                         ``(DONE and IE_DONE) or    as the base revision               ``(DONE and IE_DONE) or
                                (ERROR and IE_ERROR)``                                        ((ERROR or OVERFLOW) and
                                                                                              IE_ERROR)``
``ID``                          0x4146_0100                0x4146_0101                        0x4146_0102
Scan chain 0 (``axil_clk``)     842 flops                  843 flops                          843 flops
Scan chains 6 and 7 (``clk``)   1,157 flops each           1,158 flops each                   1,158 flops each
=============================== ========================== ================================== ==========================

``OVERFLOW`` is set when either butterfly saturates while a frame is processed, and is cleared by ``rst_n`` but not by
``axil_rst_n`` alone, as ``DONE`` and ``ERROR`` are. The port and register description, Section 4.2, gives its full
rule, and from ECO 3 on the rule by which it raises ``irq``. Software can tell the revisions apart by ``ID``.

ECO 3 changes only the wiring on Metal1 to Metal3 and the vias Via1 and Via2. Every cell, the fill included, and every
shape on Via3 and above is that of the changed revision, so the stepping needs five new masks. Its pins and abstract
equal the changed revision's, and its worst setup and hold slacks are unchanged (runs 12 and 42).

9. Speed Grade afft_150
=======================

The speed grade ``afft_150`` is a second layout of ECO 3's function with ``clk`` at 150 MHz and ``axil_clk`` at
75 MHz (datasheet, Section 17). It takes the slot of the 120 MHz revisions: its abstract equals ECO 3's and the
base revision's in outline and in every pin's name, direction, use, layer and shapes (``make handoff``, 402 pins and
685 pin shapes), its eight SRAMs stand in the same places and orientations, and its supply grid is the same, so the
feed points of Section 4 hold. ``ID`` reads 0x4146_0102, as on ECO 3, and the ports and registers behave as on ECO 3.
Only the corner turn's read schedule and the output register's clock gate differ inside.

9.1 Clocks and Ports
--------------------

The two clocks keep their relation of Section 2, at 6.666 ns and 13.332 ns, and the paths between them are timed
with one ``clk`` period. Scan shift stays at 25 MHz. The port budgets of Section 5 are unchanged. The time that the
SoC can take outside the block on each port group in functional mode, from the hand-off of the grade's current
layout (run 44), is given in the following table in ns, with the change of the setup slack under the SoC's metal fill
(Section 9.4). The setup slack falls at the slow corner and the hold slack at the fast corner for every group.

=================== ========= ======== ============ ========== ============ ==============
Group               Direction Budget   Setup slack  Outside    Hold slack   Setup change
                                                                            with fill
=================== ========= ======== ============ ========== ============ ==============
``s_axis_*``        input     3.300    1.340        4.640      0.121        -0.266
``s_axis_tready``   output    3.300    1.119        4.419      0.622        -0.224
``m_axis_tready``   input     3.800    0.588        4.388      0.150        -0.127
``m_axis_*``        output    3.800    1.161        4.961      0.159        -0.248
``s_axil_*``        input     8.300    1.298        9.598      0.088        -0.285
``s_axil_*``, irq   output    8.300    3.852        12.152     0.158        -0.066
``scan_in``         input     3.300    1.435        4.735      0.079        -0.506
``scan_out``        output    3.300    1.780        5.080      0.180        -0.484
=================== ========= ======== ============ ========== ============ ==============

The mean clock arrivals at the registers, which the hand-off constraints state, are 2.4316 ns (``clk``) and
2.5035 ns (``axil_clk``) at slow, 1.5600 and 1.5869 ns at typ, and 1.0535 and 1.1014 ns at fast. They are later than
those of the base revision and ECO 3 by up to 0.25 ns, so a parent that balances its own tree to the block uses the
grade's figures with the grade's views.

9.2 Views
---------

``make handoff`` writes the grade's views under ``build/handoff/afft_150``, with the same files as Section 7.1, from
the grade's own constraints (``constraints/afft_150_func.sdc`` and ``afft_150_shift.sdc``, whose periods come from
``constraints/afft_150_clocks.sdc``). The hand-off constraints hold the periods and the clock waveforms as numbers
and inline the two-cycle exception of the SRAM read data. The worst slack of each mode and corner at hand-off is
given in the following table in ns.

===== ====== ========= =========
Mode  Corner Setup     Hold
===== ====== ========= =========
func  slow   0.351     0.286
func  typ    1.368     0.167
func  fast   1.810     0.079
shift slow   1.850     0.286
shift typ    3.595     0.167
shift fast   4.583     0.079
===== ====== ========= =========

Sign-off of the same layout gives a worst setup slack of 0.352 ns and a worst hold slack of 0.080 ns. The timing
models are written as in Section 7.3, one run for each corner. At the slow corner the grade's model gives ``clk`` a
minimum period of 6.315 ns, the period less the worst internal setup slack of 0.351 ns. A timer given only a copy of
the grade's hand-off folder, as in Section 7.6, gives every figure within 1.2 ps of the copy's timing summaries. The
netlists hold 55,246 standard cells besides the eight SRAMs, and the layout 159,047 fill cells. Power in the typical
workload is 68.2 mW, and the static IR drop 0.099% at the feed points of Section 4.

9.3 Spare Sites
---------------

The grade places 27 spare sites across the logic band, on a grid of 430 um by 330 um centred on the core, for metal
changes anywhere in the band. Each site holds 20 cells (datasheet, Section 17.4), among them a scan flop clocked from
the nearest ``clk`` leaf as deep in the tree as its own, with its data input tied low, stitched into chain 1, 3 or 5.
The sites are given in the following table by their names in the layout (``spare_band_C_R_*``), with their
centres in um. Every standard cell lies within 283.3 um of a site, and the 540 spare cells are 0.98% of the cells.

========== ========== ========== ======= ==========
Row        y          Sites      Chain   x of the sites
========== ========== ========== ======= ==========
0          about 295  9          5       100, 530, 960, 1390, 1820, 2250, 2680, 3110, 3540
1          about 623  9          3       100, 530, 960, 1390, 1820, 2255, 2680, 3110, 3540
2          about 952  9          1       100, 530, 960, 1400, 1820, 2250, 2680, 3110, 3540
========== ========== ========== ======= ==========

``make check-floorplan`` with the grade's settings lists each site's cells, chain and clock leaf, and fails if a
cell lies farther than 300 um from every site or a spare flop is off its chain or off the nearest leaf. A flop's
scan data follow the chain's order, so a change that uses it must keep or bypass its scan path.

9.4 Metal Fill
--------------

The SoC's fill over the block (Section 7.7) was modelled on a copy of the grade's routed layout by ``make fill-cost``
(run 45). The fill takes the kit's shape of 5 x 2 um and, in gaps that it cannot use, shapes of 2 x 2, 5 x 1, 2 x 1
and 1 x 1 um, 0.6 um apart and 0.42 um from the layer's metal. It brings Metal1 to Metal5 to 42 to 53% and
TopMetal1 and TopMetal2 to about 41 and 46% over the die, and is taken as grounded wires, which the extraction sees
and which bound the cost of floating fill from above. Wire capacitance rose by 18.6%. The worst setup slack at slow
fell from +0.351 to +0.137 ns, the worst hold slack at fast rose from +0.079 to +0.088 ns, and every port group kept
a positive slack, as the table of Section 9.1 gives. The grade's sign-off margin therefore covers the fill, with
``m_axis_tready`` at +0.461 ns. The fill study of ECO 3 was not run on its current layout.

10. Narrow-Slot Derivative afft_narrow
======================================

The derivative ``afft_narrow`` is ECO 3's function at 120 MHz in a die of 3624.00 x 945.00 um, for the narrower slot
of the next SoC (datasheet, Section 18). ``ID`` reads 0x4146_0102, and the ports, registers, clocks, resets, test
ports and hand-off constraints behave and read as on ECO 3. The eight SRAMs keep their columns, orientations and gaps
on the north and south edges of the core, 294.84 um closer than released. The block's supply pins are its TopMetal1
straps, as in Section 4.

10.1 Pins and Ports
-------------------

The north and south pins keep ECO 3's shapes, layers and order, the north ones 294.84 um lower on the derivative's
north edge, so the neighbours' wiring to them keeps its x positions. The 129 west pins keep ECO 3's order from south
to north at a pitch of 3.36 um from 255.36 to 685.44 um. ``make handoff`` compares the derivative's abstract with
ECO 3's across the change of outline: 132 north, 139 south and 129 west pins agree, the north ones after the change
of height and the west ones in order. The time that the SoC can take outside the block on each port group in
functional mode, from the hand-off of the derivative's current layout (run 44), is given in the following table in
ns, with the change of the setup slack under the SoC's metal fill (Section 10.5). The setup slack is at the slow
corner and the hold slack at the fast one.

=================== ========= ======== ============ ========== ============ ==============
Group               Direction Budget   Setup slack  Outside    Hold slack   Setup change
                                                                            with fill
=================== ========= ======== ============ ========== ============ ==============
``s_axis_*``        input     3.300    2.958        6.258      0.140        -0.159
``s_axis_tready``   output    3.300    2.543        5.843      0.681        -0.161
``m_axis_tready``   input     3.800    1.665        5.465      0.239        -0.131
``m_axis_*``        output    3.800    2.947        6.747      0.173        -0.379
``s_axil_*``        input     8.300    4.454        12.754     0.100        -0.216
``s_axil_*``, irq   output    8.300    6.425        14.725     0.156        -0.054
``scan_in``         input     3.300    3.449        6.749      0.155        -0.124
``scan_out``        output    3.300    3.787        7.087      0.147        -0.175
=================== ========= ======== ============ ========== ============ ==============

The mean clock arrivals at the registers, which the hand-off constraints state, are 2.3455 ns (``clk``) and 2.2935 ns
(``axil_clk``) at slow, 1.5107 and 1.4755 ns at typ, and 1.0336 and 1.0399 ns at fast. The derivative's scan
chains are longer than ECO 3's by its spare flops: chain 0 on ``axil_clk`` has 843 flops and chains 1 to 7 on ``clk``
1,161 flops each.

10.2 Views
----------

``make handoff`` writes the derivative's views under ``build/handoff/afft_narrow``, with the files of Section 7.1, from
the released constraints. The worst slack of each mode and corner at hand-off is given in the following table in ns.

===== ====== ========= =========
Mode  Corner Setup     Hold
===== ====== ========= =========
func  slow   1.160     0.238
func  typ    2.695     0.119
func  fast   3.266     0.046
shift slow   2.563     0.238
shift typ    4.721     0.119
shift fast   5.913     0.046
===== ====== ========= =========

Sign-off of the same layout gives a worst setup slack of 1.161 ns and a worst hold slack of 0.046 ns. At the slow
corner the derivative's model gives ``clk`` a minimum period of 7.173 ns, the period less the worst internal setup
slack. A timer given only a copy of the derivative's hand-off folder, as in Section 7.6, gives every figure within
1.7 ps of the copy's timing summaries. The netlists hold 51,532 standard cells besides the eight SRAMs. Power in the
typical workload is 57.1 mW.

10.3 Power
----------

The derivative's supply pins are its TopMetal1 straps, which run the whole height of the die at the released pitch
of 75.6 um. Its sign-off takes the feed points of Section 4, a SoC TopMetal2 strap of each rail every 100 um, and
gives a static drop of 0.076% on VDD and 0.067% on VSS. The SoC's straps must cross the block at least once for each
rail. On a die 945 um high a pitch above 945 um can leave a rail with no strap over the block at some offsets, and at
the offsets of Section 4 the second rail has none above about 1,260 um, so the derivative accepts a SoC strap pitch
of at most 940 um for each rail, at any offset. The static drop at sparser straps, from ``make ir-sweep
IR_REVISION=afft_narrow`` with the first rail a quarter pitch and the second three quarters of a pitch from the south
edge (run 22), is given in the following table.

========= ============== ============== ============
Pitch um  Feed points    VDD drop %     VSS drop %
========= ============== ============== ============
100       470, 432       0.076          0.067
200       235, 192       0.085          0.086
400       141, 96        0.095          0.129
600       94, 48         0.159          0.214
800       47, 48         0.325          0.308
940       47, 48         0.295          0.383
========= ============== ============== ============

At 940 um one strap of each rail crosses the block, VDD at 235 um and VSS at 705 um, and the drop stays far inside
the 3% per rail. The denser band draws more current along each rail, so at 800 um the drop is higher than the
released revisions' (0.325% and 0.308% against 0.258% and 0.290%), although it is lower at 100 um.

At 940 um the drop depends on where the SoC's straps fall. ``make ir-offset-sweep IR_REVISION=afft_narrow`` moved
VDD's strap across one pitch in eighths, with VSS's half a pitch later (run 28). The drop of either rail stayed
between 0.174% and 0.474%, and the worst case is 0.474% on VSS, with its strap 122.5 um from the north edge and the
worst point in the south column gap. That is the figure to use for the accepted pitch of 940 um. Offsets between the
eighths were not run.

10.4 Spare Sites
----------------

The derivative places 24 spare sites on a grid laid out for its band (datasheet, Section 18.5), with the 20 cells of
the speed grade's sites each. The sites are given in the following table by their names in the layout
(``spare_band_C_R_*``), with their centres in um. Every standard cell lies within 246.1 um of a site, and the 480
spare cells are 0.93% of the cells.

===== ========== ====== ======= ===============================================================
Row   y          Sites  Chain   x of the sites
===== ========== ====== ======= ===============================================================
0     about 125  3      5       101, 1815, 3541 (band ends and the south gap)
1     about 358  9      4       102, 531, 964, 1392, 1821, 2255, 2675, 3111, 3541
2     about 593  9      6       99, 534, 962, 1392, 1821, 2249, 2680, 3112, 3542
3     about 829  3      1       101, 1821, 3541 (band ends and the north gap)
===== ========== ====== ======= ===============================================================

``make narrow-check-floorplan`` lists each site's cells, chain and clock leaf, and fails if a cell lies farther than
300 um from every site or a spare flop is off its chain or off the nearest leaf as deep in the tree as its own.

10.5 Metal Fill
---------------

``make fill-cost FILL_REVISION=afft_narrow`` (run 45) filled a copy of the derivative's routed layout with the fill
of Section 9.4, taken as grounded wires. Wire capacitance rose by 14.8%. The worst setup slack at slow fell from
+1.160 to +1.019 ns and the worst hold slack at fast rose from +0.046 to +0.067 ns, and every port group kept a
positive slack, as the table of Section 10.1 gives. The derivative's margin therefore covers the fill. Metal2
with fill reaches 35.6% over the die against the kit's minimum of 35.0%, the least margin of the filled layers,
because the derivative's band is more crowded than the released one and leaves its free Metal2 in narrow gaps.

11. Low-Power Stepping afft_lp
==============================

The low-power stepping ``afft_lp`` is ECO 3's function with clock gates added, laid out from synthesis in the
released slot (datasheet, Section 19). ``ID`` reads 0x4146_0102, and the ports, registers, clocks, resets, test
ports, outline, pins, macro places and supply pins behave and read as on ECO 3, so it replaces ECO 3 with no change
at the SoC. ``make handoff`` compares its abstract with ECO 3's and the base's: the outline of 3624.00 x 1239.84 um,
the 402 pins and their 685 shapes agree.

11.1 Power and Supply
---------------------

Power in the typical workload is 37.51 mW, against 56.31 mW for ECO 3, with ECO 3's feed points of Section 4, which
lie on the stepping's own TopMetal1 straps (``make lp-feeds-check``). The static drop at those points is 0.084% on
VDD and 0.080% on VSS. The stepping draws a third less current than ECO 3 through the same grid, so its drop at the
sparser SoC strap pitches of Section 4 is expected to stay below ECO 3's. The sweep was not run on the stepping.
The clock gates shut most of the block's registers in most cycles, so the block's current follows the data: it
rises while a frame's cells are computed and falls between frames, and the SoC's supply must take those steps.

11.2 Ports and Views
--------------------

``make handoff`` writes the stepping's views under ``build/handoff/afft_lp`` from the released constraints. The time
that the SoC can take outside the block on each port group in functional mode, from the hand-off of the stepping's
current layout (run 44), is given in the following table in ns, with the setup slack at the slow corner and the hold
slack at the fast one.

=================== ========= ======== ============ ========== ============ ==============
Group               Direction Budget   Setup slack  Outside    Hold slack   Setup change
                                                                            with fill
=================== ========= ======== ============ ========== ============ ==============
``s_axis_*``        input     3.300    3.147        6.447      0.096        -0.197
``s_axis_tready``   output    3.300    2.644        5.944      0.669        -0.198
``m_axis_tready``   input     3.800    1.635        5.435      0.115        -0.106
``m_axis_*``        output    3.800    2.780        6.580      0.203        -0.272
``s_axil_*``        input     8.300    4.093        12.393     0.103        -0.159
``s_axil_*``, irq   output    8.300    6.954        15.254     0.140        -0.158
``scan_in``         input     3.300    3.111        6.411      0.078        -0.527
``scan_out``        output    3.300    3.355        6.655      0.215        -0.364
=================== ========= ======== ============ ========== ============ ==============

The mean clock arrivals at the registers, which the hand-off constraints state, are 2.7239 ns (``clk``) and 2.7883 ns
(``axil_clk``) at slow, 1.7265 and 1.7647 ns at typ, and 1.1615 and 1.2172 ns at fast. The worst slack of each mode
and corner at hand-off is given in the following table in ns.

===== ====== ========= =========
Mode  Corner Setup     Hold
===== ====== ========= =========
func  slow   0.946     0.275
func  typ    2.655     0.155
func  fast   3.240     0.078
shift slow   2.179     0.275
shift typ    4.488     0.155
shift fast   5.769     0.078
===== ====== ========= =========

Sign-off of the same layout gives a worst setup slack of 0.946 ns and a worst hold slack of 0.079 ns. At the slow
corner the stepping's model gives ``clk`` a minimum period of 7.387 ns, the period less the worst internal setup
slack. A timer given only a copy of the stepping's hand-off folder, as in Section 7.6, gives every figure within
1.2 ps of the copy's timing summaries.

11.3 Spare Sites
----------------

The stepping places 27 spare sites on the speed grade's grid of 430 um by 330 um centred on the core (datasheet,
Section 17.4), with 20 cells each, among them a scan flop clocked from the nearest ``clk`` leaf as deep in the tree
as its own, with its data input tied low. The sites are given in the following table by their names in the layout
(``spare_band_C_R_*``), with their centres in um. Every standard cell lies within 287.7 um of a site, and the 540
spare cells are 1.05% of the cells.

========== ========== ========== ======= ===============================================================
Row        y          Sites      Chain   x of the sites
========== ========== ========== ======= ===============================================================
0          about 295  9          5       100, 530, 960, 1391, 1820, 2251, 2684, 3111, 3540
1          about 624  9          3       101, 532, 961, 1391, 1822, 2251, 2677, 3111, 3540
2          about 953  9          1       101, 530, 961, 1391, 1819, 2250, 2681, 3111, 3541
========== ========== ========== ======= ===============================================================

``make lp-check-floorplan`` lists each site's cells, chain and clock leaf, and fails if a cell lies farther than 300
um from every site or a spare flop is off its chain or off the nearest leaf as deep in the tree as its own.

11.4 Metal Fill
---------------

``make fill-cost FILL_REVISION=afft_lp`` (run 45) filled a copy of the stepping's routed layout with the fill of
Section 9.4, taken as grounded wires. Wire capacitance rose by 18.4%. The worst setup slack at slow fell from +0.946
to +0.758 ns and the worst hold slack at fast stayed at +0.078 ns, and every port group kept a positive slack, as the
table of Section 11.2 gives. The stepping's margin therefore covers the fill.

12. 1024-Word Derivative afft_1024
==================================

The derivative ``afft_1024`` is the low-power stepping's function with four 1024x64 SRAMs in place of the eight
512x64 ones, laid out from synthesis in a strip 262.08 um shorter (datasheet, Section 20). ``ID`` reads 0x4146_0102,
and the ports, registers, clocks, resets, test ports and hand-off constraints behave and read as on the stepping,
except that every output beat leaves the block 4 cycles later. The die is 3361.92 x 1239.84 um (4,168,243 um2): the
west edge and the height stay, and the east edge moves in. Nothing of the block lies east of x = 3361.92 um, so the
SoC takes back a strip of 262.08 x 1239.84 um at the east end of the slot.

12.1 Pins and Ports
-------------------

Every signal pin keeps ECO 3's shape and layer: the 129 west pins their y from 238.02 to 1001.82 um, the 132 north and
139 south stream pins their x from 1,712 to 1,911 um. The east edge carries no signal pin. ``make handoff`` compares
the derivative's abstract with ECO 3's across the move of the east edge, and every signal pin agrees. The supply pins
are the TopMetal1 straps of Section 4 at the released x positions, which end with the derivative's core at x =
3341.76 um. The time that the SoC can take outside the block on each port group in functional mode, from the
hand-off of the derivative's current layout (run 44), is given in the following table in ns, with the change of the
setup slack under the SoC's metal fill (Section 12.5). The setup slack is at the slow corner and the hold slack at
the fast one.

=================== ========= ======== ============ ========== ============ ==============
Group               Direction Budget   Setup slack  Outside    Hold slack   Setup change
                                                                            with fill
=================== ========= ======== ============ ========== ============ ==============
``s_axis_*``        input     3.300    3.142        6.442      0.107        -0.443
``s_axis_tready``   output    3.300    2.811        6.111      0.605        -0.196
``m_axis_tready``   input     3.800    1.416        5.216      0.111        -0.216
``m_axis_*``        output    3.800    3.254        7.054      0.129        -0.184
``s_axil_*``        input     8.300    4.423        12.723     0.100        -0.291
``s_axil_*``, irq   output    8.300    7.122        15.422     0.154        -0.090
``scan_in``         input     3.300    3.154        6.454      0.113        -0.446
``scan_out``        output    3.300    2.930        6.230      0.180        -0.542
=================== ========= ======== ============ ========== ============ ==============

The mean clock arrivals at the registers, which the hand-off constraints state, are 2.6751 ns (``clk``) and 2.8623 ns
(``axil_clk``) at slow, 1.7977 and 1.7850 ns at typ, and 1.2868 and 1.1896 ns at fast. The scan chains hold the
derivative's spare flops: chain 0 on ``axil_clk`` has 843 flops and chains 1 to 7 on ``clk`` 1,086 or 1,087 each.

12.2 Views
----------

``make handoff`` writes the derivative's views under ``build/handoff/afft_1024``, with the files of Section 7.1, from
the released constraints and the 1024-word macro's views. The worst slack of each mode and corner at hand-off is
given in the following table in ns.

===== ====== ========= =========
Mode  Corner Setup     Hold
===== ====== ========= =========
func  slow   0.662     0.292
func  typ    2.517     0.156
func  fast   3.127     0.081
shift slow   2.336     0.292
shift typ    4.494     0.156
shift fast   5.701     0.081
===== ====== ========= =========

Sign-off of the same layout gives a worst setup slack of 0.663 ns and a worst hold slack of 0.081 ns. At the slow
corner the derivative's model gives ``clk`` a minimum period of 7.671 ns, the period less the worst internal setup
slack. A timer given only a copy of the hand-off folder, as in Section 7.6, gives every figure within 3.2 ps of the
copy's timing summaries.

12.3 Power and Supply
---------------------

Power in the typical workload is 34.75 mW by the sign-off power check, against 37.51 mW for the stepping, with the
derivative's own feed points: the SoC's TopMetal2 straps of Section 4 crossing the derivative's TopMetal1 straps, 572
points on VDD and 528 on VSS. The check counts the macros at 1.46 mW whatever their accesses. Counted from the
workload's accesses they take 5.68 mW, and the block about 38.98 mW (datasheet, Section 20.6), which is the figure to
plan the supply with. The static drop at the assumed feed points is 0.071% on VDD and 0.066% on VSS.

The derivative keeps the released height, so at the accepted SoC strap pitch of 1,600 um one strap of each rail
crosses it, and the drop depends on where the straps fall. ``make ir-offset-sweep IR_REVISION=afft_1024`` moved VDD's
strap across one pitch in eighths from the south edge, with VSS's half a pitch later (run 33). The results are given
in the following table, with the worst point of each rail in um.

======= ============ ============ ========== ========== ==========================================
Offset  VDD strap um VSS strap um VDD drop % VSS drop % Worst points
======= ============ ============ ========== ========== ==========================================
0       0            800          0.546      0.374      VDD 1459, 737; VSS 1496, 318
0.125   200          1000         0.398      0.532      VDD 1682, 851; VSS 1496, 318
0.25    400          1200         0.247      0.677      VDD 1682, 851; VSS 1496, 318
0.375   600          none         --         --         VSS unfed, its strap at 1400 um
0.5     800          0            0.364      0.552      VDD 1456, 360; VSS 1659, 854
0.625   1000         200          0.525      0.401      VDD 1456, 360; VSS 1659, 854
0.75    1200         400          0.663      0.250      VDD 1456, 360; VSS 1667, 855
0.875   none         600          --         --         VDD unfed, its strap at 1400 um
======= ============ ============ ========== ========== ==========================================

Wherever both rails have a strap on the die, the drop stays between 0.247% and 0.677%, and the worst case is 0.677%
on VSS, with its strap 39.84 um from the north edge and the worst point at (1496, 318) um in the middle. That is
the figure to use for the accepted pitch of 1,600 um. At a pitch of 1,600 um the SoC must place its straps so that
each rail crosses the die's 1239.84 um, which holds for VDD's strap between 0 and 439.84 um or between 800 and
1239.84 um from the south edge with VSS's half a pitch later. Offsets between the eighths were not run.

12.4 Spare Sites
----------------

The derivative places 28 spare sites on a grid laid out for its outline (datasheet, Section 20.7), with the 20 cells of
the speed grade's sites each. The sites are given in the following table by their names in the layout
(``spare_band_C_R_*``), with their centres in um. Every standard cell lies within 255.9 um of a site, and the 560
spare cells are 1.15% of the cells.

===== ========== ====== ======= ===============================================================
Row   y          Sites  Chain   x of the sites
===== ========== ====== ======= ===============================================================
0     about 143  5      5       39, 1236, 1639, 2038, 2439 (west strip and middle)
1     about 464  9      2, 3    39, 438, 839, 1238, 1638, 2037, 2438, 2838, 3238
2     about 783  9      6       35, 436, 839, 1239, 1640, 2044, 2438, 2838, 3239
3     about 1104 5      1       39, 1239, 1640, 2037, 2439 (west strip and middle)
===== ========== ====== ======= ===============================================================

Rows 1 and 2 cross the band between the macro rows, and rows 0 and 3 fall only in the west strip and the middle,
between the macros. ``make d1024-check-floorplan`` lists each site's cells, chain and clock leaf, and fails if a cell
lies farther than 300 um from every site or a spare flop is off its chain or off the nearest leaf as deep in the tree
as its own.

12.5 Metal Fill
---------------

``make fill-cost FILL_REVISION=afft_1024`` (run 45) filled a copy of the derivative's routed layout with the fill of
Section 9.4, taken as grounded wires, and timed it in both modes. Wire capacitance rose by 18.2%. In functional mode
the worst setup slack at slow fell from +0.662 to +0.508 ns, and with fill the worst hold slack at fast was +0.089 ns.
In shift mode the worst setup slack at slow, on the reset pins, fell from +2.336 to +1.632 ns. Every port group kept a positive slack in both modes, as the table of Section 12.1 gives for functional
mode. The derivative's margin therefore covers the fill.

13. Late Change ECO 4 afft_1024_eco4
====================================

``afft_1024_eco4`` is the 1024-word derivative with a metal-only change (datasheet, Section 21). Its outline, pins,
pin order, grid, clock tree, scan chains and every cell's place are the derivative's, so Section 12 holds for it
except as given here.

13.1 Register Change
--------------------

``STATUS`` bit 5 is ``FRAMING``, which reads 1 when a stream error since the last clear of ``ERROR`` came from a beat
with ``s_axis_tlast`` against its position. It clears with ``ERROR`` (a write of 1 to bit 2), ignores a write to bit
5, clears on ``rst_n`` and keeps its value through ``axil_rst_n`` alone. ``ID`` reads 0x4146_0103. ``irq``, the other
fields and every port behave as on the derivative. Software that reads ``STATUS`` bit 5 must check ``ID`` first,
since the derivative and the earlier revisions read 0 there.

13.2 Masks
----------

The change is routed on Metal1 to Metal3, so the revision needs new masks for Metal1, Via1, Metal2, Via2 and
Metal3, and takes every other mask, TopMetal1 and the grid included, from the derivative. The base layers are
unchanged, so the derivative's wafers can be held before Metal1 and finished as either revision.

13.3 Spare Sites Left
---------------------

The change uses two of the 28 sites. The cells left at each are given in the following table. The other 26 sites
keep their 20 cells each.

========== ====== ===============================================================================================
Site       Used   Cells left
========== ====== ===============================================================================================
band_4_2   4      ``nand2_1`` (2), ``nor2_1``, ``and2_1``, ``or2_1``, ``inv_1`` (2), ``mux2_1``, ``a21o_1``,
                  ``tiehi``
band_0_2   8      ``nor2_1``, ``inv_1``, ``inv_2``, ``mux2_1``, ``xor2_1``, ``tiehi``
========== ====== ===============================================================================================

The west strip's site at y of about 783 um therefore has no flop and no NAND gate left, and a further change of the
register file would take the band's sites at x of about 436 or 839 um. The tie cells that held the used inputs stay
in place with fewer loads.

13.4 Views
----------

``make handoff`` writes the revision's views under ``build/handoff/afft_1024_eco4`` from the derivative's constraints
and macro views. Its abstract agrees with the derivative's in outline, pins and pin shapes, and the timer given only a
copy of the folder gives every figure within 3.1 ps of the views' timing summaries. The hand-off timing of the
current layout (run 44) is the derivative's of Section 12, with the same ``clk`` minimum period of 7.671 ns at slow,
except for the figures in the following table in ns.

===================================== ========== ==========
Figure                                ECO 4      Derivative
===================================== ========== ==========
Worst setup slack, shift, slow        2.156      2.336
Worst setup slack, shift, typ         4.393      4.494
Worst setup slack, shift, fast        5.672      5.701
``s_axis_tready`` setup slack         2.806      2.811
``s_axis_tready`` outside             6.106      6.111
``s_axis_tready`` hold slack          0.606      0.605
``s_axil_*`` input setup slack        3.967      4.423
``s_axil_*`` input outside            12.267     12.723
Mean clock arrival ``clk``, slow      2.6752     2.6751
Mean clock arrival ``axil_clk``, slow 2.8642     2.8623
Mean clock arrival ``axil_clk``, typ  1.7860     1.7850
Mean clock arrival ``axil_clk``, fast 1.1901     1.1896
===================================== ========== ==========

The worst shift-mode setup path at slow ends at the ``FRAMING`` flop's reset pin.

13.5 Metal Fill
---------------

The fill study of the revision (``make fill-cost FILL_REVISION=afft_1024_eco4``) was not run on its current
layout, so no slack with the SoC's fill is given for it.

13.6 Power and Supply
---------------------

The revision's power in the workload is 34.751 mW by the sign-off power check, against the derivative's 34.750 mW,
with every cell kind, register group and clock net within 0.001 mW of the derivative's (``make eco4-power``, run 40).
With the derivative's feed points its static drop is 0.071% (run 36), and over eight offsets of the SoC's straps at the
accepted pitch of 1,600 um it equals the derivative's table of Section 12.3 to the third decimal, at most 0.677% on
VSS (``make ir-offset-sweep IR_REVISION=afft_1024_eco4``, run 40). Section 12.3's supply planning therefore holds for
the revision unchanged.
