.. ----------------------------------------------------------------------------
.. 08_eco1_rounding.rst    ECO 1, round half to even, on the routed base
.. ----------------------------------------------------------------------------

======================================
Run 08: ECO 1, Round Half to Even
======================================

1. Change
=========

The stage shift of both butterflies changes from round half up to round half to even. ``eco/eco1_rounding.patch``
changes the RTL (one line of ``afft_butterfly.sv``), the model's rounding, the datasheet's rule (Section 6.2) and the
testbench, which gains the runs ``rounding`` (every cell holds sums ending in binary 01, where the two rules differ)
and ``dc_bias`` within it (the mean of bin 0 over 512 random cells against the model). ``make eco1`` applies the patch
to a copy under ``build/eco1/src``, writes that copy's vectors with its patched model, synthesizes it, and runs
``eco/eco1_rounding.tcl`` on the routed base database.

2. Patch on the Database
========================

Half to even adds ``z[0] & z[1]`` where half up added ``z[0]``. In the synthesized rounding logic the low sum bit
``z[0]`` of each of the eight 18-bit parts (four per butterfly) reaches two gates, and the carry out of the low bit is
``z[0] & z[1]`` under both rules. The stage therefore moves those two loads to ``z[0] & (z[1] | ~shift)``, which equals
``z[0]`` without the shift and gives the new bit and the old carry with it. Nothing beyond the low bit changes. The
patch was derived by hand from the gates; the sign-off's equivalence checks prove it.

One part of each butterfly is built from the spare gates placed beside its rounding stage (an inverter, two NAND or
two NOR gates, and an inverter), and the other six from a two-input gate pair each. The stage shift is taken from the
net of its buffer tree nearest each part that has room under the fanout limit of 8.

The stage's report (``build/eco1/flow/reports/eco.rpt``, commit ``fc78616``) gives the following figures.

=============================== ==========
Figure                          ECO 1
=============================== ==========
Cells added                     12
Spare cells used                7
Cells removed, resized, moved   0, 0, 0
Added or moved (at most 200)    12
Fill cells replaced             207
Nets rerouted                   44
Router markers                  0
Run time                        22 s
=============================== ==========

The timing of the stage's own extraction before and after the change is given in the following table, in ns.

======== ============ =========== =========== ==========
Corner   Setup before Setup after Hold before Hold after
======== ============ =========== =========== ==========
slow     +1.145       +1.145      +0.257      +0.257
fast     +3.243       +3.243      +0.077      +0.077
======== ============ =========== =========== ==========

The patched bench was also run once against the unpatched butterfly, in a scratch copy: 11 of its 12 runs failed
(``registers`` passes, since it streams nothing), and in the ``rounding`` run 20,201 of 20,480 output beats differed.
There the design's bin-0 mean over the ``dc_bias`` cells equalled the half-up mean exactly (I part -53.748 against
-55.250 for the model and -55.258 exact), which is the bias that the change removes.

3. What Failed on the Way
=========================

* The first stage sought the stage shift among the inputs of the low bit's loads and found none: the shift reaches
  them through inverter pairs. The search then followed buffers and inverters with their polarity.
* The chain report of the stage stopped early in two chains, where repair had put an inverter pair and a hold delay
  cell between a flop and the next scan input. The chain walk now follows both.
* A first sign-off run failed the fanout check on two nets of the shift's buffer tree, which the new gates had taken to
  9 loads. The stage now takes the shift from a net with room.

4. Sign-off
===========

The whole sign-off command ran on the ECO 1 revision with ``--record`` in a clean checkout at commit ``ef56d88``, on
6 threads, and gave SIGNOFF PASS with 29 checks passed (lock, rebuilt, levels, faults and record not applicable). The
patched bench passed 12 of 12 runs, coverage was 99.6% of lines and 99.3% of branches, and the mutant check caught 29
of 30 and 20 of 20, with the same survivor as the base. The frozen check found no change of ports, pins, pin order,
outline, clock tree or placement beyond the listed exceptions, and the goals held the added and moved cells to 200.
The figures against the revision it started from are given in the following table.

============================== ================== ==================
Figure                         Base (run 06)      ECO 1
============================== ================== ==================
Setup slack, slow (func)       +1.093 ns          +1.093 ns
Hold slack, fast (func)        +0.079 ns          +0.079 ns
Shift setup, slow              +2.758 ns          +2.758 ns
Clock skew, port skew          0.146, 0.063 ns    0.146, 0.063 ns
Synthesized cells              40,319             40,325
Placed cells                   49,992             50,004
Power (workload, typical)      56.4 mW            56.3 mW
IR drop, VDD                   0.092%             0.092%
Cells added, moved, removed    --                 12, 0, 0
Nets rerouted (frozen check)   --                 52
============================== ================== ==================

Its main figures are in ``runs/signoff.csv`` under ``afft_eco1``. Run 10 rebuilds and signs it off again with the
release bars.
