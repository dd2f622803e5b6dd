.. ----------------------------------------------------------------------------
.. 25_release_1_3.rst    Clean make signoff with the release bars on six revisions
.. ----------------------------------------------------------------------------

================================================
Run 25: Release 1.3, Clean make signoff
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran at commit ``b8c8478`` in a fresh clone of the repository that
lies beside the specification's lock, with ``build/`` a link to an empty cache folder and an empty HOME. It rebuilt
the base revision from synthesis to GDS, the three late changes on the routed databases in turn, the speed grade
from its patched copy and synthesis to GDS, and the narrow-slot derivative from ECO 3's sources and synthesis to GDS
in its own outline, and then ran the whole sign-off command with the release bars and the project's own checks on
each revision. The grade's and the derivative's own checks ran in their own flow settings, with the spares selftest
and the fill study besides, and on the grade the macro access check in both simulators.

The run started at 01:23 and ended at 04:40, 3 hours 16 minutes 53 seconds of wall time, and ``make signoff`` exited
0. The largest process on the machine reached 7.9 GB. CI ran beside it on the same 15 cores for its first minutes,
and the extra DRC run on the derivative (run 24) for its first 15. The routed DEFs of all six revisions are
identical to those of the project's checkout: the base's and ECO 3's to release 1.2's, the grade's to run 17's and
the derivative's to run 21's. Commit ``b8c8478`` is release 1.3. The two commits after it that recorded runs 24 and
25, ``5ef9879`` and ``fd11642``, change documents and run records only.

2. Verdicts
===========

The sign-off command's verdicts were these.

.. code-block:: text

   SIGNOFF PASS afft: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS afft_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS afft_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS afft_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS afft_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS afft_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check ran and passed on each revision. The record check passed 16 of 16 figures on each 120 MHz revision, the derivative included, and 17 of 17 on the
grade. The own checks passed on every revision. The lines of the
derivative were these.

.. code-block:: text

   XCHECK PASS: control outputs known from 4 edges into reset on
   gate-check: 12 of 12 runs pass
   scan shift: chain 0 on axil_clk passes, 843 flops
   scan shift: chain 7 on clk passes, 1161 flops
   spare sites 24 of 24, spare cells 480 of 51532 standard cells (0.93 %)
   farthest cell from a spare site: u_former.u_map_clock_gate.u_gate, 246.1 um from band_0_2 (reach 300 um)
   check_floorplan: pass
   check-spares-selftest: the missing site, the flop off its leaf, the flop off its chain and the cut read capture were rejected
   fill_report: the fill is seen by the extraction, meets the kit's density limits and leaves every slack positive
   signoff: afft_narrow done, status so far 0

The grade's macro access check passed 12 of 12 runs in both simulators, and its four-state selftest failed on the
floating enable as it must. The fill study on the derivative gave run 23's figures again (+1.100 ns setup and
+0.047 ns hold with fill).

3. Figures
==========

The main figures of the six revisions are given in the following table. Slack is in ns, from the sign-off command's
extraction, setup at the slow corner and hold at the fast one, at 120 MHz but for the grade at 150 MHz.

