.. ----------------------------------------------------------------------------
.. 10_release_signoff.rst    Clean make signoff with the release bars
.. ----------------------------------------------------------------------------

=========================================
Run 10: Release 1.0, Clean make signoff
=========================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a fresh clone whose ``build/`` started empty. It rebuilt the
base revision from synthesis to GDS, applied both patches to copies, synthesized them, ran both ECO stages and
streamed their GDS, and then ran the whole sign-off command with the release bars and the project's own checks
(four-state reset check, former clock-gate check, scan shift simulation, clock report and floorplan check) on each
revision in turn. The record check compared each revision's main figures with ``runs/signoff.csv``. The clone lies
outside the project's folder, so the lock check found no lock beside it and was not applicable; ``signoff lock`` in
the project's folder passes.

2. First Attempt
================

The first clean run, at commit ``d54990f``, took 1 hour 19 minutes with a peak of 7.8 GB in one process. The sign-off
command gave SIGNOFF PASS for all three revisions (29, 30 and 30 checks), and every own check passed on the base and
on ECO 1. On ECO 2 the floorplan check failed:

.. code-block:: text

   scan chain 6 on clk: 1159 flops, 29.5 mm between them
   scan chain 7 on clk: 1157 flops, 28.9 mm between them
   FAIL scan chains on clk range from 1157 to 1159 flops
   check_floorplan: 1 faults

Both new ``clk`` flops of ECO 2 had joined chain 6, after their clock-leaf references ``done_flag`` and
``error_flag``, which lie in the same chain. The chains of one clock must stay within one flop of each other, so the
ECO stage now puts each new flop into the shortest chain of its clock, after that chain's flop nearest its reference:
``overflow_seen`` after ``done_flag`` in chain 6, ``overflow_flag`` after a former flop 35 um from ``error_flag`` in
chain 7, and the strobe in chain 0. The clock leaves are unchanged. The fix is commit ``2162107``.

3. Second Attempt
=================

The second clean run, at commit ``2162107``, took 1 hour 36 minutes with a peak of 7.8 GB in one process, and
``make signoff`` exited 0. Commit ``2162107`` is release 1.0 of the base revision, ECO 1 and ECO 2. The sign-off
command's verdicts were these.

.. code-block:: text

   SIGNOFF PASS afft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS afft_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS afft_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check passed 16 of 16 figures on each revision, within 2% of ``runs/signoff.csv``. The own checks passed
on every revision: the four-state reset check (``XCHECK PASS``), the gate check (12 of 12 runs), the scan shift of
all eight chains and the floorplan check. The changed revision's chains shifted with 843 flops on ``axil_clk`` and
1,157 to 1,158 on ``clk``:

.. code-block:: text

   scan shift: chain 0 on axil_clk passes, 843 flops
   scan shift: chain 6 on clk passes, 1158 flops
   scan shift: chain 7 on clk passes, 1158 flops
   check_floorplan: pass
   signoff: afft_eco2 done, status so far 0

4. Figures
==========

The main figures of the three revisions are given in the following table. Slack is in ns, from the sign-off
command's extraction, setup at the slow corner and hold at the fast one.

=================================== ============== ============== ==============
Figure                              Base           ECO 1          ECO 2
=================================== ============== ============== ==============
Setup slack, func                   +1.093         +1.093         +1.094
Hold slack, func                    +0.079         +0.079         +0.079
Setup slack, shift                  +2.758         +2.758         +2.757
Clock skew, port skew               0.146, 0.063   0.146, 0.063   0.146, 0.063
Clock slew at registers             55 ps          55 ps          55 ps
Static IR drop, VDD                 0.092%         0.092%         0.092%
Power (workload, typical)           56.4 mW        56.3 mW        56.3 mW
Synthesized cells                   40,319         40,325         40,200
Placed cells                        49,992         50,004         50,086
Cell area, um2                      962,131        962,240        962,991
Cells added, moved, removed         --             12, 0, 0       114, 0, 32
Nets rerouted (frozen check)        --             52             338
Lines, branches covered             99.6%, 99.3%   99.6%, 99.3%   99.6%, 99.3%
Mutants caught, all and control     29/30, 20/20   29/30, 20/20   29/30, 20/20
DRC markers (main rules), LVS       0, pass        0, pass        0, pass
=================================== ============== ============== ==============

The inter-clock slack of the clock report at the slow corner is +5.22 ns setup and +0.47 ns hold, and the SRAM clock
lead at least 1.16 ns, as in run 05.

5. Unchecked
============

The lock check was not applicable in the clone, as said above. The kit's extra DRC rules are left out by the release
bars at this size; run 11 ran them on the base revision only. The SRAMs are black boxes in LVS. The mutant that the
sign-off command's check leaves alive is caught by the gate check, not by that command.
