.. ----------------------------------------------------------------------------
.. 20_release_1_2.rst    Clean make signoff with the release bars on five revisions
.. ----------------------------------------------------------------------------

================================================
Run 20: Release 1.2, Clean make signoff
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran at commit ``7b0d967`` in a fresh clone of the repository that
lies beside the specification's lock, with ``build/`` a link to an empty cache folder and an empty HOME. It rebuilt
the base revision from synthesis to GDS, the three late changes on the routed databases in turn, and the speed grade
``afft_150`` from its patched copy and synthesis to GDS, and then ran the whole sign-off command with the release
bars and the project's own checks on each revision. The grade's own checks ran in its own flow setting and added the
macro access check, the spares selftest and the fill study.

The run started at 20:14 and ended at 22:38, 2 hours 23 minutes 23 seconds of wall time, and ``make signoff`` exited
0. The largest process on the machine reached 8.0 GB during the run, which the sampling did not attribute to a run.
The extra DRC run on the grade (run 19), CI and ``make handoff`` (Section 4) ran beside it on the same 15 cores. The routed DEFs of the base revision and ECO 3 are identical to those of release
1.1 (run 15), and the grade's to the one of run 17.

2. Verdicts
===========

The sign-off command's verdicts were these.

.. code-block:: text

   SIGNOFF PASS afft: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS afft_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS afft_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS afft_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS afft_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check ran and passed on each revision (3 items on the base and the grade, 2 on each ECO). The record check
passed 16 of 16 figures on each 120 MHz revision and 17 of 17 on the grade. The own checks passed on every revision.
The lines of the grade were these.

.. code-block:: text

   XCHECK PASS: control outputs known from 4 edges into reset on
   gate-check: 12 of 12 runs pass
   scan shift: chain 0 on axil_clk passes, 843 flops
   scan shift: chain 7 on clk passes, 1163 flops
   spare sites 27 of 27, spare cells 540 of 55246 standard cells (0.98 %)
   farthest cell from a spare site: hold18749, 283.3 um from band_4_0 (reach 300 um)
   check_floorplan: pass
   sram-cycle-check: 12 of 12 runs pass, 170112 captures checked
   check-spares-selftest: the missing site, the flop off its leaf, the flop off its chain and the cut read capture were rejected
   fill_report: the fill is seen by the extraction, meets the kit's density limits and leaves every slack positive
   signoff: afft_150 done, status so far 0

3. Figures
==========

The main figures of the five revisions are given in the following table. Slack is in ns, from the sign-off
command's extraction, setup at the slow corner and hold at the fast one, at 120 MHz for the first four and 150 MHz
for the grade.

=================================== ============== ============== ============== ============== ==============
Figure                              Base           ECO 1          ECO 2          ECO 3          Grade
=================================== ============== ============== ============== ============== ==============
Setup slack, func                   +1.093         +1.093         +1.094         +1.094         +0.649
Hold slack, func                    +0.079         +0.079         +0.079         +0.079         +0.058
Setup slack, shift                  +2.758         +2.758         +2.757         +2.757         +1.910
Clock skew, port skew               0.146, 0.063   0.146, 0.063   0.146, 0.063   0.146, 0.063   0.173, 0.071
Clock slew at registers             55 ps          55 ps          55 ps          55 ps          66 ps
Static IR drop, VDD                 0.092%         0.092%         0.092%         0.092%         0.099%
Power (workload, typical)           56.4 mW        56.3 mW        56.3 mW        56.3 mW        68.2 mW
Synthesized cells                   40,319         40,325         40,200         40,314         41,460
Placed cells                        49,992         50,004         50,086         50,086         55,246
Cell area, um2                      962,131        962,240        962,991        962,991        1,000,734
Lines, branches covered             99.6%, 99.3%   99.6%, 99.3%   99.6%, 99.3%   99.6%, 99.3%   99.6%, 99.3%
Mutants caught, all and control     29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20
DRC markers (main rules), LVS       0, pass        0, pass        0, pass        0, pass        0, pass
=================================== ============== ============== ============== ============== ==============

4. Beside the Run
=================

* CI: ``.ci/run`` in a fresh clone of commit ``7b0d967`` with an empty HOME passed 17 checks in 1,033 s, beside the
  release run and the extra DRC run.
* Hand-off: ``make handoff THREADS=3`` in a fresh clone of commit ``7b0d967`` with an empty build folder took 1,737 s
  and exited 0. The four abstracts agree (3624.0000 by 1239.8400 um, 402 pins, 685 pin shapes), the grade's with
  ECO 3's and the base's. The stand-alone timer gave every figure within 3.4 ps of the hand-off reports on the three
  released revisions and within 1.8 ps on the grade. The grade's worst slacks at hand-off are +0.650 ns setup at slow
  and +0.059 ns hold at fast, equal to sign-off's within 1 ps.

5. Unchecked
============

The SRAMs are black boxes in LVS and DRC. The release bars leave the kit's extra DRC rules out at this size; runs 11,
13 and 19 ran them to the end on the base, ECO 2, ECO 3 and the grade. Density was not checked, since the SoC fills
the block; run 18 gives the fill's timing cost. The rtl check proved all but 348 of about 29,300 compare points on
each revision, which rest on 20,000 random cycles. The mutant check leaves the former's survivor alive on each
revision, which the gate check catches. The grade's macro access rule rests on the check over the bench runs, not
on a proof. Glitch power is not counted.
