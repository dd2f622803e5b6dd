.. ----------------------------------------------------------------------------
.. 13_extra_drc_changed.rst    The kit's extra DRC rules on ECO 2 and ECO 3
.. ----------------------------------------------------------------------------

==============================================
Run 13: The Kit's Extra DRC Rules on the ECOs
==============================================

1. Runs
=======

Run 11 judged only the base revision's GDS by the kit's extra DRC rules. ``make drc-extra`` now takes the revision
(``EXTRA_DRC_REVISION``), writes its own configuration copy with ``[decks] extra_rules = true`` and ``patience =
12``, and runs the sign-off command's drc check into its own folder. It ran once on the changed revision's GDS (ECO
2), in the background on 8 threads in a clone of its commit, and once on ECO 3's, in the project's checkout at its
commit, where ``make drc-extra EXTRA_DRC_REVISION=afft_eco3 THREADS=8`` first rebuilt the revisions from synthesis
to ECO 3's GDS. Each ran beside other runs.

================ =========== ================= ============= =========
Revision         Commit      Started, ended    Wall time     Peak
================ =========== ================= ============= =========
ECO 2            ``5ac4d56`` 04:30, 06:33      2 h 03 min    4.1 GB
ECO 3            ``c2da6ab`` 13:25, 15:05      1 h 41 min    4.0 GB
================ =========== ================= ============= =========

ECO 2's GDS was rebuilt by ``make eco2`` at commit ``5ac4d56`` from the sources of run 10. ECO 3's was rebuilt at commit ``c2da6ab``;
its DEF is identical to the one that the release run (run 15) built in its own clone at the same time, and the two GDS
files differ only in their date records.

2. Results
==========

Every group finished on both layouts, and none gave a marker. The groups, which the command runs each on one core,
are listed in the following table with the time from the start of the decks to the end of each group, in minutes, as
the dates of the decks' output files give them.

=============== ============= ========== ============= ==========
Group           ECO 2 markers ECO 2 end  ECO 3 markers ECO 3 end
=============== ============= ========== ============= ==========
main, front end 0             55         0             45
main, back end  0             33         0             27
main, wells     0             42         0             34
extra 0         0             123        0             93
extra 1         0             21         0             15
extra 2         0             32         0             25
extra 3         0             77         0             60
extra 4         0             107        0             84
extra 5         0             48         0             38
=============== ============= ========== ============= ==========

The command's lines on ECO 2 were these.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7402 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

On ECO 3 they were these.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6039 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

3. Consequence
==============

No marker had to be fixed. The extra rules have now judged all three layouts that are delivered. Routine and release
runs keep ``extra_rules = false``.

4. Unchecked
============

The SRAMs are black boxes. The density rules were not run, since the GDS holds no fill. The integration notes,
Section 7.7, give the block's own layer densities, which the SoC's fill starts from.
