.. ----------------------------------------------------------------------------
.. 06_release_base.rst    Release bars on the base revision
.. ----------------------------------------------------------------------------

=====================================
Run 06: Release Bars on the Base
=====================================

1. Run
======

``signoff run signoff/afft.toml --release`` ran once on the routed base revision of run 05, at commit ``893dd3c``,
which holds the specification's limits with the outline goal of the RTL freeze (a die area between 4,493,000 and
4,493,400 um2). The layout was not rebuilt, since nothing that it is made from had changed. The run took 28 minutes on
8 threads, with a peak of 5.9 GB in one process.

2. What the Release Bars Judged
===============================

The release run judged the same 30 checks as the routine run of run 05, with these differences.

* Nothing may stand open: no row of ``tb/pending`` or ``signoff/pending`` under a key of the sign-off's
  (NAME:CHECK) is allowed. The project had none. A row under a key of the project's own is left aside by the release
  bars (run 31, Section 5).
* The outline goal joined the goals check, which passed with 3 of 3 items (``die_area_um2`` 4,493,180 um2, the
  cell-cycle figure and the cell count).
* The record check compared the 16 main figures with ``runs/signoff.csv`` and passed every one within 2%.
* The kit's extra DRC rules were not run, as at every release of a design over 10,000 cells, and the density rules
  were not checked. Run 07 runs the extra rules once on the same GDS.

3. Verdict
==========

The command's last lines were these.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1537 s
           note: survivor 20 (all): rtl/afft_array_former.sv:298: u_former.gather_valid stuck at 1 in
           'gather_valid & ~gather_scan', in the logic of u_former.output_valid
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 1696 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS afft: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run 05: setup slack +1.093 ns at the slow corner, hold slack +0.079 ns at the fast corner,
40,319 synthesized cells, 56.4 mW, and an IR drop of 0.092% on VDD and 0.078% on VSS.

4. Unchecked
============

The mutant that survives in run 05 survives here too. The kit's extra DRC rules and the density rules were left out
by the release bars themselves.
