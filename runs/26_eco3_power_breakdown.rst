.. ----------------------------------------------------------------------------
.. 26_eco3_power_breakdown.rst    Where ECO 3's power goes
.. ----------------------------------------------------------------------------

======================================================
Run 26: Power of ECO 3 by Cell Kind and Register Group
======================================================

1. Method
=========

The sign-off command's power check ran alone on ECO 3's routed layout as released (its routed DEF is identical to
release 1.3's), at commit ``b297ade``, with ECO 3's configuration and so its feed points, the typical corner and the
bench's sustained workload (``+test=workload``, the whole run, no window). The rule that runs it is
``make eco3-load-rates`` or ``make lp-power``, which write ``build/signoff/eco3_power``. The check took 263 s and gave
56.31 mW, as in run 25. Its notes say that the activity comes from a run without cell delays, so glitch power is not
counted.

``scripts/power_groups.py`` summed the check's instance table by cell kind and by register group. It reports and
judges nothing. The load rates come from ``make eco3-load-rates``: ``scripts/load_rates.py`` writes a probe from
the same table's registers, bound into the bench, which counts in the workload run the ``clk`` cycles (``axil_clk``
cycles for the register file) in which at least one register of a group takes a new value. The window runs from
the first input beat, 54,134 ``clk`` cycles to the end of the run, the last output beat falling in cycle 53,287. The
probe also counts the cycles in which some of ECO 3's load enables are true. The workload run passed with the
probe bound in.

2. By Cell Kind
===============

The check's figures by kind are these. The plan's figures, from the base layout, are reproduced within 0.1 mW.

========================== ======= ======== ==========
Kind                       Cells   mW       Plan, mW
========================== ======= ======== ==========
Registers                  8,950   32.20    32.3
Clock tree, leaf buffers   1,265   7.67     7.7
Clock tree, upper levels   437     5.41     5.4
Clock gates                73      0.18     0.2
Other logic                39,361  9.02     9.0
SRAMs                      8       1.83     1.8
Total (leakage 0.015)              56.31
========================== ======= ======== ==========

3. By Register Group
====================

The register groups, with their power and the cycles in which they take a new value, are given in the following
table. Every group except the working store, the former's staging rows and the register file's clock is clocked in
every ``clk`` cycle.

================================== ====== ======== =======================
Group                              Flops  mW       Cycles with a new value
================================== ====== ======== =======================
Formatter beat buffer              552    2.308    8,192 of 54,134
Formatter output register          138    0.654    8,192
Register file (``axil_clk``)       853    2.225    657 of 27,067
Input beat register                130    0.584    4,096
Input configuration copy           400    2.073    0
Phase corrector                    548    2.939    16,402
Corner-turn read capture           512    2.146    2,048
Corner-turn transport and select   512    2.106    2,568
Corner-turn control                165    0.859    54,134
Former staging rows                1,024  0.169    2,048
Former control and map             725    0.597    11,776
FFT working store                  2,048  5.101    49,152
FFT butterflies                    674    5.370    49,156
FFT operand and write-back         384    3.275    49,159
FFT control                        172    1.163    49,173
Formatter, input, other            113    0.629    --
================================== ====== ======== =======================

The load enables counted beside them are true in these cycles: ``copy_open`` 21,513 (the configuration copy loads
the same values each time, hence no new value), ``s_axis_tready`` 17,414 (the input beat register's load),
``push`` and ``load`` of the formatter 8,192 each, and the former's ``fft_in_valid`` 42,940. The engine clock
(``engine_run``) runs in every cycle of the workload.

The clock tree's leaf buffers cost 7.67 mW, of which the ungated ``clk`` tree's 378 buffers take 4.98 mW (leaves and
upper levels), the tree below the working store's gates 3.58 mW and 0.33 mW, and the ``axil_clk`` tree 0.96 mW.

4. Not Checked
==============

A group's cycles with a new value are fewer than the cycles in which its load enable is true where the register
reloads its own value; only the enables named above were counted. Glitch power is not in the figure.
