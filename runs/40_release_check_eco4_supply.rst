.. ----------------------------------------------------------------------------
.. 40_release_check_eco4_supply.rst    Release 1.6 rebuilt on a replaced machine, ECO 4's supply
.. ----------------------------------------------------------------------------

=====================================================================
Run 40: Release 1.6 Rebuilt on a Replaced Machine, and ECO 4's Supply
=====================================================================

The machine of runs 01 to 39 was replaced by a new one of the same kind (15 cores of 2.0 GHz, 47 GB), with every
cache folder empty. This run rebuilt every revision from a clean checkout of the last commit of release 1.6's
records, gave the gate check's pipeline rule a selftest, and ran the IR offset sweep and the power breakdown on ECO 4,
which run 36 left out.

1. Clean Rebuild
================

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=2 SIGNOFF_THREADS=5`` ran at commit ``6e9b086`` in a
fresh clone beside the specification's lock, with ``build/`` a link to an empty cache folder. The commits after
release 1.6's ``c5fb676`` up to ``6e9b086`` change the fill study and documents only. It started at 02:03:53 and
ended at 06:06:31, 14,558 s, and exited 0. CI (``.ci/run`` with an empty HOME, fresh clone of ``6e9b086``) passed 21
checks in 1,123 s just before it, and the IR offset sweep of Section 3 ran beside it.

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

The record check passed 16 of 16 figures on each 120 MHz revision and 17 of 17 on the grade, and every own check
passed on every revision: the make ended with ``signoff: afft_1024_eco4: passed`` after the eight others. The power,
setup and hold figures of each revision are those of run 39 and of ``runs/signoff.csv``, as the following table gives
them from this run's sign-off reports.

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

The run took 1.7 times as long as run 39 (8,654 s), on the slower cores and with the sweep beside it. The routed DEFs were
not compared with run 39's, whose build was lost with the old machine; the record check's figures, the frozen checks
of the late changes against the rebuilt layouts they start from and the equivalence checks stand for that. The
selftest of Section 2 and the targets of Sections 3 and 4 came after ``6e9b086`` and are not part of this run.

2. Selftest of the Pipeline Rule
================================

The gate check's rule that the former's pipeline gate is shut while any of the eight staging rows is written had no
selftest on rows 4 to 7 (run 38). ``make d1024-gate-check-pipe-selftest`` and ``make eco4-gate-check-pipe-selftest``,
at commit ``b0ead48`` in the working build, build a copy whose pipeline gate is also enabled while row 5 is written.
The pipeline holds no valid beat while rows are filled, so the bench alone passes the copy, and the check fails it on
that rule.

.. code-block:: text

   d1024-gate-check-pipe-selftest: check reporting only: BENCH PASS, lp gate check: 128 faults, at most 1 copy loads per commit
   d1024-gate-check-pipe-selftest: check on: BENCH FAIL: 10 errors in test smoke, first: lp gate check:
       u_former.g_row[5].u_row_clock_gate is enabled while the former's pipeline gate has enable 1
   d1024-gate-check-pipe-selftest: the mutant fails the smoke run on the check

ECO 4's copy gave the same three lines. Both selftests are in the two revisions' own checks of ``make signoff``, and
not in CI. Row 6's gate held open was not tried.

3. ECO 4's IR Drop over Eight Offsets
=====================================

``make ir-offset-sweep IR_REVISION=afft_1024_eco4 THREADS=4`` at commit ``1ca06cf`` ran on this run's routed ECO 4,
with the derivative's feed points (``scripts/power_feeds.py`` on the revision's DEF) and the workload's power of
the revision, about 9 minutes an offset beside the rebuild. Its summary line was this.

.. code-block:: text

   ir-offset-sweep: worst drop at 1600 um over 6 offsets with a strap of each rail on the die: VSS 0.677 %
   (build/signoff/ir_sweep_afft_1024_eco4/offset_0.25.txt); 2 offsets leave a rail unfed

The drop of each rail at each offset and the worst point, in um, are given in the following table. Every figure
equals the derivative's of run 33 to the third decimal, and the worst points are the same cells.

======= ========== ========== ============================
Offset  VDD drop % VSS drop % Worst points
======= ========== ========== ============================
0       0.547      0.374      VDD 1459, 737; VSS 1496, 318
0.125   0.398      0.532      VDD 1682, 851; VSS 1496, 318
0.25    0.247      0.677      VDD 1682, 851; VSS 1496, 318
0.375   --         --         VSS unfed
0.5     0.364      0.552      VDD 1456, 360; VSS 1659, 854
0.625   0.525      0.401      VDD 1456, 360; VSS 1659, 854
0.75    0.663      0.250      VDD 1456, 360; VSS 1667, 855
0.875   --         --         VDD unfed
======= ========== ========== ============================

4. ECO 4's Power Breakdown
==========================

``make eco4-power THREADS=14`` at commit ``1ca06cf``, after the rebuild, ran the sign-off command's power check alone
on this run's routed derivative (257 s) and ECO 4 (262 s), each 4 of 4 items passing, and summed both tables by cell
kind, register group and clock net with ``scripts/power_groups.py``. The totals by kind are given in the following
table in mW.

========================== ========= ============== ========
Kind                       afft_1024 afft_1024_eco4 Change
========================== ========= ============== ========
Registers                  19.339    19.339         -0.000
Clock tree, leaf buffers   3.447     3.447          +0.000
Clock tree, upper levels   2.305     2.305          +0.000
Clock gates                0.235     0.235          -0.000
Other logic                7.969     7.969          +0.000
SRAMs                      1.456     1.456          +0.000
Total                      34.750    34.751         +0.001
========================== ========= ============== ========

Every register group and every clock net is within 0.001 mW of the derivative's, the root net ``clk`` taking 1.977
against 1.976 mW. The spare cells that the change put to use and its long cause net therefore add no power that the
check resolves, and the figure stays 34.751 mW against the goal of 45.0 mW. The workload's activity on the new nets
was not read out on its own.
