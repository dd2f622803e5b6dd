.. ----------------------------------------------------------------------------
.. 34_extra_drc_1024.rst    The kit's extra DRC rules on the 1024-word derivative
.. ----------------------------------------------------------------------------

===================================================================
Run 34: The Kit's Extra DRC Rules on the 1024-Word Derivative
===================================================================

``make drc-extra EXTRA_DRC_REVISION=afft_1024 THREADS=4`` ran once on the derivative's GDS of run 32 (the layout of
commit ``b0fd5b6``), with its own ``--out``, beside the derivative's other runs. The GDS was written for the check at
16:53 and the last group ended at 17:26. The command's drc check ran every group, main and extra, to the end:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2161 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules. The markers and end time of each group, read from the group's marker database, are given in
the following table.

======== ======== ========
Group    Markers  Ended
======== ======== ========
extra1   0        16:59:54
extra2   0        17:02:31
extra5   0        17:07:55
extra3   0        17:08:43
wells    0        17:11:24
front    0        17:13:16
extra4   0        17:16:25
back     0        17:17:58
extra0   0        17:26:28
======== ======== ========

No group found a marker, so nothing was fixed. The SRAMs are black boxes and the density is left to the SoC's fill,
as on the other revisions. The release run (run 35) builds the derivative's layout again from a clean checkout; its
routed DEF was compared with this one (Section 3 of its record).
