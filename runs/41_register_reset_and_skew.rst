.. ----------------------------------------------------------------------------
.. 41_register_reset_and_skew.rst    Frame start after the register reset, pin skew
.. ----------------------------------------------------------------------------

=====================================================================
Run 41: Frame Start after the Register Reset, and the Clock Pin Skew
=====================================================================

1. Faults
=========

A frame start offered in the ``clk`` cycle after the register reset took effect was accepted with the register
block's reset values (256 gates, ``SHIFT`` 0x3F, the reset map), although ``CTRL.ENABLE`` read 0. The input's ready
register loaded at that edge from ``cfg_enable`` as it was before the reset, so the start was taken one edge later,
and the configuration copy loaded the reset values that the reset had just written. The next frame start then fell on
gate 1 of that frame, raised a stream error and was lost.

The constraints carried no term between ``clk`` and ``axil_clk``, so the 100 ps of pin skew that the integration
notes let the SoC have (Section 2) was in no path between the clocks.

2. Fixes
========

The register reset synchronizer now has three flops on ``axil_clk``. Its second flop, already resolved, is registered
on ``clk`` (``register_reset_ahead``), one ``clk`` cycle before the third applies the reset, and clears the enable that
the input slice sees (``stream_enable``). A frame start accepted at the edge at which the reset acts, or earlier,
takes the set committed before it, and from the next cycle no frame starts until software sets ``ENABLE``. The
register reset now takes effect and ends at the third ``axil_clk`` edge after the pin's edge, and the datasheet
(Section 10.2) and the integration notes (Section 3) say so.

A first version registered the synchronizer's first flop instead and kept two stages. The sign-off's crossing check
failed it, because a synchronizer's first stage must feed its second alone.

.. code-block:: text

   fail synchroniser/rst_n: axil_rst_n to u_reset_axil.first_stage: stage 1 of 2 (u_reset_axil.first_stage) must
   feed one flip-flop of its own clock and nothing else, and feeds register_reset_ahead, u_reset_axil.second_stage

Both common constraint files set the uncertainty between the two clocks, in both directions, to 0.35 ns for setup
and 0.15 ns for hold, the clocks' own 0.25 and 0.05 ns plus the pin skew. An inter-clock uncertainty takes the place
of the clocks' own in the timer, so it carries the sum. The hand-off constraints inline the same files.

3. Bench
========

Run ``reset_start`` of ``tb/afft_tb.sv`` offers a frame start for the edge before the register reset acts, for the
edge at which it acts and for the edge after it, which a waiting write response and read data mark (both high at the
edge, every ready and valid low after it). The first two must take the set committed before the reset, and the third
must wait with ``s_axis_tready`` low through a commit with ``ENABLE`` low and take the new two-gate set once
``ENABLE`` is written. Every output beat is compared with the model. On the RTL of release 1.6 (``a55b11b``) it
failed on every revision, with these lines on the base.

.. code-block:: text

   ERROR: [cycle 53387, ...] s_axis_tready is 1 at edge N+1 = 53385 with the first beat offered for edge N+1, expected 0
   ERROR: ... first beat offered after the register reset at edge N = 53384 was accepted at edge N+1 with CTRL.ENABLE 0
   ERROR: [cycle 78358, ...] STATUS.ERROR reads 1, expected 0
   BENCH FAIL: 102 errors in test reset_start, first: s_axis_tready is 1 at edge N+1 = 53385 ...

The sign-off's bench takes at most twelve runs, so ``reset_start`` is not in the design description. The own checks
that run every bench run (``make gate-check``, the stepping's and the derivatives' gate checks, and the grade's
macro access checks) take it as an extra run, and ``make reset-start-selftest``, in CI, builds a copy whose input
slice sees ``cfg_enable`` alone and requires the run to fail on it. The bench's reset watch and the case in which the
register reset meets a write and a read handshake now count three edges for the register reset.

4. Layouts
==========

The RTL and the constraints change every layout, so the five flows ran again from synthesis, and ECO 1 to ECO 3 and
ECO 4 ran again on the new routed databases. The late changes' stages had been written against the old layouts and
stopped on the new ones, each on a fault of its own script, which was mended as follows.

