.. ----------------------------------------------------------------------------
.. 35_release_1_5.rst    Release 1.5, eight revisions with the release bars
.. ----------------------------------------------------------------------------

==========================================================
Run 35: Release 1.5, make signoff with the Release Bars
==========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=2 SIGNOFF_THREADS=5`` ran at commit ``bf3cdfe`` in a
fresh clone beside the specification's lock, with ``build/`` a link to an empty cache folder and an empty HOME. It
rebuilt all eight revisions to GDS and then signed them off two at a time, each from its own source copy, with the
release bars and the own checks. It started at 17:29 and ended at 19:22, 6,782 s, and exited 0. The IR offset sweep of
run 33 and CI ran beside it. Commit ``bf3cdfe`` is release 1.5.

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
   SIGNOFF PASS afft_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS afft_1024: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 16 of 16 figures on each 120 MHz revision and 17 of 17 on the grade. Every own check passed
on every revision, and the make ended with ``signoff: afft_1024: passed`` after the seven others. The 1024-word
derivative's own checks gave these lines, among others:

.. code-block:: text

   XCHECK PASS: control outputs known from 4 edges into reset on
   gate-check: 12 of 12 runs pass
   scan shift: chain 0 on axil_clk passes, 843 flops
   farthest cell from a spare site: u_former.g_staging\[5\].row\[13\]$_DFF_P_, 255.9 um from band_5_2 (reach 300 um)
   check_floorplan: pass
   d1024-gate-check: 12 of 12 runs pass
   d1024-gate-check-selftest: the mutant fails the smoke run on the check
   d1024-input-compare: 4 of 4 seeds pass
   d1024-input-compare-selftest: the copy without the register reset's term fails the compare
   d1024-mux-check-selftest: the read data without their load enable fail the check
   d1024-mapping-check-selftest: no-swap: mapping check: FAIL (8192 violations)
   d1024-former-compare: 4 of 4 seeds pass
   d1024-former-compare-selftest: the corner turn without the swap for odd cells fails the compare
   check-floorplan-selftest: the flipped macro, the cut chain and the missing clock leaves were rejected
   check-pins-selftest: the clock pin moved off its table's shape was rejected
   check-spares-selftest: the missing site, the flop off its leaf, the flop off its chain and the cut read capture were rejected
   fill_report: the fill is seen by the extraction, meets the kit's density limits and leaves every slack positive
   in functional and shift mode

3. Figures and Layouts
======================

The power, setup and hold figures of each revision, as the sign-off command gave them, are given in the following
table. They equal those of ``runs/signoff.csv``.

=========== ========== ========== ==========
Revision    Power, mW  Setup, ns  Hold, ns
=========== ========== ========== ==========
afft        56.437     +1.093     +0.079
afft_eco1   56.285     +1.093     +0.079
afft_eco2   56.310     +1.094     +0.079
afft_eco3   56.311     +1.094     +0.079
afft_150    68.150     +0.649     +0.058
afft_narrow 57.052     +1.251     +0.056
afft_lp     37.512     +0.911     +0.077
afft_1024   34.750     +0.840     +0.067
=========== ========== ========== ==========

The seven released revisions' routed DEFs of this run are identical (``cmp``) to those of a clean build of release
1.4's commit ``40bd015`` at eight threads, made beside this run, so the changes to the flow scripts for the new
derivative left every released layout as it was. The derivative's routed DEF is identical to run 32's.

4. Beside the Run
=================

CI (``.ci/run`` with an empty HOME, fresh clone of ``bf3cdfe``) passed 20 checks in 627 s, beside this run. The
commits after ``bf3cdfe`` change the IR offset sweep's handling of an offset that leaves a rail unfed, which ``make
signoff`` does not run, and documents.
