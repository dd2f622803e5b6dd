.. ----------------------------------------------------------------------------
.. 27_lp_layout.rst    Low-power stepping's layout, power and sign-off
.. ----------------------------------------------------------------------------

=====================================================
Run 27: afft_lp, First Attempt, 37.51 mW and Sign-off
=====================================================

1. Method
=========

The low-power stepping is ECO 3's sources with its power patch (``lp/afft_lp.patch``), synthesized and laid out by
the base's flow in the released outline, with ECO 3's pin table and the speed grade's spare grid
(``lp/afft_lp_settings.mk``), at commit ``797d0e8``. ``make lp-power`` builds the layout to GDS, runs the sign-off
command's power check alone with ECO 3's feed points on the whole workload, and sums its instance table against
run 26's with ``scripts/power_groups.py``. ``make lp-feeds-check`` showed that ECO 3's feed points lie on the
stepping's own TopMetal1 straps. The whole sign-off command then ran on the same layout.

Two builds were made before it with the same flow and settings, to price the new layout and part of the patch on
their own: the reference layout, ECO 3's function with only the scan enable wired to the units (no gate), and a
build with only the corner turn's, the phase corrector's and the engine's gates. The patch was written in two
parts, the formatter, input slice and register file in one, and the corner turn, phase corrector and FFT engine in
the other, and each part passed the bench's 12 runs before the two were joined.

2. Power
========

The power check's figure for each build is given in the following table, against ECO 3's of run 26.

=================================================== ========= =========
Build                                               mW        Change
=================================================== ========= =========
ECO 3, released layout (run 26)                     56.31     --
Reference layout, no new gate                       55.57     -0.74
Corner turn, phase corrector and engine gates       47.15     -9.16
Whole patch (this attempt)                          37.51     -18.80
=================================================== ========= =========

The reference layout shows that the new placement and tree alone give 0.74 mW, mostly in the upper tree levels.
The whole patch is 33% below ECO 3 and 7.49 mW inside the goal of 45.0 mW, so this attempt is the stepping's
layout and no further attempt was made.

The figures by kind are these.

========================== ======== ======== ========
Kind                       ECO 3    afft_lp  Change
========================== ======== ======== ========
Registers                  32.200   19.377   -12.823
Clock tree, leaf buffers   7.668    4.082    -3.586
Clock tree, upper levels   5.408    3.016    -2.392
Clock gates                0.184    0.233    +0.049
Other logic                9.017    8.971    -0.046
SRAMs                      1.834    1.834    0.000
Total                      56.311   37.512   -18.798
========================== ======== ======== ========

The register groups, in mW, are given in the following table with each gate's open rate from the gate check's
workload run (``make lp-gate-check``).

==================================== ====== ======== ======== ======== ===========
Group                                Flops  ECO 3    afft_lp  Change   Gate open
==================================== ====== ======== ======== ======== ===========
Formatter beat buffer                552    2.308    0.195    -2.113   3.77% a slot
Formatter output register            138    0.654    0.201    -0.452   15.10%
Register file (write side)           821    2.225    0.080    -2.146   0.08%
Register read data                   32                                0.80%
Input beat register                  130    0.584    0.233    -0.351   32.10%
Input configuration copy             400    2.073    0.007    -2.067   0.23%
Phase corrector                      548    2.939    1.442    -1.497   30.20%
Corner-turn read capture             512    2.146    0.113    -2.033   1.89% a macro
Corner-turn transport and select     512    2.106    0.188    -1.918   3.77%
FFT operand and write-back           384    3.275    3.069    -0.206   90.62%
FFT control                          172    1.163    1.097    -0.066   90.62%
FFT butterflies                      674    5.370    5.281    -0.089   90.62%
FFT working store                    2,048  5.101    5.089    -0.013   own gates
==================================== ====== ======== ======== ======== ===========

The register file's two gates are one row of the breakdown. The trees below the shut groups gave the rest. The
ungated ``clk`` tree fell from 4.98 to 2.59 mW, the corner turn's read tree, which now clocks only its 103 control
flops, from 2.66 to 0.23 mW, the ``axil_clk`` tree from 0.96 to 0.06 mW, and the tree between the engine gate and
the working store's gates from 3.58 to 2.99 mW. The new trees below the phase corrector's gates cost 0.32 mW and those
below the other new gates 0.25 mW in all.

