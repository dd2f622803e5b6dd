.. ----------------------------------------------------------------------------
.. 21_narrow_layout.rst    Narrow-slot derivative placement, routing and sign-off
.. ----------------------------------------------------------------------------

==========================================================
Run 21: Narrow-Slot Derivative Placement and Routing
==========================================================

1. Outline and Flow
===================

The derivative ``afft_narrow`` was built from synthesis in its own flow folder (``make narrow``) with ECO 3's
sources, the released constraints and the base's flow scripts. Its settings (``narrow/afft_narrow_settings.mk``)
differ from the base's in the core height (238 rows, 899.64 um, 59.88% starting utilization), the pin table and
the spare grid. Placement density, repair margins, tree settings and routing adjustments are the base's. Synthesis
gave 40,314 cells, the same netlist as ECO 3's, and 1,930,054 um2 with the eight macros, so the floorplan check
read 59.88% against the target of 60%.

The die is 3624.00 x 945.00 um (3,424,680 um2). The macro rows stand on the core's north and south edges with the
released columns and 200.16 um gaps, 516.96 um apart between their pin edges. The north and south pins keep their
released shapes (the north ones 294.84 um lower, on the new north edge), and the 129 west pins keep their released
order at a pitch of 3.36 um from 255.36 to 685.44 um, between the keep-outs at 238.02 and 706.98 um.

2. Attempt 1: Base Settings in the Narrow Outline
=================================================

2.1 Placement
-------------

The placer arranged the units from the pins and the macros, as in the released layout, with no region, fence or
padding. ``scripts/unit_places.py`` gives where the named cells of each unit lie. The medians in x, in um, are
given in the following table for the released layout (run 05) and the derivative.

======================== ========== ==========
Unit                     Released   Derivative
======================== ========== ==========
``u_regs``               404        241
``u_former`` (control)   748        528
``u_former`` staging     2,273      1,525
``u_fft`` butterfly 1    1,460      1,946
``u_fft`` butterfly 0    1,266      2,042
``u_fft`` working store  1,703      2,759
``u_out_fmt``            1,843      1,884
``u_phase_corr``         2,652      3,204
======================== ========== ==========

The registers stay at the west end and the formatter over the south gap. In the narrow band each unit is wider
than it is tall (the working store spans 2,444 to 3,048 um and the staging 1,163 to 1,884 um at the 10th and 90th
percentiles), and the placer put the former's staging west of the butterflies and the working store east of
them, the reverse of the released order in the band's centre. At detailed placement with ideal clocks the worst
setup slack was +0.733 ns (released +0.833 ns), on the south macros' read data into their capture flops.

2.2 Global Route
----------------

The global router's resources and congestion, from the stage log, are given in the following table. The
congestion columns count the gcell edges whose demand is over the capacity left after the routing adjustments
(0.65 on Metal2, 0.5 on Metal3, 0.15 above). No edge was over its physical tracks.

======= ========= =========== ============ ============= ==================
Layer   Direction Adjusted    Usage after  Edges over,   Edges over,
                  tracks      repair       first route   after repair
======= ========= =========== ============ ============= ==================
Metal2  up        198,353     38.9%        3             1
Metal3  across    343,062     38.5%        20            14
Metal4  up        475,984     24.7%        0             1
Metal5  across    860,772     21.7%        9             2
total             1,878,171   27.3%        32 tracks on  18 tracks on
                                           31 edges      18 edges
======= ========= =========== ============ ============= ==================

The released layout had one edge over on Metal2 and a total usage of 18.5%. The tightest area, at (1324.8, 518.4)
to (1353.6, 547.2) um, reached 104% of what detailed routing can fill, and no part of the die was above 100%.

The congestion map of the attempt (``runs/afft_narrow_congestion_1.png``, from ``make narrow-congestion-map``)
draws each gcell's demand over the adjusted tracks of its busier direction, blue to red up to 1 and magenta over
it, with the macros greyed and the router's overflowing edges in white. The released layout's map from the same
command is ``runs/afft_congestion.png``. The figures are given in the following table.

==================================== ========== ==========
Gcells outside the macros            Released   Derivative
==================================== ========== ==========
Median demand over adjusted tracks   0.22       0.39
95th percentile                      0.65       0.78
Highest                              0.94       1.00
Gcells over 1                        0          10
==================================== ========== ==========

The knot lies in the band's centre, from about 1,300 to 1,900 um across and 500 to 590 um up, where the former's
staging meets the shuffle into both butterflies. The nets on the overflowing edges are the staging rows
(``u_former.g_staging[*].row``), the butterflies' sums and products (``a_sum``, ``p_imag``) and the corner turn's
data into the former (``ct_data``). Metal3 takes most of the east-west demand there. The rest of the band stays
below 0.8.

Setup after repair on the global routes was +1.318 ns and hold +0.100 ns. Detailed routing was started, since no
edge lacked physical tracks and timing was met by over 1 ns.

2.3 Detailed Route and Sign-off
-------------------------------

Detailed routing found 23,330 violations after its first pass (released 22,130) and none after the second,
with 3.72 m of wire (released 3.56 m). The layout passed every check of the sign-off command but the record on
its first whole run, with figures given in the following table. The record row was written by a second run of the
same layout with ``--record``, which gave the same figures. In that run the bench and coverage checks failed with
missing vector files, because a make of the derivative's own checks beside it rebuilt ECO 3's source copy, which the
derivative's design description points into, after a document had changed. A run of those two checks alone then
passed (16 of 16 and 3 of 3 items), and the release run (run 25) passed every check on the same layout.

=============================== ================ ================
Figure                          ECO 3 (run 20)   Derivative
=============================== ================ ================
Die                             4,493,180 um2    3,424,680 um2
Setup, slow                     +1.094 ns        +1.251 ns
Hold, fast                      +0.079 ns        +0.056 ns
Shift setup, slow               +2.757 ns        +2.812 ns
Placed standard cells           50,086           51,532
Cell area                       962,991 um2      975,688 um2
Utilization after routing       50.5% (base)     67.5%
Wire length                     3.59 m           3.72 m
Power (workload, typical)       56.3 mW          57.1 mW
Static IR drop (100 um feeds)   0.092%           0.076%
``clk`` skew / slew             0.146 ns / 55 ps 0.234 ns / 62 ps
=============================== ================ ================

The worst setup paths at sign-off are the phase corrector's product stage (``sine_s3`` to ``real_sine_high_s4``,
+1.251 ns) and butterfly 0's twiddle to product (+1.295 ns). The shorter band shortened the read transport, and
the denser knot did not put a path near the limit. The worst hold paths at fast go into the staging flops' scan
inputs (+0.056 ns, from butterfly 0's ``a_product``). No change of the RTL was needed.

With one attempt meeting the outline, timing and routing, no padding or region density was tried for the knot,
and none is set. The spare sites are given in the integration notes, Section 10.4 (24 sites, 480 cells, farthest
cell 246.1 um).

3. Not Checked
==============

The congestion map is drawn from the guides, as an estimate of track demand by gcell; the router's own edge counts
above are the figures that decided. The unit table counts only cells that keep a unit's name, mostly registers.
