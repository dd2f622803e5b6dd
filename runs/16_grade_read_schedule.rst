.. ----------------------------------------------------------------------------
.. 16_grade_read_schedule.rst    Speed grade read schedule and output handshake
.. ----------------------------------------------------------------------------

=========================================================
Run 16: Speed Grade Read Schedule and Output Handshake
=========================================================

1. Change
=========

At 150 MHz the macro's read access (6.42 to 6.56 ns in its Liberty view at the slow corner, about 6.9 ns with the
derate) is longer than the 6.416 ns that a ``clk`` cycle leaves after the uncertainty (review finding G1). The
120 MHz corner turn reads the four macros of a half on four consecutive cycles. The grade's patch
``grade/afft_150.patch``, applied after the patches of ECO 1, 2 and 3, changes the corner turn as follows.

=============================== ==================================== ====================================
Item                            Stepping (120 MHz)                   Speed grade
=============================== ==================================== ====================================
Issue cycles of a cell          4, a read on each                    8, a read on the even ones
Read data taken                 at the next edge, no logic in front  two edges after the access, through
                                                                     the load enable of the read half
Stages from issue to former     access, capture, select, transport   access, settle, capture, select,
                                                                     transport
Beats to the former             4 consecutive                        4, on every second cycle
=============================== ==================================== ====================================

The same patch loads the output register through a clock gate whose enable is the load condition, so that
``m_axis_tready`` reaches only that gate and the output buffer's control flops (finding G3). The array former,
which counts its rows by ``ct_valid``, and the writer are unchanged. The grade's constraints
(``constraints/afft_150_exceptions.sdc``) time the paths from the macros as two-cycle paths for setup, with hold
at the launching edge.

2. Checks
=========

``make sram-cycle-check`` binds ``grade/afft_sram_cycle_check.sv`` into the corner turn and runs every bench run of
the grade. It fails when a macro is enabled on two consecutive ``clk`` cycles, or when the capture flops of a macro
load less than two cycles after its last access or after a write. At commit ``ea7a28f`` it gave the following
counts; the register run streams nothing.

.. code-block:: text

   sram-cycle-check: +test=stalls +seed=3: sram cycle check on: 18432 accesses, 6144 captures, 0 faults
   sram-cycle-check: +test=stream_error: sram cycle check on: 42976 accesses, 12288 captures, 0 faults
   sram-cycle-check: +test=interrupt: sram cycle check on: 221184 accesses, 73728 captures, 0 faults
   sram-cycle-check: 12 of 12 runs pass, 170112 captures checked

``make sram-cycle-check-selftest`` builds ECO 3's RTL with the same check. Its smoke run stops at the first read:

.. code-block:: text

   sram cycle check: macro 0 accessed on two consecutive clk cycles at 35574000
   sram-cycle-check-selftest: the one-cycle read schedule of ECO 3 fails the check

The sign-off command's bench on the grade's RTL (ECO 3's bench, unchanged) passed 16 of 16 items with a cell time
of 96 cycles, coverage passed, and the mutant check left the one survivor that it leaves on every revision (number
21, the former's ``gather_valid``), which ``make gate-check`` catches on the grade too (12 of 12 runs). The two-cycle
paths were timed at each corner by the grade's clock report (``build/afft_150/flow/reports/clock_*.rpt``) as given
in the following table, in ns.

======== ============== ============= ========================================
Corner   Setup          Hold          Least macro clock lead
======== ============== ============= ========================================
slow     +4.972         +4.913        1.323
typ      +8.226         +2.862        0.835
fast     +10.091        +1.704        0.544
======== ============== ============= ========================================

The lead stays as released, at least 1.0 ns at slow and 0.4 ns at fast, and serves the macros' input hold.

3. Not Covered
==============

The check covers what the bench drives. A proof over all input sequences was not run. The sign-off command marks
the two multicycle paths as left to the project's proof or assertion, which is this check.
