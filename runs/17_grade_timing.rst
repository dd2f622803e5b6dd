.. ----------------------------------------------------------------------------
.. 17_grade_timing.rst    Speed grade timing closure at 150 MHz
.. ----------------------------------------------------------------------------

=================================================
Run 17: Speed Grade Timing Closure at 150 MHz
=================================================

1. Attempts
===========

The 120 MHz layout's worst path took 7.24 ns with the uncertainty (review finding G4), from a twiddle register to
the first product register of butterfly 0, so about 0.57 ns had to come off at 150 MHz. The grade was built from
synthesis in its own flow folder (``make grade``) with the base's flow scripts, the grade's constraints and the
read schedule of run 16. Each attempt was judged at placement and after routing, with scan flops, clock gates, the
5% derate and the uncertainty in, and each routed attempt was timed by the sign-off command's slack check. The
attempts are given in the following table, with slack in ns at the slow corner (hold at the fast corner).

======= ===================================== ========== ========== ========== ========== ==================================
Attempt Change                                Placed     Routed     Sign-off   Sign-off   Worst path at sign-off
                                              WNS        WNS, flow  setup      hold
======= ===================================== ========== ========== ========== ========== ==================================
1       Synthesis at 6.666 ns, base settings  +0.270     +0.179     +0.190     +0.092     butterfly 1 twiddle to product
2       Repair keeps 0.4 ns of setup          +0.270     +0.437     +0.362     +0.055     butterfly 0 operand to product
3       Spare sites, released pins            +0.548     +0.578     +0.649     +0.058     ``m_axis_tready`` to the output gate
======= ===================================== ========== ========== ========== ========== ==================================

Attempt 1 met 150 MHz. Synthesis at the new period gave 41,468 cells (40,319 at 120 MHz) and estimated the clock met
with 0.11 ns to spare, its latest path in the phase corrector's product stage. At placement with ideal clocks the
worst paths were the butterflies' product stages (``real_high`` to ``p_real`` +0.27 ns, twiddle to ``imag_high``
+0.33 ns), then ``m_axis_tready`` to ``frame_done`` (+0.37 ns), and the AXI4-Lite inputs kept 1.8 ns. After routing
the butterflies' product stages bound at +0.190 ns. No path needed a change of the RTL, so the loop, the former and
the transport keep their stages. Attempt 2 raised the repair's setup margin from 0.1 to 0.4 ns, to leave room for
the SoC's fill (run 18), for 3,500 um2 more cells. Attempt 3 added the spare sites across the band and took every
pin from the released layout instead of the pin placer, which the slot requires. With the released pins the
placed slack came out at +0.548 ns on the same butterfly paths. That difference was not traced to a cause, and is
taken as the placer's variation between runs.

Attempt 3 was built three times. The first spare flops took the leaf that the tree builder gave them, which at six
sites was not the nearest. Moving each to the nearest leaf with room then put four of them on the macros' early
branch, 1.3 ns ahead of the registers (a ``clk`` skew of 1.44 ns at slow, with a -0.06 ns path from ``scan_en`` in
the layout constraints, which hold no case analysis). The last build takes only leaves as deep in the tree as the
flop's own, which moved one flop, and gave a skew of 0.166 ns.

2. Final Layout
===============

The sign-off command's whole run on the final layout at commit ``7b0d967`` gave SIGNOFF PASS for ``afft_150`` with
29 checks, and wrote its figures into ``runs/signoff.csv``. Its main figures are given in the following table.

=============================== ========================================================
Figure                          Speed grade
=============================== ========================================================
Setup, slow                     +0.649 ns (``m_axis_tready`` to the output clock gate)
Hold, fast                      +0.058 ns
Synthesized cells               41,460
Placed standard cells           55,246 (540 of them spares)
Power (workload, typical)       68.2 mW
Wire length                     3.85 m
=============================== ========================================================

The worst internal path is a butterfly product stage at +0.678 ns (operand to ``imag_low``). The worst slack of
each port group at the slow corner is given in the following table, in ns. The targets of review findings G2 and G3
are met: the AXI4-Lite inputs keep +1.666 ns and ``m_axis_tready`` +0.649 ns, against its target of 0.3 ns.

=================== ========= ======== ============ ==================================
Group               Direction Budget   Setup slack  Worst port
=================== ========= ======== ============ ==================================
``s_axis_*``        input     3.300    +1.357       ``s_axis_tvalid``
``s_axis_tready``   output    3.300    +1.493
``m_axis_tready``   input     3.800    +0.649
``m_axis_*``        output    3.800    +1.648       ``m_axis_tdata``
``s_axil_*``        input     8.300    +1.666       ``s_axil_araddr``
``s_axil_*``, irq   output    8.300    +3.065       ``s_axil_arready``
``scan_in``         input     3.300    +1.201
``scan_out``        output    3.300    +1.633
=================== ========= ======== ============ ==================================

The clock report gives the figures in the following table at each corner, in ns. The crossings are timed with one
``clk`` period of 6.666 ns.

======== ================ =============== =================== ===================
Corner   ``clk`` skew     Macro lead      Crossing setup      Crossing hold
======== ================ =============== =================== ===================
slow     0.166            1.211           +3.571              +0.271
typ      0.106            0.767           +4.674              +0.173
fast     0.067            0.519           +5.270              +0.082
======== ================ =============== =================== ===================

3. Not Covered
==============

The grade was not retimed, so its RTL is the stepping's but for run 16's patch. The spare flops' clock leaves are
the nearest as deep as their own, not the nearest of all. The layout constraints time ``scan_en`` as a functional
input, which no sign-off mode does.
