.. ----------------------------------------------------------------------------
.. 43_clk_reset_before_register_reset.rst    Frame start after both resets, relaid revisions
.. ----------------------------------------------------------------------------

=====================================================================
Run 43: Frame Start When the Clock Reset Ends Before the Register Reset
=====================================================================

1. Fault
========

A register reset that took effect at ``clk`` edge N, while a ``clk`` reset ended at edge N-1, let a frame start
offered from the cycle after N be accepted at N+1 with the register block's reset values (256 gates, ``SHIFT``
0x3F), although ``CTRL.ENABLE`` read 0. The register ``register_reset_ahead``, which holds the frame start one
``clk`` cycle ahead of the register reset, took the ``clk`` reset. It was still 0 at edge N-1 and loaded the
synchronizer's second stage only at N, while the input's ready register, leaving its own reset at N-1, loaded at N
from the enable of before. With the ``clk`` reset ending at N-3 or N+1 the start waited as it should.

2. Fix
======

``register_reset_ahead`` now has no ``clk`` reset, as the synchronizer stage that it registers has none, so it
follows that stage through any ``clk`` reset (``ad58629``). No other RTL changed. The constraint comment on the
``axil_rst_n`` bound names the three-flop synchronizer (``61cdcbc``), with no constraint changed.

Run ``reset_start`` gained three register resets that meet a ``clk`` reset ending at N-1, N-3 and N+1, each with a
one-gate frame start offered from the cycle after N, which must wait with ``s_axis_tready`` low until ``ENABLE`` is
written and then take the set committed at that time, every output beat compared with the model (``b980885``). On
the RTL before ``ad58629`` the N-1 case fails, as follows, and the two other cases pass there too.

.. code-block:: text

   ERROR: ... s_axis_tready is 1 at edge N+1 = 102633 with the first beat offered for edge N+1 and the clk reset
          ending at N-1, expected 0
   BENCH FAIL: 103 errors in test reset_start

On ``ad58629`` the run passes (178,050 cycles, 26,624 output beats), and it passed against each revision's own vectors
on the base, ECO 3, the grade at both periods, the stepping, the 1024-word derivative and ECO 4. ``make
reset-start-selftest`` now also builds a copy whose hold register takes the ``clk`` reset again, which must fail the
run on the N-1 case (122 s for both copies), and ``make gate-check`` passed 13 of 13 runs on the base. The testbench
hunks of the ECO 2, ECO 3 and ECO 4 bench patches were regenerated, and every patch chain applies without rejects or
fuzz.

3. Layouts
==========

The RTL changes every layout, so the base, the grade, the narrow-slot derivative, the stepping and the 1024-word
derivative ran again from synthesis at ``61cdcbc`` with the pinned 8 threads (2 to 4 minutes each), and ECO 1 to ECO
4 ran again on the new routed databases. ECO 1, ECO 2 and ECO 3 completed as before. ECO 4 stopped three times on
the new derivative, as follows, and the fixes are in ``65d10c3`` and ``649677a``.

=============================================== ============================================================
Stop                                            Change
=============================================== ============================================================
``no net carries last_wrong``: synthesis left   Where no such net exists, the cause site's ``xor2_1``
the tlast compare in no net of its own          compares the tlast register with the inverted last-position
                                                compare, and the NOR gate takes its output as before
``no placed component PIN``: three nets of      A net of a block port is never routed again whole, since the
AXI4-Lite ports lay over the flag site's cells  scratch DEF holds no port pins
Metal1 spacing at ``issue_cycle[0]``, in every  A net is routed again whole only where its Metal1 or Metal2
route: the corner-turn net ``capture_cell[6]``, wiring, or a via to them, lies within one track of a pin
routed again because it lay over the 16.8 um    that takes a new connection, not anywhere over that pin's
spare flop, met the abutting flop at its edge   cell. Markers left on routed nets also take their nets out
pin                                             for up to three more routes
=============================================== ============================================================

With these, ECO 4's route has no marker on a routed net and splices 33 nets, and ECO 3's stage, run again with the
new rule, routes with no marker and gives the same routed DEF as before it. ECO 4 now takes ``band_4_2`` as its
cause site (211.9 um from the beat counter) and ``band_0_2`` as before, and its cause net is 1,647.0 um and 0.297
pF, driven by the site's ``inv_2`` at 0.957 ns (stage report). The new layouts' slack in the flow's own final
report is lower than run 42's on every revision, as the following table gives (setup at slow in functional mode).
The sign-off figures are in Section 5.

============== ============ ============
Revision       Run 42       Run 43
============== ============ ============
afft           --           +1.060
afft_150       --           +0.423
afft_narrow    --           +1.195
afft_lp        +1.352       +0.889
afft_1024      --           +0.381
============== ============ ============

Only the stepping's run 42 report was kept on this machine, so the other run 42 figures are the sign-off's in the
README of ``ca80fb7``.