=========== ==================================================== ====================================================
Stage       Stop on the new layout                               Change
=========== ==================================================== ====================================================
ECO 2       ``u_regs.done_flag feeds 0 scan inputs``: the flop   A new flop goes in after any flop of the shortest
            picked for a new flop's chain place was the last     chain but its last one.
            of its chain
ECO 2       Setup -2.362 ns at slow: the busy flag now lies at   New cells settle to the mean of the cells on their
            x = 1,818 um, and a cone gate seeded beside it drove nets (placed cells held), and take slew, load and
            a 0.2 pF wire with a ``_1`` cell                     setup repair with every start cell and untouched
                                                                 net marked do-not-touch. Setup +1.176 ns.
ECO 3       ``net18778 is driven by sg13g2_buf_1``: a hold       The walk to the gates that it rewires passes through
            buffer between the interrupt gate and register       buffers on nets of one load.
ECO 3       ``eco2_n92 is driven by sg13g2_nand2b_1``: ECO 2's   ECO 2's ID select is found by function, the one NOR
            new synthesis numbers its cone cells differently     gate of read address terms into an AOI gate's B1 in
                                                                 read bit 0's cone.
ECO 3       ``no pin via inside``: a pin reached by a Metal1     The cut takes the strap and follows the chain from
            strap from a via outside its cell                    its outer end, keeping every staying pin's access.
ECO 3       Setup -0.883 ns: the status spare site, at the       The status site is placed at the middle of the
            middle of the flags, lay 600 um from the read logic  flags and the read data registers. Setup +1.176 ns.
ECO 4       Router markers at a branch's pin: the branch's own   The net's own wiring in the pin's cell is left out
            net's wiring over the pin was held as another net    of the held wiring, and a marker between a branch
                                                                 and its own net's held wiring is told apart.
=========== ==================================================== ====================================================

Three more faults showed on the base and stopped its sign-off or its hand-off, and were mended in the flow.

* The new base run placed every pin anew, so its abstract no longer matched the released one (``make handoff``
  compared them). The base now takes the released pin shapes from ``flow/afft_pins.txt``, the table that the grade
  and the stepping already take, written from ECO 3's released DEF.
