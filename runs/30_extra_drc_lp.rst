.. ----------------------------------------------------------------------------
.. 30_extra_drc_lp.rst    The kit's extra DRC rules on the low-power stepping
.. ----------------------------------------------------------------------------

=================================================================
Run 30: The Kit's Extra DRC Rules on the Low-Power Stepping
=================================================================

``make drc-extra EXTRA_DRC_REVISION=afft_lp THREADS=4`` ran once on the stepping's GDS in a clean clone of commit
``33208db`` (an empty build folder), from 11:24 to 12:07, 2,610 s for the make target. Its routed DEF is identical
(sha256) to the one that the release run built at ``40bd015`` (run 31). The command's drc check ran every group,
main and extra, to the end:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2605 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

No marker in any group. The per-group end times were not read for this record. The SRAMs are black boxes and the
density is left to the SoC's fill, as on the other revisions.
