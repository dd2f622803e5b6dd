.. ----------------------------------------------------------------------------
.. 37_extra_drc_eco4.rst    The kit's extra DRC rules on ECO 4
.. ----------------------------------------------------------------------------

==========================================
Run 37: The Kit's Extra DRC Rules on ECO 4
==========================================

``make drc-extra EXTRA_DRC_REVISION=afft_1024_eco4 THREADS=4`` ran once on the revision's GDS, that of run 36 (the
stage of commit ``9b2c1d2``, whose routed DEF is unchanged to ``c5fb676``), with its own ``--out``. A first start at
21:35 was stopped, because the stage was changed after it (run 36, Section 3). The run that counts started at 21:59 on
the GDS written at 21:52, and the last group ended at 22:33. The command's drc check ran every group, main and extra,
to the end:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2035 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules, and the check found no shape of the database missing from the GDS. The markers and end time
of each group, read from the group's marker database, are given in the following table.

======== ======== ========
Group    Markers  Ended
======== ======== ========
extra1   0        22:09:16
extra2   0        22:12:01
extra5   0        22:17:10
extra3   0        22:17:55
wells    0        22:20:10
front    0        22:22:07
extra4   0        22:25:35
back     0        22:26:26
extra0   0        22:33:53
======== ======== ========

No group found a marker, so the change's new Metal1 to Metal3 wiring and vias meet the extra rules as the derivative's
do. The SRAMs are black boxes and the density is left to the SoC's fill, as on the other revisions.
