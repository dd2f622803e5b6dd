.. ----------------------------------------------------------------------------
.. 31_release_1_4.rst    Clean make signoff with the release bars on seven revisions
.. ----------------------------------------------------------------------------

================================================
Run 31: Release 1.4, Clean make signoff
================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=2 SIGNOFF_THREADS=5`` ran at commit ``40bd015`` in a
fresh clone beside the specification's lock, with ``build/`` a link to an empty cache folder and an empty HOME. It
rebuilt all seven revisions to GDS and then signed them off two at a time, each from its own source copy (review
finding N5), with the release bars and the own checks. It started at 11:24 and ended at 13:10, 6,377 s, and exited 0.
The extra DRC run (run 30) and CI ran beside it.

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

Figures of the record check (power at the workload, typical): base 56.437 mW, ECO 1 56.285, ECO 2 56.31, ECO 3
56.311, grade 68.15, derivative 57.052, stepping 37.512 mW with setup +0.911 ns and hold +0.077 ns, 40,095
synthesized cells. These are run 25's figures for the six released revisions and run 27's for the stepping.

The seven routed DEFs are identical (sha256) to those of a second clean build at ``33208db`` made the same morning.
Release 1.3's DEFs were not on this machine, so the six released layouts are compared with release 1.3 by their
figures only, which are equal. CI (``.ci/run`` with an empty HOME, fresh clone of ``40bd015``) passed 19 checks in
411 s. An earlier release attempt at ``33208db`` was stopped by hand in the stepping's own checks and is not counted;
CI at ``33208db`` had failed on a missing make dependency of the stepping's gate check, fixed in ``40bd015``.
