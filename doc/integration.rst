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

``clk`` (120 MHz) and ``axil_clk`` (60 MHz) come from one source, and ``axil_clk`` is its synchronous divide-by-two,
with rising edges aligned to every second rising edge of ``clk``. The block times the paths between them as
synchronous paths. The SoC must hold the skew between the two clock pins within 100 ps at every corner, and the
constraints carry that figure as extra inter-clock uncertainty. No asynchronous clock enters the block.

3. Resets
=========

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time, together or alone, while their clocks run. Each
is synchronized inside the block in both directions, so a reset takes effect two clock edges after the pin falls and
ends two edges after it rises. A reset of ``clk`` alone drops the data in the block, and the Doppler processor may keep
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

The sign-off of both revisions uses these feed points. The static drop of the routed base revision at sparser SoC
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

The block is handed to the SoC as a set of views of one routed revision, each written from the same routed
database. ``make handoff`` writes the views of the base revision under ``build/handoff/base`` and those of the changed
revision, which holds both late changes (Section 8), under ``build/handoff/eco``. The changed revision's abstract
must agree with the base's in its size and in every pin's name, direction, use, layer and shapes, so that the SoC's
floorplan and routing stay valid for both. ``make handoff`` compares the two abstracts and fails if they differ.

7.1 Views
---------

The hand-off of a revision holds the views in the following table, where CORNER is slow, typ or fast and MODE
is func or shift.

=================== ================================ ====================================================
View                File                             Made from
=================== ================================ ====================================================
Layout              ``afft.gds``                     The routed DEF with the kit's cell and SRAM layouts,
                                                     streamed by KLayout
Abstract            ``afft.lef``                     The routed database, by the router
Netlist             ``afft.v``                       The routed database, fill cells left out
Netlist with supply ``afft_pg.v``                    As above, with the VDD and VSS connections
Timing model        ``lib/afft_CORNER.lib``          One router run for each corner
Parasitics          ``spef/afft_CORNER.spef``        The routed database, with the platform's extraction
                                                     rules
Constraints         ``constraints/afft_MODE.sdc``    Copies of the project's mode files
Constraints         ``constraints/afft_common.sdc``  Copy of the common file that both modes source
Timing summary      ``timing/MODE_CORNER.txt``       The router's timer on the hand-off SPEF, one run
                                                     for each mode and corner
Timing table        ``timing/summary.md``            The timing summaries of every mode and corner
=================== ================================ ====================================================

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

The models are written in functional mode, with the clocks propagated through the routed clock tree and the
parasitics of the SPEF of the same corner, so the arcs and the clock tree path timing contain the block's
clock tree. The input drivers of the block's constraints are left out, because the timer would count the driver
into every arc of the model, and the SoC times its own drivers. At the slow corner the model gives ``clk`` a
minimum period of 7.176 ns.

7.4 Parasitics
--------------

The SPEF files are extracted from the routed database with the platform's extraction rules, which equal the
kit's OpenRCX pattern rules. The rules describe one process corner, so the three files carry the same total
capacitance (526.9 pF), and the split of a net's capacitance over its nodes differs between corners by parts per
thousand only. The files hold grounded capacitance and no coupling capacitance.

Note that sign-off times the slow corner with 12% more and the fast corner with 12% less capacitance than the
rules give. The hand-off SPEF and the models built on it carry the rules' values at every corner, so a timer that
reads them at the SoC must apply that scaling to match sign-off.

7.5 Constraints
---------------

The functional and scan shift mode files are handed off unchanged, together with ``afft_common.sdc``, which both
source. The port budgets of section 5 are set in the common file from the mean clock arrival at the block's
registers, which the procedure ``at_mean_arrival`` finds once the clock tree is built. The common file sources
that procedure from the sign-off installation, so a timer that reads these files needs it as well.

7.6 Timing at Hand-off
----------------------

The base revision's worst slack at each mode and corner, as the hand-off views gave it in ``make handoff`` at
commit ``d558129``, is listed in the following table. The figures are in ns, and no path fails. The changed
revision's figures differ by 1 ps at most, and ``make handoff`` found its abstract equal to the base's (402 pins, 685
pin shapes).

===== ====== ========== ========
Mode  Corner Setup      Hold
===== ====== ========== ========
func  slow   1.157      0.257
func  typ    2.739      0.146
func  fast   3.268      0.077
shift slow   3.012      0.257
shift typ    4.949      0.146
shift fast   6.011      0.077
===== ====== ========== ========

Sign-off, with its own extraction and capacitance scaling, gives the base revision a setup slack of 1.093 ns at
the slow corner and a hold slack of 0.079 ns at the fast corner.

The time that the SoC can take outside the block on each port group in functional mode is given in the following
table. It is the budget of section 5 plus the group's least setup slack over the three corners, which falls at the
slow corner for every group. The constraints apply exactly the budget to every port, so a positive slack means
that the budget is met.

=================== ========= ======== ============ ========== ============
Group               Direction Budget   Setup slack  Outside    Hold slack
=================== ========= ======== ============ ========== ============
``s_axis_*``        input     3.300    3.324        6.624      0.142
``s_axis_tready``   output    3.300    2.666        5.966      0.636
``m_axis_tready``   input     3.800    1.805        5.605      0.207
``m_axis_*``        output    3.800    3.095        6.895      0.095
``s_axil_*``        input     8.300    4.470        12.770     0.106
``s_axil_*``, irq   output    8.300    7.049        15.349     0.146
``scan_in``         input     3.300    2.936        6.236      0.103
``scan_out``        output    3.300    3.290        6.590      0.132
=================== ========= ======== ============ ========== ============

7.7 Basis of the Views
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
Extraction                  The platform's extraction rules, one process corner, grounded capacitance
Layout                      The kit's cell and SRAM layouts. The SRAM layout's placeholder cells have no shapes.
Supply                      The feed points of section 4, with the SoC's TopMetal2 straps at 100 um for each rail
                            and a via stack at every crossing with a block strap of the same net
Port budgets                Section 5, counted from the mean clock arrival at the block's registers
=========================== ====================================================================================

8. Revisions
============

Three revisions are delivered in the same outline and pins: the base revision, the changed revision, which holds two
late functional changes made on the routed database (ECO 1 on the base's, ECO 2 on ECO 1's), and its stepping ECO 3,
a metal-only change on ECO 2's routed database. The changes seen at the ports and registers are listed in the
following table. Nothing else differs at the ports, and the constraints are the same files.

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
equal the changed revision's, and its worst setup and hold slacks are unchanged (run 12).
