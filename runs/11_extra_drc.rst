.. ----------------------------------------------------------------------------
.. 11_extra_drc.rst    The kit's extra DRC rules on the routed base
.. ----------------------------------------------------------------------------

====================================
Run 11: The Kit's Extra DRC Rules
====================================

1. Run
======

The routine and release runs leave the kit's extra DRC rules out, as the sign-off command does at a release of over
10,000 cells. In run 04 two of their six groups were stopped after 70 minutes, so the routed GDS had never been judged
by them. ``make drc-extra`` ran the sign-off command's drc check once with ``[decks] extra_rules = true`` and
``patience = 12``, in a configuration written under ``build/configs`` from ``signoff/afft.toml``, on the routed base
GDS of run 05 (commit ``893dd3c``, the same layout as runs 05 and 06). It ran on 8 threads beside other work, from
20:54 to 23:01, and used at most 4.2 GB in one process.

2. Results
==========

Every group finished, and none gave a marker. The check passed with 862 KLayout rules. The groups, which the command
runs each on one core, are listed in the following table with the time from the start of the decks to the end of
each group. The machine carried other runs meanwhile, so the times are an upper bound.

=============== ======= ===========
Group           Markers Finished at
=============== ======= ===========
main, front end 0       62 min
main, back end  0       30 min
main, wells     0       45 min
extra 0         0       120 min
extra 1         0       17 min
extra 2         0       29 min
extra 3         0       85 min
extra 4         0       112 min
extra 5         0       53 min
=============== ======= ===========

The command's lines were these.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7600 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

3. Consequence
==============

No marker had to be fixed in the flow. The routine and release runs keep ``extra_rules = false``, whose comment in
``signoff/afft.toml`` now cites this run. Both late changes alter only a few hundred cells and nets within the
layout that this run judged, and their own runs (08 to 10) pass the main rules. The extra rules were not run on them.

4. Unchecked
============

The SRAMs are black boxes, and the density rules were not run, since the GDS holds no metal fill.