4. Stepping's Hand-off Timing
=============================

On the new layout the stepping's stand-alone timing agrees with its hand-off timing within 1.6 ps in both modes at
every corner, and the ``s_axis`` input hold at slow reads 0.3704 ns against 0.369 ns, 1.4 ps apart, where run 42 gave
7.8 ps. No attempt was needed, and the row ``handoff-standalone-afft_lp`` is removed.

The worst path is ``s_axis_tdata[96]`` to its input beat register. Its port buffer is now a delay cell and its worst
edge the input rising, on which the router's correction of the multiplexer's output slew for its two select inputs
(both polarities of ``s_axis_tready``) switching together is small. The figure therefore rests on which path is the
worst. 28 of the 134 ``s_axis`` input hold paths at slow still differ by more than 5 ps between the timers, up to 7.3
ps on ``s_axis_tdata[26]``, and the nearest, ``s_axis_tdata[91]`` (0.3936 against 0.3996 ns), lies 25 ps above the
group's worst, with the structure of run 42's worst path.

With the correction turned off in a session of the router's own, the router matched the stand-alone timer within
0.3 ps on all 134 paths. On run 42's layout the sign-off's figures of the three worst bits (0.4950, 0.5022 and 0.5194
ns, less 1.1 ps of clock arrival) agree with the stand-alone timer within 0.5 ps, so with the correction the hand-off
is about 7.5 ps more pessimistic than the sign-off there, not more optimistic as run 38 gave. The hand-off was left
as it is.

5. Sign-off
===========

``signoff run signoff/NAME.toml --record`` ran on seven revisions at ``4250818``, five side by side with 3 threads
and then two more with 2, beside CI. The base, ECO 3, the 1024-word derivative and ECO 4 signed off.

.. code-block:: text

   SIGNOFF PASS afft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS afft_1024: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS afft_1024_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

The kernel stopped the sign-offs of the grade and of ECO 2 for want of memory (47 GB, exit 137) after 10 and 6
checks had passed. ECO 2 and the narrow-slot derivative were started again late, and ECO 2's second run and the
stepping's had passed 12 and 13 checks when the session ended. ECO 1 and the grade were not started again. The
narrow-slot derivative's run failed its electrical check on one pin, which the layout flow's repair had not seen.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 863 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _52284_/Y 312.3 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _52284_/Y 312.3 fF (at most 300)
 The figures of the four revisions are given in the following table against run 42's.

============== ============= ============= ============ ============ ============= =============
Revision       Setup before  Setup now     Hold before  Hold now     Power before  Power now
============== ============= ============= ============ ============ ============= =============
afft           +1.319        +0.992        +0.082       +0.093       54.352 mW     56.241 mW
afft_eco3      +1.320        +0.992        +0.080       +0.093       54.224 mW     56.125 mW
afft_1024      +1.182        +0.663        +0.057       +0.081       35.923 mW     35.437 mW
afft_1024_eco4 +1.182        +0.663        +0.057       +0.081       35.923 mW     35.440 mW
============== ============= ============= ============ ============ ============= =============

The clock reports give the crossings' worst setup and hold at slow, typical and fast as follows. On the 1024-word
derivative the setup from ``axil_clk`` to ``clk`` at slow fell from +2.789 to +1.028 ns (to ``u_input.copy_map``),
and ECO 4's hold from ``clk`` to ``axil_clk`` at slow is +0.105 ns (to ``u_regs.irq``).

.. code-block:: text

   afft            slow +5.488, +0.480; typ +6.466, +0.258; fast +6.985, +0.120
   afft_eco3       slow +4.358, +0.503; typ +5.720, +0.272; fast +6.518, +0.129
   afft_1024       slow +1.028, +0.215; typ +3.722, +0.143; fast +5.220, +0.107
   afft_1024_eco4  slow +1.025, +0.105; typ +3.720, +0.084; fast +5.219, +0.060

ECO 3 adds, removes, resizes and moves no cell and reroutes 11 nets, and ECO 4 the same with 40 nets. The base's own
checks passed (``make own-checks-afft``): the four-state reset check, the gate check on 13 of 13 runs with
``reset_start``, the shift simulation of all eight chains, the clock report and the floorplan check.

6. Not Run
==========

The sign-offs of ECO 1, ECO 2, the grade and the stepping, a repair of the narrow-slot derivative's overloaded
pin, the own checks of every revision but the base (the clock reports of ECO 3, the 1024-word derivative and ECO 4
aside), the hand-off views of every revision but the stepping, the kit's extra DRC rules, the IR sweeps at sparser straps, the fill studies and a
release run were not run or did not complete on the layouts of this run. A ``make -k handoff`` was started beside
the sign-offs and stopped to leave them the memory. A picture run beside the sign-offs rebuilt ECO 2's source copy
while its sign-off read it, because the copies take the documents too; that sign-off was later stopped by the
kernel, so no verdict rests on it.
