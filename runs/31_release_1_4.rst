.. ----------------------------------------------------------------------------
.. 31_release_1_4.rst    Clean make signoff with the release bars on seven revisions
.. ----------------------------------------------------------------------------

================================================
Run 31: Release 1.4, Clean make signoff
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=2 SIGNOFF_THREADS=5`` ran at commit ``40bd015`` in a
fresh clone beside the specification's lock, with ``build/`` a link to an empty cache folder and an empty HOME. It
rebuilt all seven revisions to GDS and then signed them off two at a time, each from its own source copy (review
finding N5), with the release bars and the own checks. It started at 11:24 and ended at 13:10, 6,377 s, and exited 0.
The extra DRC run on the stepping (run 30), which found no marker, and CI ran beside it. Commit ``40bd015`` is
release 1.4.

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

The record check passed 16 of 16 figures on each 120 MHz revision and 17 of 17 on the grade. The stepping's own
checks gave these lines:

.. code-block:: text

   XCHECK PASS: control outputs known from 4 edges into reset on
   gate-check: 12 of 12 runs pass
   scan shift: chain 0 on axil_clk passes, 843 flops
   scan shift: chain 7 on clk passes, 1162 flops
   spare sites 27 of 27, spare cells 540 of 51541 standard cells (1.05 %)
   farthest cell from a spare site: output11623, 287.7 um from band_4_0 (reach 300 um)
   check_floorplan: pass
   lp-gate-check: 12 of 12 runs pass
   lp-gate-check-selftest: the mutant fails the smoke run on the check
   lp-input-compare: 4 of 4 seeds pass
   lp-mux-check-selftest: the read data without their load enable fail the check
   check-spares-selftest: the missing site, the flop off its leaf, the flop off its chain and the cut read capture were rejected
   fill_report: the fill is seen by the extraction, meets the kit's density limits and leaves every slack positive

3. Figures
==========

The power of each revision in the workload at the typical corner, as the record check gave it, is given in the
following table. These are run 25's figures for the six released revisions and run 27's for the stepping.

=========== ==========
Revision    Power, mW
=========== ==========
afft        56.437
afft_eco1   56.285
afft_eco2   56.31
afft_eco3   56.311
afft_150    68.15
afft_narrow 57.052
afft_lp     37.512
=========== ==========

The stepping's record figures are +0.911 ns of setup slack, +0.077 ns of hold slack and 40,095 synthesized cells.

4. Beside the Run
=================

The seven routed DEFs are identical (sha256) to those of a second clean build at ``33208db`` made the same morning.
Release 1.3's DEFs were not on this machine, so the six released layouts are compared with release 1.3 by their
figures only, which are equal. CI (``.ci/run`` with an empty HOME, fresh clone of ``40bd015``) passed 19 checks in
411 s. An earlier release attempt at ``33208db`` was stopped in the stepping's own checks and is not counted. CI at
``33208db`` had failed on a missing make dependency of the stepping's gate check, which ``40bd015`` adds.

5. Open at the Release
======================

These items of the stepping were open at the release. Each is described in the run record named.

* The hand-off's stand-alone timing check misses its limit of 5 ps by 0.5 ps on one figure, the ``s_axis`` input
  hold slack at slow in both modes, which the timer given only the hand-off folder reads as 0.3915 ns against the
  hand-off timing's 0.386 ns (run 29). ``make handoff`` therefore fails on the stepping. The limit was not changed.
* The equivalence checker does not take the new clock gates as load enables, so the patched RTL is not proved equal
  to ECO 3's. The bench, the gate check and the input compare stand in (run 27).
* No cell was sized for power (run 27).
* The IR sweep at sparser SoC straps was not run on the stepping, and its fill study timed functional mode only
  (run 29).

The hand-off's miss is a miss of an own check, so it stands in ``signoff/pending`` under the key
``handoff-standalone-afft_lp``, with its figure and cause. The sign-off's help gives its own keys as NAME:CHECK or
NAME:CHECK:ITEM and calls rows with other keys the project's own. To see whether the release bars refuse such a row, ``signoff run signoff/afft_lp.toml --only lock,design --release`` ran first in the project's checkout, at commit
``a0f8cfe`` with the row in place. It was refused before any check ran, with exit 2:

.. code-block:: text

   SIGNOFF ERROR: a release runs every check: drop --only

The whole ``signoff run signoff/afft_lp.toml --release -j 4`` then ran on the stepping's layout in the same checkout,
from 16:10 to 16:37, and ended as follows. No line of its output names the list.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS afft_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars therefore leave the project's own row aside, and the row stays in ``signoff/pending``. The limit of
5 ps stays as well.

6. Not Checked
==============

Glitch power is not counted by the power check. The SRAMs are black boxes in LVS and DRC, and density is left to
the SoC's fill. The release bars leave the kit's extra DRC rules out, and runs 11, 13, 19, 24 and 30 ran them on
every layout but ECO 1's, with no marker. The mutant check leaves the former's survivor alive on each revision, which
the gate check catches, and on the stepping also the register file's read data without their load enable, which
``make lp-mux-check`` rejects in the netlist (run 27).
