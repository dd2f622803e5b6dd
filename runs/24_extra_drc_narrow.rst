.. ----------------------------------------------------------------------------
.. 24_extra_drc_narrow.rst    The kit's extra DRC rules on the derivative
.. ----------------------------------------------------------------------------

==========================================================
Run 24: The Kit's Extra DRC Rules on the Narrow Derivative
==========================================================

1. Run
======

``make drc-extra EXTRA_DRC_REVISION=afft_narrow THREADS=4`` ran once on the derivative's GDS of run 21, in the
project's checkout at commit ``db33ac7``, in the background beside the derivative's sign-off runs, CI and the
hand-off. Its DEF is identical to the one that the hand-off's fresh clone built (run 25). It
wrote its own configuration copy with ``[decks] extra_rules = true`` and ``patience = 12`` and ran the sign-off
command's drc check into ``build/signoff/extra_drc_afft_narrow``. The decks started at 00:13 and the check ended
at 01:37, 5,580 s for the make target in all.

2. Results
==========

Every group finished, and none gave a marker. The groups are listed in the following table with the time from the
start of the decks to the end of each group, in minutes, as the dates of the decks' output files give them.

=============== ======= =======
Group           Markers End
=============== ======= =======
main, front end 0       50
main, back end  0       58
main, wells     0       39
extra 0         0       84
extra 1         0       11
extra 2         0       26
extra 3         0       33
extra 4         0       52
extra 5         0       39
=============== ======= =======

The command's lines were these.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5566 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

3. Not Covered
==============

The SRAMs are black boxes, as on every revision, and density is left to the SoC's fill (run 23).
