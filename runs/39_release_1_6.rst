.. ----------------------------------------------------------------------------
.. 39_release_1_6.rst    Release 1.6, nine revisions with the release bars
.. ----------------------------------------------------------------------------

=======================================================
Run 39: Release 1.6, make signoff with the Release Bars
=======================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=2 SIGNOFF_THREADS=5`` ran at commit ``c5fb676`` in a
fresh clone beside the specification's lock, with ``build/`` a link to an empty cache folder. It rebuilt all nine
revisions to GDS, ECO 4's metal-only stage on the derivative's routed database included, and then signed them off two
at a time, each from its own source copy, with the release bars and the own checks. It started at 22:43:55 and ended
at 01:08:09, 8,654 s, and exited 0. CI and ECO 4's fill study ran beside it. Commit ``c5fb676`` is release 1.6.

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
   SIGNOFF PASS afft_1024_eco4: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 16 of 16 figures on each 120 MHz revision and 17 of 17 on the grade. Every own check passed
on every revision, and the make ended with ``signoff: afft_1024_eco4: passed`` after the eight others. ECO 4's own
checks gave these lines, among others.

.. code-block:: text

   eco4-framing: the run passes on the revision and fails on afft_1024
   eco4-framing-mutants: 5 of 5 mutants fail the run on FRAMING
   eco4-gate-check: 12 of 12 runs pass
   eco4-gate-check-selftest: the mutant fails the smoke run on the check
   eco4-gate-check-row-selftest: the mutant fails the smoke run on the check
   eco4-latency-check: 11 of 11 runs hold their rule at +4 cycles, 1 not compared: PASS
   eco4-latency-check-selftest: the copy with one more read stage fails the check
   eco4-input-compare: 4 of 4 seeds pass
   eco4-input-compare-selftest: the copy without the register reset's term fails the compare
   lp-mux-check: u_regs.s_axil_rdata: 32 of 32 flops with a load enable
   eco4-spares-selftest: a used site whose flop is still tied was rejected

The derivative's own checks now take the latency check (12 of 12 runs hold their rule) and the row gate selftest
besides those of release 1.5. ECO 4's latency check leaves out run ``framing``, which the stepping lacks.

3. Figures and Layouts
======================

The power, setup and hold figures of each revision, as the sign-off command gave them, are given in the following
table. They equal those of ``runs/signoff.csv``.

============== ========== ========== ==========
Revision       Power, mW  Setup, ns  Hold, ns
============== ========== ========== ==========
afft           56.437     +1.093     +0.079
afft_eco1      56.285     +1.093     +0.079
afft_eco2      56.310     +1.094     +0.079
afft_eco3      56.311     +1.094     +0.079
afft_150       68.150     +0.649     +0.058
afft_narrow    57.052     +1.251     +0.056
afft_lp        37.512     +0.911     +0.077
afft_1024      34.750     +0.840     +0.067
afft_1024_eco4 34.751     +0.840     +0.066
============== ========== ========== ==========

The nine routed DEFs of this run are identical (``cmp``) to those of the working build, whose derivative DEF is run
32's, which release 1.5 matched, and whose ECO 4 DEF is run 36's. The derivative therefore stays as released, and ECO
4's stage gives the same layout from a clean checkout. The seven older revisions' figures equal release 1.5's, and
their record checks passed.

4. Beside the Run
=================

CI (``.ci/run`` with an empty HOME, fresh clone of ``c5fb676``) passed 21 checks in 728 s, beside this run. A first
CI start ran into a second one in the same folder and was stopped, and the run that counts began in a new clone. The
commits after ``c5fb676`` add ECO 4 to the fill study, which ``make signoff`` does not run, and documents.
