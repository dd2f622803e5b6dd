.. ----------------------------------------------------------------------------
.. 09_eco2_overflow.rst    ECO 2, sticky overflow flag, on the ECO 1 database
.. ----------------------------------------------------------------------------

======================================
Run 09: ECO 2, Sticky Overflow Flag
======================================

1. Change
=========

``STATUS`` bit 4 becomes ``OVERFLOW``, set when either butterfly saturates while a frame is processed and cleared by
writing 1, with the outcome of the other flags where a clear meets a set. ``ID`` reads 0x4146_0101. The patch
``eco/eco2_overflow.patch``, applied after ECO 1's, changes ``afft_regs.sv`` and ``afft.sv``, the port and register
description, the datasheet and the testbench, which gains the run ``overflow``. ``make eco2`` synthesizes the patched
copy and runs ``eco/eco2_overflow.tcl`` on the routed database of ECO 1 (run 08).

The RTL adds two flops on ``clk``, the registered saturation and the flag, and one on ``axil_clk``, the clear strobe
of bit 4, as DONE and ERROR have (review findings R15 and R16). The registered saturation holds through the clear
strobe, so a saturation in either ``clk`` cycle of a clear sets the flag after it.

2. Patch on the Database
========================

``scripts/eco_cones.py`` takes the fan-in cones of the three new registers and of the two changed read-data
registers (``s_axil_rdata[4]`` for the flag, ``s_axil_rdata[0]`` for the ID) from the patched synthesis, back to
register outputs and ports, which it finds in the database by name. It writes them as edits for the stage, with the
cells of the two old read-data cones that then drive nothing. The stage takes the status site's spare gates first,
joins each new flop to the clock leaf, reset, scan enable and scan chain of a reference flop (``done_flag`` and
``error_flag`` on ``clk``, and on ``axil_clk`` the register file's flop with the fewest leaf sinks), and keeps every
net within the fanout limit of 8.

The stage's report (``build/eco2/flow/reports/eco.rpt``, commit ``fc78616``) gives the following figures.

=============================== ==========
Figure                          ECO 2
=============================== ==========
Cells added                     114 (3 flops)
Spare cells used                6
Cells removed                   32
Cells resized, moved            0, 0
Added or moved (at most 200)    114
Fill cells replaced             1,298
Nets rerouted                   276
Router markers                  0
Run time                        30 s
=============================== ==========

The new flops' clock leaves are given in the following table. The ``clk`` leaves were kept at six sinks or fewer in
the base revision for this change.

=================================== ============================ =====
Flop                                Clock leaf                   Sinks
=================================== ============================ =====
``u_regs.overflow_seen``            ``clknet_leaf_105_clk``      6
``u_regs.overflow_flag``            ``clknet_leaf_103_clk``      6
``u_regs.overflow_clear_strobe``    ``clknet_leaf_31_axil_clk``  8
=================================== ============================ =====

The two ``clk`` flops first followed ``done_flag`` and ``error_flag`` in scan chain 6, which took it to 1,159 flops
against 1,157 in the other chains, and the floorplan check of run 10's first attempt failed on that. Each new flop now
joins the shortest chain of its clock after that chain's flop nearest its reference: ``overflow_seen`` follows
``done_flag`` in chain 6 and ``overflow_flag`` a former flop 35 um from ``error_flag`` in chain 7 (1,158 flops each),
and the strobe follows ``cfg_map[349]`` in chain 0 (843 flops). The figures below are those of the first placement of
the chains; run 10 gives those of the final one. The timing of the stage's own extraction is given in the following table, in ns.

======== ============ =========== =========== ==========
Corner   Setup before Setup after Hold before Hold after
======== ============ =========== =========== ==========
slow     +1.145       +1.135      +0.257      +0.257
fast     +3.243       +3.242      +0.077      +0.077
======== ============ =========== =========== ==========

The patched bench was also run once against the ECO 1 RTL, in a scratch copy: every run failed at the ID check
(0x4146_0100). With the bench expecting the old ID, only ``overflow`` failed, with 19 errors, the first that
``STATUS.OVERFLOW`` stays 0 for 4,000 cycles after a frame that clamps.

3. What Failed on the Way
=========================

* The new cones' cells that read only other new cells had no placed neighbour to start from; they are now seeded pass
  by pass from those placed before them.
* The first strobe reference was chosen by distance alone and its ``axil_clk`` leaf would have had 9 sinks. The
  stage now takes the leaf with the fewest sinks first, and fails on a leaf over the limit.
* A first sign-off run failed the fanout check on five nets that the cones read (a port buffer and buffer-tree nets
  of reset and scan enable at 9 loads), and the frozen check on the three added flops and the 32 removed cells. The
  stage now moves new loads to a net of the same buffer tree with room, or behind a buffer of their own, and writes
  the frozen exceptions (``signoff/afft_eco2_except.toml``, generated).

4. Sign-off
===========

The whole sign-off command ran on the ECO 2 revision with ``--record`` in a clean checkout at commit ``ef56d88``, on
6 threads, and gave SIGNOFF PASS with 29 checks passed (lock, rebuilt, levels, faults and record not applicable). The
patched bench passed 12 of 12 runs, coverage was 99.6% of lines and 99.3% of branches, and the mutant check caught 29
of 30 and 20 of 20, with the same survivor as the base. The frozen check found no change of ports, pins, pin order,
outline, clock tree or placement beyond the listed exceptions, and the goals held the added and moved cells to 200.
The figures against the revision it started from are given in the following table.

============================== ================== ==================
Figure                         ECO 1 (run 08)     ECO 2
============================== ================== ==================
Setup slack, slow (func)       +1.093 ns          +1.094 ns
Hold slack, fast (func)        +0.079 ns          +0.079 ns
Shift setup, slow              +2.758 ns          +2.757 ns
Clock skew, port skew          0.146, 0.063 ns    0.146, 0.063 ns
Synthesized cells              40,325             40,200
Placed cells                   50,004             50,086
Power (workload, typical)      56.3 mW            56.3 mW
IR drop, VDD                   0.092%             0.092%
Cells added, moved, removed    12, 0, 0           114, 0, 32
Nets rerouted (frozen check)   52                 338
============================== ================== ==================

Its main figures are in ``runs/signoff.csv`` under ``afft_eco2``. Run 10 rebuilds and signs it off again with the
release bars.
