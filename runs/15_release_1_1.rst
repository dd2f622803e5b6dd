.. ----------------------------------------------------------------------------
.. 15_release_1_1.rst    Clean make signoff with the release bars on all four revisions
.. ----------------------------------------------------------------------------

================================================
Run 15: Release 1.1, Clean make signoff
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran at commit ``c2da6ab`` in a fresh clone of the repository that
lies beside the specification's lock, with ``build/`` a link to an empty cache folder. It rebuilt the base revision
from synthesis to GDS, applied the three patches to copies, synthesized each patched copy as its equivalence
reference, ran the three ECO stages on the routed databases in turn (ECO 1 on the base, ECO 2 on ECO 1, ECO 3 on
ECO 2) and streamed their GDS, and then ran the whole sign-off command with the release bars and the project's own
checks on each revision: the four-state reset check, the former's clock-gate check on every bench run, the scan shift
simulation of all eight chains, the clock report at each corner and the floorplan check. The record check compared
each revision's main figures with ``runs/signoff.csv``.

The run started at 13:17 and ended at 15:17, 1 hour 59 minutes 42 seconds of wall time, with a peak of 7.8 GB in one
process. The extra DRC run on ECO 3 (run 13), the CI check and ``make handoff`` (Section 4) ran beside it on the same
15 cores. ``make signoff`` exited 0.

2. Verdicts
===========

The sign-off command's verdicts were these.

.. code-block:: text

   SIGNOFF PASS afft: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS afft_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS afft_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS afft_eco3: 31 passed; not applicable: rebuilt, levels, faults

The lock check ran in this clone and passed on each revision (2 items on the base, 1 on each ECO). The record check
passed 16 of 16 figures on each revision. ECO 3's frozen check passed 15 of 15 items: the ports, pins, pin order,
outline, clock tree, placement and base layers of ECO 2's database, and each of Via3, Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2, which ECO 3 leaves as they were. Its goals check passed 7 of 7 items,
among them the goals of 0 on ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``.

The own checks passed on every revision. The lines of ECO 3 were these.

.. code-block:: text

   XCHECK PASS: control outputs known from 4 edges into reset on
   gate-check: 12 of 12 runs pass
   scan shift: chain 0 on axil_clk passes, 843 flops
   scan shift: chain 6 on clk passes, 1158 flops
   scan shift: chain 7 on clk passes, 1158 flops
   check_floorplan: pass
   signoff: afft_eco3 done, status so far 0

3. Figures
==========

The main figures of the four revisions are given in the following table. Slack is in ns, from the sign-off command's
extraction, setup at the slow corner and hold at the fast one.

=================================== ============== ============== ============== ==============
Figure                              Base           ECO 1          ECO 2          ECO 3
=================================== ============== ============== ============== ==============
Setup slack, func                   +1.093         +1.093         +1.094         +1.094
Hold slack, func                    +0.079         +0.079         +0.079         +0.079
Setup slack, shift                  +2.758         +2.758         +2.757         +2.757
Clock skew, port skew               0.146, 0.063   0.146, 0.063   0.146, 0.063   0.146, 0.063
Clock slew at registers             55 ps          55 ps          55 ps          55 ps
Static IR drop, VDD                 0.092%         0.092%         0.092%         0.092%
Power (workload, typical)           56.4 mW        56.3 mW        56.3 mW        56.3 mW
Synthesized cells                   40,319         40,325         40,200         40,314
Placed cells                        49,992         50,004         50,086         50,086
Cell area, um2                      962,131        962,240        962,991        962,991
Cells added, moved, removed         --             12, 0, 0       114, 0, 32     0, 0, 0
Nets rerouted (frozen check)        --             52             338            9
Lines, branches covered             99.6%, 99.3%   99.6%, 99.3%   99.6%, 99.3%   99.6%, 99.3%
Mutants caught, all and control     29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20
DRC markers (main rules), LVS       0, pass        0, pass        0, pass        0, pass
=================================== ============== ============== ============== ==============

ECO 3's synthesized count is that of its patched RTL, the equivalence reference; its layout keeps ECO 2's 50,086
placed cells, of which none was resized. The inter-clock slack of the clock report at the slow corner is +5.22 ns
setup and +0.47 ns hold on the base revision, +4.72 and +0.49 ns on ECO 2, and +4.69 and +0.49 ns on ECO 3, where
the worst setup path runs from ``clk`` into the read data register ``s_axil_rdata[1]``. The least SRAM clock lead is
1.158 ns on ECO 3.

4. Beside the Run
=================

* CI: ``.ci/run`` in a fresh clone of commit ``c2da6ab`` with an empty HOME passed 16 checks in 824 s, beside the
  release run and the extra DRC run.
* Hand-off: ``make handoff THREADS=4`` at commit ``c2da6ab``, in a clone whose build folder was a copy of the
  project checkout's build folder after run 13's rebuild, took 17 min 13 s with a peak of 0.5 GB. It gave the figures of run 14 at every mode and corner of
  the three revisions, the three abstracts agreed (3624.0000 by 1239.8400 um, 402 pins, 685 pin shapes), and the
  stand-alone timer gave every port group's slack within 3.4 ps of the hand-off reports.

5. Unchecked
============

The SRAMs are black boxes in LVS and DRC. The release bars leave the kit's extra DRC rules out at this size; runs 11
and 13 ran them to the end on the base, ECO 2 and ECO 3. Density was not checked, since the SoC fills the block
(integration notes, Section 7.7). The rtl check proved all but 348 of about 29,300 compare points on each revision,
which rest on 20,000 random cycles (the butterflies' product registers), as in run 05. The sign-off command's
mutant check leaves the former's survivor alive on each revision (number 21 in ECO 3's draw), which the gate check
catches (testbench notes, Section 6). Glitch power is not counted.