=================================== ============== ============== ============== ============== ============== ==============
Figure                              Base           ECO 1          ECO 2          ECO 3          Grade          Derivative
=================================== ============== ============== ============== ============== ============== ==============
Setup slack, func                   +1.093         +1.093         +1.094         +1.094         +0.649         +1.251
Hold slack, func                    +0.079         +0.079         +0.079         +0.079         +0.058         +0.056
Setup slack, shift                  +2.758         +2.758         +2.757         +2.757         +1.910         +2.812
Clock skew, port skew               0.146, 0.063   0.146, 0.063   0.146, 0.063   0.146, 0.063   0.173, 0.071   0.234, 0.064
Clock slew at registers             55 ps          55 ps          55 ps          55 ps          66 ps          62 ps
Static IR drop, VDD                 0.092%         0.092%         0.092%         0.092%         0.099%         0.076%
Power (workload, typical)           56.4 mW        56.3 mW        56.3 mW        56.3 mW        68.2 mW        57.1 mW
Synthesized cells                   40,319         40,325         40,200         40,314         41,460         40,314
Placed cells                        49,992         50,004         50,086         50,086         55,246         51,532
Cell area, um2                      962,131        962,240        962,991        962,991        1,000,734      975,688
Die area, um2                       4,493,180      4,493,180      4,493,180      4,493,180      4,493,180      3,424,680
Lines, branches covered             99.6%, 99.3%   99.6%, 99.3%   99.6%, 99.3%   99.6%, 99.3%   99.6%, 99.3%   99.6%, 99.3%
Mutants caught, all and control     29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20
DRC markers (main rules), LVS       0, pass        0, pass        0, pass        0, pass        0, pass        0, pass
=================================== ============== ============== ============== ============== ============== ==============

4. Beside the Run
=================

* CI: ``.ci/run`` in a fresh clone of commit ``b8c8478`` with an empty HOME passed 18 checks in 485 s, three at a time,
  beside the release run and the extra DRC run. The serial CI at commit ``193faed`` had taken 1,295 s beside the
  hand-off and the extra DRC run, over the 20 minutes, which is why the checks now run side by side. The first
  parallel run, at commit ``85b4ccf``, stopped after 167 s because the grade's bench files had no rule of their own,
  which ``b8c8478`` adds; nothing was moved out of CI.
* Hand-off: ``make handoff THREADS=4`` in a fresh clone of commit ``193faed`` with an empty build folder took 2,022 s
  and exited 0; the later commits up to ``b8c8478`` change the CI rule, one dependency line of the grade's make file
  and documents. The three released abstracts agree (402 pins, 685 pin shapes), the grade's with ECO 3's and the
  base's, and the derivative's with ECO 3's across the change of outline (132 north, 139 south and 129 west pins).
  The stand-alone timer gave every figure within 3.4 ps of the hand-off reports on the released revisions, 1.8 ps on
  the grade and 2.9 ps on the derivative. The derivative's worst slacks at hand-off are +1.251 ns setup at slow and
  +0.056 ns hold at fast, equal to sign-off's within 1 ps. The routed DEFs of all six revisions in that clone are
  identical to those of the project's checkout.
* Extra DRC on the derivative's GDS: run 24, no marker.

5. Unchecked
============

The SRAMs are black boxes in LVS and DRC. The release bars leave the kit's extra DRC rules out at this size; runs 11,
13, 19 and 24 ran them to the end on the base, ECO 2, ECO 3, the grade and the derivative. Density was not checked,
since the SoC fills the block; runs 18 and 23 give the fill's timing cost. The rtl check proved all but 348 of about
29,300 compare points on each revision, which rest on 20,000 random cycles. The mutant check leaves the former's
survivor alive on each revision, which the gate check catches. The grade's macro access rule rests on the check over
the bench runs, not on a proof. Glitch power is not counted.

These limits of the release stay as well. The hand-off timing models describe functional mode only. ECO 1's gate patch
was written from the synthesized gates, not generated, and rests on the sign-off's equivalence checks (run 08). The
status site of the 120 MHz revisions has only an inverter and a tie-high cell left, so a further change there needs a
base stepping with more spares (run 12), as the grade's and the derivative's band sites give. The stand-alone timer's
gap of up to 3.4 ps against the hand-off reports, within the limit of 5 ps, comes from a few hold paths at slow whose
cause was not found at this release (integration notes, Section 7.6). The grade's fill cost is that of grounded fill
at the kit's least spacing, an upper bound (run 18), and a spare flop takes the nearest clock leaf as deep in the tree
as its own, not the nearest of all. On the derivative one layout attempt was made and met the outline, so no padding
or region was tried for the densest logic. Its congestion map is an estimate from the global routes' guides, and the
router's own edge counts decided (run 21). Its IR sweep ran at one offset of the SoC's straps (run 22), and run 28
later ran eight.