* In the layout with those pins, a ``sg13g2_mux4_1`` output pin, which lies between two Metal1 tracks at the cell's
  right edge, was reached from the track on the edge, and the via met the pin of the abutting cell (M1.b at the
  sign-off's DRC, one marker left by the router). The base keeps a free site on that side of every ``mux4_1`` in its
  last legalization (``PADDED_CELLS``), and the router leaves no marker. The derivatives' layouts met no such case
  and list no cell, so that they stay as signed off.
* An earlier base layout had net ``_18074_`` in two pieces in the sign-off's extraction, at a pin that the routing
  check and LVS found joined. Routing the net again alone mended it, but the final base layout extracts whole, so
  no net is routed again.

The detailed route, and the late changes' route, now take out the wires of the nets at any marker that is left, and
of the cells within 3 um of it, and route them again, up to three times. On the base's ``mux4_1`` marker this did not
help, which led to the padding above.

5. ECO 3 on the Final Base
==========================

ECO 3's metal-only stage, which had routed clean on the earlier base layouts of this run, stops on the final one with
three router markers, as follows.

.. code-block:: text

   eco: marker on a routed net: Metal Spacing
        srcs: net:eco_held_1494 net:eco_branch_u_regs_error_flag
        bbox = (285.0200, 712.4650) - (285.2200, 712.5950) on Layer Metal2
   eco: marker on a routed net: Metal Spacing
        srcs: net:eco_branch_u_regs_error_flag net:eco_branch_u_regs_overflow_flag
   eco: marker on a routed net: Metal Spacing
        srcs: net:VSS net:eco_branch_u_regs_overflow_flag
   eco: 3 markers on routed nets, 16147 between held wiring and its own pins, 0 between a branch and its own held wiring

The status site lies at (272.7, 711.3) um on this layout, and the branches of ``ERROR`` and of ``OVERFLOW`` both end
on the site's ``mux2_1``, whose A0, A1 and S pins take three new connections within about 1.5 um. No fix was tried
in this run, so ``afft_eco3`` has no layout, sign-off or hand-off of run 41, and ``make signoff`` and ``make handoff``
stop at its stage. Its RTL, bench and patch carry both fixes, and its bench passes in CI (``make eco-bench``).

6. Sign-off
===========

``make signoff-revision-NAME SIGNOFF_FLAGS=--record`` signed off each laid-out revision with its own checks, three or
four side by side with 4 threads each. The base and ECO 1 and ECO 2 ran at ``cb4741b`` (about 2,000 s each), the
grade, the stepping, the 1024-word derivative and ECO 4 at ``6322fde``, and the narrow-slot derivative at ``cb4741b``.
The own checks of the stepping, the derivative and ECO 4 ran again with ``make own-checks-NAME`` at ``cb4741b``, after
the first pass had stopped on run ``reset_start`` compared with the base's vectors, which the extra runs now take
from each revision. The verdicts were these.

.. code-block:: text

   SIGNOFF PASS afft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS afft_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS afft_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_1024: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_1024_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable with ``--record``, which wrote the figures to ``runs/signoff.csv``. Every own
check passed on these eight revisions, with run ``reset_start`` among the runs of each gate check (13 of 13 runs) and
of the grade's macro access checks. The main figures are given in the following table, with the release 1.6 figures
of run 39 beside them.

============== ============= ============= ============ ============ ============= =============
Revision       Setup before  Setup now     Hold before  Hold now     Power before  Power now
============== ============= ============= ============ ============ ============= =============
afft           +1.093        +1.319        +0.079       +0.082       56.437 mW     54.352 mW
afft_eco1      +1.093        +1.319        +0.079       +0.082       56.285 mW     54.201 mW
afft_eco2      +1.094        +1.320        +0.079       +0.080       56.31 mW      54.224 mW
afft_150       +0.649        +0.631        +0.058       +0.074       68.15 mW      69.262 mW
afft_narrow    +1.251        +1.212        +0.056       +0.080       57.052 mW     55.580 mW
afft_lp        +0.911        +1.320        +0.077       +0.072       37.512 mW     36.693 mW
afft_1024      +0.840        +1.182        +0.067       +0.057       34.75 mW      35.923 mW
afft_1024_eco4 +0.840        +1.182        +0.066       +0.057       34.751 mW     35.923 mW
============== ============= ============= ============ ============ ============= =============

The crossings meet the new uncertainty at every corner. The clock report's worst hold between the clocks at fast is
+0.108 ns on the base, +0.170 ns on the grade and +0.049 ns on ECO 4, and the worst setup at slow +2.587 ns (the
stepping). The late changes stay within their budgets, with the SRAMs, the clock tree and every start cell frozen:
ECO 1 adds 12 cells, ECO 2 adds 106 and removes 28, and ECO 4 adds, removes, resizes and moves none and changes
Metal1 to Metal3, Via1 and Via2 only.

The derivatives and ECO 4 were built again from a clean clone of ``cb4741b`` in a build folder of their own, and each
routed DEF is identical (``cmp``) to the one signed off. CI (``.ci/run`` with an empty HOME, fresh clone of ``cb4741b``)
passed 22 checks in 2,461 s, beside the sign-off runs.

7. Not Run
==========

``make handoff`` ran before the base took the released pins, so its views of the base and of ECO 1 to ECO 3 are not of
the final layouts, and the derivatives' abstracts, compared with that base's, differed in every pin. The comparison
is to be made again against the final base. ECO 4's abstract agreed with the derivative's. The stand-alone timing
was within 5 ps on every derivative but the stepping (``s_axis`` input hold 0.4938 against 0.486 ns, 7.8 ps,
``handoff-standalone-afft_lp``), and on the earlier base layouts it missed by 5.5 to 5.8 ps on the same figure. The IR sweeps at sparser SoC straps, the kit's
extra DRC rules, the fill study of ECO 4 and a release run with the release bars were not run on these layouts.

