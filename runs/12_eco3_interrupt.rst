.. ----------------------------------------------------------------------------
.. 12_eco3_interrupt.rst    ECO 3, overflow interrupt, in metal only
.. ----------------------------------------------------------------------------

==========================================
Run 12: ECO 3, Overflow Interrupt in Metal
==========================================

1. Change
=========

``irq`` becomes ``(DONE and IE_DONE) or ((ERROR or OVERFLOW) and IE_ERROR)`` and ``ID`` reads 0x4146_0102. The patch
``eco/eco3_interrupt.patch``, applied after those of ECO 1 and ECO 2, changes two lines of ``afft_regs.sv``, the port
and register description, the datasheet and the testbench. The model does not compute ``irq`` or ``ID`` and is
unchanged. The testbench's own ``irq`` expectation follows the new rule in every run, and the run ``interrupt``
(which also runs the ``overflow`` cases, so that the bench keeps its 12 runs) covers the cases of review findings R17
and R18. On the ECO 2 RTL every run stops at the ``ID`` check, and with the old ``ID`` expected ``interrupt`` fails
with 14 errors, the first that ``irq`` did not rise two edges after ``OVERFLOW`` was set under ``IE_ERROR``.

The change is made on ECO 2's routed database in metal only. No cell is added, removed, moved or resized.

2. Patch on the Database
========================

``eco/eco3_interrupt.tcl`` finds the gates by query from the registers (``u_regs.irq``, ``s_axil_rdata[1]``) and
from ECO 2's read-data cone of bit 0, and rewires them as follows.

=================================== ============================================================================
Function                            Rewiring
=================================== ============================================================================
``ERROR or OVERFLOW``               The status site's spare ``mux2`` selects ``OVERFLOW`` when it is set and
                                    ``ERROR`` when not. Its output replaces ``ERROR`` at the interrupt register's
                                    AND-OR gate.
``ID`` bit 1 set                    The site's spare ``xor2`` joins the ID select to the ``STATUS`` term of read
                                    bit 1. The ID select is 0 whenever that term is 1, so the XOR acts as an OR.
``ID`` bit 0 clear                  The ID select's input of read bit 0's AND-OR gate moves to a tie-low cell of
                                    the site.
=================================== ============================================================================

``scripts/eco_metal.py`` then routes the touched nets while every other wire stays where it is. A net whose wiring
lies on Metal1 to Metal3 is routed again whole. ``u_regs.error_flag`` and the ID select have wiring on Metal4 and
Metal5, which they keep. Each pin that leaves one of them is cut off by removing the Via1, Metal2 and Via2 shapes of
its branch, and each pin that joins one gets a new branch from the nearest pin that stays. The router sees the
wiring within 40 um of the change as fixed special wiring and may use Metal1 to Metal3 only. Its 9 nets were routed
with no marker, and the wiring was spliced back into the DEF.

The stage's reports (``build/eco3/flow/reports/eco.rpt``, ``eco_metal_plan.txt`` and ``eco_layers.txt``, commit
``7b4fe70``) give the following figures.

=============================== ==========================================================
Figure                          ECO 3
=============================== ==========================================================
Cells added, removed            0, 0
Cells resized, moved            0, 0
Spare gates used                ``spare_status_8_sg13g2_mux2_1``, ``spare_status_7_sg13g2_xor2_1``
Tie cell used                   ``spare_status_tie_0``
Spares left at the status site  ``inv_2``, ``tiehi``
Spares left at rounding sites   6 and 7 gates, each with a ``mux2``, an ``xor2`` and an ``a21oi``
Nets routed whole               6 (2 new), and 1 tie net left with no load
Nets cut and branched           2 (``u_regs.error_flag``, ECO 2's ID select)
Router markers                  0
Stage run time                  about 4 min, mostly reading and writing the DEF
=============================== ==========================================================

The new routes run up to 330 um, from the status site to the interrupt gate and to read bit 1's logic, which lie
about 300 um west of it (review finding R19). The slack of every path through the two spares, from the stage's
extraction, is given in the following table in ns.

================= ================ ===============
Spare             Setup (slow)     Hold (fast)
================= ================ ===============
``mux2``          +5.166           +0.659
``xor2``          +2.404           +0.760
================= ================ ===============

3. Layers
=========

The shapes of the routed DEF that differ from ECO 2's are counted by layer in the following table. A via counts on
its cut layer and on both metals that it joins.

======== ========= ======= =====
Layer    Shapes    Removed Added
======== ========= ======= =====
Metal1   250,496   9       18
Via1     187,964   5       11
Metal2   614,293   37      120
Via2     166,450   14      55
Metal3   343,525   21      121
Via3     33,696    0       0
Metal4   78,695    0       0
Via4     13,843    0       0
Metal5   27,546    0       0
======== ========= ======= =====

The stepping therefore needs five new masks: Metal1, Via1, Metal2, Via2 and Metal3. Metal1 and Via1 reach the pins
of the spare gates and of the rewired gates. Metal2 and Via2 carry the vertical parts of the new routes and the
cuts. Metal3 carries the 300 um horizontal runs. Metal1, the only other horizontal layer left to the change, is taken by
the cells' pins and rails over that distance. Every shape on Via3 and above, the supply grid and every cell, fill included, are as in ECO 2.
``make eco-metal-selftest`` shows that the layer count finds one Metal4 wire moved by a track.

4. Sign-off
===========

``signoff/afft_eco3.toml`` includes the locked limits and takes ECO 2's routed DEF as the frozen start, with
``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree``, ``placement`` and ``base_layers`` kept, and Via3 to
TopMetal2 listed under ``layers``. Its goals are 0 on cells added, removed, resized and moved. A run of every
check but the bench's (``build/signoff/eco3-phys``, commit ``7ce908c``) gave the following lines.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 262 s
   PASS  frozen       15 of 15 items passed, 472 s
   PASS  rtl          7 of 7 items passed, 1069 s
   PASS  lvs          10 of 10 items passed, 1892 s
   PASS  drc          3 of 3 items passed, 1990 s

The frozen check found 0 changes in each kept item and each listed layer, and gave cells_added, cells_removed,
cells_resized and cells_moved of 0 and nets_rerouted of 9. Setup slack is +1.094 ns at slow and hold +0.079 ns at
fast, as in ECO 2. The goals check failed there only because the bench had not run. A run of the bench checks in a
clean clone (design, bench, coverage, mutants, gatesim) passed: 12 runs, lines 99.6% and branches 99.3%, 29 of 30
and 20 of 20 mutants caught with the former's survivor of the testbench notes, Section 6 (number 21 in this draw),
and the gate simulation of every run on the synthesized and on the routed netlist. Run 15 signs
off the revision whole.

5. What Failed on the Way
=========================

The first scratch routing counted 12,228 router markers. All but two lay between the held wiring and the pins of its
own nets, which the scratch does not join to it, and the route script now counts only markers on routed nets. The
two others were at ``error_flag``'s driver, where the held Metal1 segment of the pin met the new branch: the script
now leaves every Metal1 shape of the branch's starting pin out of the held wiring, and the branch routed clean.

A first wording of the interface description placed the fall of ``irq`` after a clear at the second ``axil_clk`` edge
after the handshake. The bench measured the first, as the RTL gives, and the description was corrected.

6. Unchecked
============

The rounding sites' spares stand about 600 um from the register file and were not needed. The tie-high spare and the
inverter are left at the status site, so a further interrupt change that needs a two-input gate there needs a base
stepping with more spares.