Each measure's gain, its registers with the trees of its own gates, is given in the following table. The ungated
``clk`` tree's 2.39 mW is shared by the groups that left it and is listed on its own.

=============================================================== ========
Measure                                                         mW
=============================================================== ========
Corner turn: capture, half select, transport, and its read tree -6.32
Register file, two gates on ``axil_clk``, with its tree          -3.05
Formatter beat buffer, multiplexers kept (P1)                   -2.07
Configuration copy, loads only on a change (P2)                 -2.07
Phase corrector stage gates (P4)                                -1.18
Engine busy gate, registers and the tree below it (P5)          -0.96
Formatter output register, register-based enable (P3)           -0.41
Input beat register, register-based enable (P3)                 -0.28
Ungated ``clk`` tree                                            -2.39
New gate cells, other logic, former and the rest                -0.07
Total                                                           -18.80
=============================================================== ========

3. Layout and Sign-off
======================

Global routing's first routes overflowed 8,450 tracks on 2,696 gcell edges, and its repair ended with 2 tracks on 2
edges over the adjusted capacity and no edge short of tracks. Detailed routing went from 21,732 violations after
its first pass to none. The flow's last report gave setup +0.979 ns and hold +0.075 ns.

``signoff run signoff/afft_lp.toml`` passed every check but the record check, which had no row for the new revision
yet (29 passed, record failed; written by the record run of this layout). Its figures are these.

================================ ==========================================================
Figure                           Value
================================ ==========================================================
Setup, slow, functional          +0.911 ns (butterfly 1 twiddle to product register)
Hold, fast                       +0.077 ns
Shift setup, slow                +2.093 ns
Clock skew, slew                 0.183 ns, 67 ps
Port skew                        0.056 ns
Cells                            40,095 synthesized, 51,541 placed, 975,590 um2
Wire                             3.67 m
Static IR drop                   0.084% VDD, 0.080% VSS
Power                            37.51 mW (goal at most 45.0)
Bench, coverage, mutants         12 of 12 runs, 96 cycles a cell; lines 99.6%, branches 98.2%; 29 of 30, 19 of 20
================================ ==========================================================

The clock report's new section gives the worst slack at each group of gate enables at the slow corner. The worst
setup is 3.409 ns, at the configuration copy's gate, whose enable comes from ``axil_clk`` flops, and the worst hold
0.951 ns, at the working store's gates. Every new gate's enable comes from flops, and none from a port.

4. Equivalence with ECO 3
=========================

The sign-off's equiv and rtl checks prove the stepping's netlists against its own patched RTL. ``make
lp-equivalence-eco3`` ran the equivalence checker on the stepping's placed netlist against ECO 3's RTL. It ended
NOT-EQUIVALENT: it pairs registers by name and compares their next-state functions, and does not take a gated
clock as a load enable, so a register that holds behind a shut gate where ECO 3's loads a value that nothing reads
counts as a difference (its first was the macros' bit-mask pins in a cycle with no write, from the phase
corrector's last stage). ECO 3's RTL is therefore not proved equal to the patch. What stands in is the locked
bench (12 of 12 runs on the RTL and the netlist), the gate check, which holds every new gate shut where its group
holds, and the input slice's compare with ECO 3's (``make lp-input-compare``, 4 seeds of 400,000 cycles, every
output in every cycle).

5. Mutant Survivor
==================

The sign-off's mutant check left two mutants alive. Number 22 is the former's ``gather_valid`` stuck at 1, the
released survivor that ``make gate-check`` catches. Number 97 is new: the register file's read data with
``read_ready`` stuck at 1 as their load condition. Their gate opens only on ``read_ready``, so the mutant keeps the
function and no bench can kill it. Its cost is power, since the read value would toggle the flops' data inputs
behind the shut gate. The equivalence checker could not prove it equal either, for the reason of Section 4.
``make lp-mux-check`` now holds every register whose load enable was kept beside its gate to a load enable in the
synthesized netlist, and its selftest synthesizes the mutant, which fails it (0 of 32 read data flops).

6. Not Checked
==============

No sizing for power was made. The goal was met with 7.5 mW to spare, and setup stands at +0.911 ns, so cells were
left as repair sized them, keeping the margin for the SoC's fill. Glitch power is not counted by the power check.
The gate check runs on the RTL in two states, so an unknown enable is covered only by the four-state reset check.
