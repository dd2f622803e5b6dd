.. ----------------------------------------------------------------------------
.. 19_extra_drc_grade.rst    The kit's extra DRC rules on the speed grade
.. ----------------------------------------------------------------------------

=====================================================
Run 19: The Kit's Extra DRC Rules on the Speed Grade
=====================================================

1. Run
======

``make drc-extra EXTRA_DRC_REVISION=afft_150 THREADS=4`` ran once on the speed grade's final GDS, in the project's
checkout with the layout of commit ``7b0d967`` (its DEF is identical to the one that the release run, run 20, built
in its own clone), in the background beside the release run and the hand-off. It wrote its own configuration copy
with ``[decks] extra_rules = true`` and ``patience = 12`` and ran the sign-off command's drc check into
``build/signoff/extra_drc_afft_150``. The decks started at 19:56 and the check ended at 21:22, 5,587 s in all. The
peak memory was not recorded.

2. Results
==========

Every group finished, and none gave a marker. The groups are listed in the following table with the time from the
start of the decks to the end of each group, in minutes, as the dates of the decks' output files give them. With 4
threads the main groups waited for a free core.

=============== ======= =======
Group           Markers End
=============== ======= =======
main, front end 0       45
main, back end  0       55
main, wells     0       39
extra 0         0       86
extra 1         0       13
extra 2         0       22
extra 3         0       33
extra 4         0       75
extra 5         0       35
=============== ======= =======

The command's lines were these.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5587 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

3. Not Covered
==============

The SRAMs are black boxes, as on every revision, and density is left to the SoC's fill (run 18).
