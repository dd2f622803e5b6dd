.. ----------------------------------------------------------------------------
.. design_review.rst    Review findings on the block plan
.. ----------------------------------------------------------------------------

==========================
Delaine-AFFT Design Review
==========================

1. Findings
===========

The plan of the block was reviewed by reading, against the customer's requirements, before the RTL was written. A
second reading added the cases R11 to R14, working the second late change through the plan added R15 and R16, the
third late change added R17 to R19, the review of the 150 MHz speed grade's budgets added G1 to G4, and that of the
narrow-slot derivative's budgets added N1 to N4, the release of the derivative added N5, and that of the low-power
stepping's budgets added P1 to P5, that of the 1024-word derivative's plan added M1 to M3, and that of its
metal-only change ECO 4 added E1 to E3. Each finding that
held is listed in the following table with the fix taken into the datasheet and the testbench run or flow run that
covers it. A run name is a testbench run of ``tb/afft_tb.sv`` (``+test=NAME``) unless a flow or sign-off step is
named.

===== ======== ============================================== ============================================ ====================================
ID    Severity Failing case                                   Fix                                          Covered by
===== ======== ============================================== ============================================ ====================================
R1    high     The configuration was copied at a frame's      The input copies the committed set at a      ``r1_frames`` (frames of 1, 2 and 1
               first input beat, while the read side was      frame's first beat and tags the half. The    gates, each with its own map and
               still on the previous frame, so up to 128      former and the FFT take the copy when they   scaling, checked cell by cell)
               cells used the next frame's map and scaling.   start the tagged half, and each transform
                                                              carries its own shifts and exponent.
R2    medium   A frame start between the 16 map writes gave   Map, scaling and gate count are committed    ``r2_commit`` (commits during traffic,
               a mixed map for a whole frame.                 together by a commit bit, PENDING shows an   one next to a frame start)
                                                              uncopied set, and a commit meeting a frame
                                                              start has a stated outcome.
R3    high     A full-scale operand and a 45 degree twiddle   17-bit rounded product, 18-bit sum and       ``r3_r9`` with the model's case
               need a 17-bit product (46,303) and an 18-bit   difference, saturation decided on the        ``r3_fullscale``
               sum (79,070). A 17-bit sum wrapped silently.   18-bit value in the rounding stage.
R4    medium   An event of one ``clk`` cycle between two      Event flags are sticky flops on ``clk``,     ``r4_events``
               ``axil_clk`` edges was lost half the time.     read through the synchronous path.
R5    medium   Four butterflies halve the re-read gap to 4    The butterfly count stays 2. Other counts    Model schedule check
               cycles against an 8-cycle loop, and need 8     need their own loop, former and output       (``make model``), first synthesis
               samples a cycle in the former and formatter.   design.                                      record in ``runs/``
R6    medium   Macro input hold at the slow corner is up to   Hold is met at every corner. The macro       Timing after the clock tree and at
               1.05 ns against 0.39 ns of clock-to-output,    clock advance is at least 1.0 ns at slow     sign-off, hold on macro pins at slow,
               and an advance sized at fast gave only         and 0.4 ns at fast, set in the clock-tree    typical and fast
               0.8 ns at slow.                                script, and delay cells take the rest.
R7    medium   The ``clk`` tree over 3.5 mm arrives 2.5 to    The ``axil_clk`` tree is built to the        Inter-clock setup and hold report
               3.5 ns late and the ``axil_clk`` tree under    ``clk`` insertion at the crossing registers,  after the clock tree, every corner
               1 ns, so about 400 crossing paths missed       with a root delay of the same buffer type.
               hold by 1 to 2 ns.
R8    medium   The clock tree fills leaves to 8 sinks, so a   ``clk`` leaves beside the saturation logic   Floorplan and scan check in CI, and
               second-ECO flop on a full leaf breaks the      and the status read path keep six sinks or   the second ECO's sign-off
               fanout limit or edits the frozen tree.         fewer, with spare gates nearby.
R9    low      A 16-bit two's-complement table cannot hold    129-entry table of unsigned magnitudes with  ``r3_r9`` with the model's case
               1.0, and a 128-entry table has no 90 degree    1.0 as 32768, signs from the quadrant, and   ``r9_phase`` (phase indices 0, 64
               entry. A rotation grows by up to the square    saturation of the corrected sample.          and 384)
               root of 2.
R10   low      Tie cells and the flop area were left out of   The first synthesis gives the area with and  First synthesis record in ``runs/``
               the cell area, so it was low by 10 to 15%.     without buffers and ties, and the outline
                                                              is derived from it.
R11   medium   A two-cycle write-one-to-clear erased an       The clear acts in its first ``clk`` cycle    ``r4_events`` (a set in each of the
               event set in the first cycle, because the      only, and a set in that cycle wins.          two ``clk`` cycles of the clear)
               clear was still high in the second.
R12   high     With one-gate frames the input's copy was      The first beat of a new frame waits until    ``r1_frames`` (back-to-back one-gate
               overwritten by the next frame before the       the former has taken the previous frame's    frames with different sets)
               former took it, so a frame used the next       copy, and the former takes its set only
               frame's set.                                   from the input's copy.
R13   medium   An asynchronous reset assertion changed the    Each synchronizer times assertion as well    ``reset_core``, ``reset_axil``, and
               crossing flops and port outputs in the middle  as release, so the domain's flops change     recovery and removal slack at sign-off
               of a cycle, inside the other domain's setup    only after a clock edge.
               window.
R14   medium   After a core reset in mid-gate the input had   After a reset or a stream error the input    ``reset_core`` (a beat in the first
               no rule to find its place in the stream.       hunts: it accepts and discards beats until   cycle after the reset, then a new
                                                              ``s_axis_tuser[0]``, which starts a new      frame), ``stream_error``
                                                              frame.
R15   medium   The plan's two new ``clk`` flops of ECO 2 (a   The registered saturation holds through the  ``overflow`` of the changed revision
               registered saturation and the flag) leave no   clear strobe, so the flag takes it once the  (a W1C meeting the set in the cycle
               flop to tell the first ``clk`` cycle of a      clear has passed. The outcome equals the     before the clear and in each of its
               clear from the second, so a saturation set in  other flags' rule without a third ``clk``    two ``clk`` cycles)
               the first cycle was cleared in the second.     flop.
R16   low      The write data of a clear are valid only in    ECO 2 adds a clear strobe flop on            ``overflow``, and the ECO 2 sign-off
               the ``axil_clk`` cycle of the handshake, so    ``axil_clk``, as DONE and ERROR have, beside (crossings, frozen clock tree with the
               the two ``clk`` flops alone cannot take a      the two ``clk`` flops of the plan. It joins  flop listed, clock leaf of 8 sinks)
               write-one-to-clear of bit 4.                   an ``axil_clk`` leaf that has room.
R17   low      A write-one-to-clear of ``OVERFLOW`` meets a   The set is kept, as for every flag. The      ``interrupt`` of ECO 3 (the set in the
               saturation in its second ``clk`` cycle. The    interface description (Section 5) states     clear's first ``clk`` cycle keeps
               flag reads 0 for two ``clk`` cycles and        that ``irq`` falls for one ``axil_clk``      ``irq`` high, and in the second it
               ``irq``, which follows the flags, falls for    cycle and rises again, so a level-sensitive  falls at the first ``axil_clk`` edge
               one ``axil_clk`` cycle although the set is     interrupt input sees the event again.        after the handshake and rises at the
               kept.                                                                                       next)
R18   low      A reset of one domain with ``irq`` high:       None needed. ``axil_rst_n`` clears ``irq``   ``interrupt`` of ECO 3 (each reset
               ``irq`` is a register on ``axil_clk`` and the  and the enables and keeps the flags, and     with ``irq`` high, its falling edge,
               flags live on ``clk``, so either reset alone   ``rst_n`` clears the flags, so ``irq``       the flags and ``CTRL`` read after it,
               could leave ``irq`` inconsistent with the      follows at the next ``axil_clk`` edge. The   and ``irq`` again once ``IE_ERROR`` is
               registers.                                     interface description, Section 4.3, states   written)
                                                              both.
R19   medium   The spare gates of the status site stand at    The change uses the site's multiplexer and   ECO 3 stage report (routed length of
               the centre of the status flags, while the      XOR gate and one of its tie cells, with      each touched net and the slack
               ``irq`` gate and the read-data logic of bits   routes of up to 351 um on Metal1 to Metal3,  through each spare) and the ECO 3
               0 and 1 lie up to 300 um west of it. A long    and every path through them keeps 2.5 ns of  sign-off (slack, electrical, frozen
               route from a 1x spare could break the slew     setup and 0.55 ns of hold slack (run 42).    layers)
               limit or the timing of the read path.          The site has an inverter and a tie-high cell
                                                              left.
G1    high     The macro's read access takes 6.37 to 6.48 ns  No macro is accessed on two consecutive      ``make sram-cycle-check`` on every
               at slow (about 6.9 ns in its Liberty view with ``clk`` cycles. A cell is read over eight    bench run of the grade, which fails
               the derate), longer than the 6.416 ns of a     cycles with each macro read every second     on ECO 3's one-cycle schedule
               150 MHz cycle less the uncertainty, and the    cycle, and the read data are taken two       (``make sram-cycle-check-selftest``);
               corner turn read each macro on four            cycles after the access, a two-cycle path    the bench of ECO 3 on the grade's
               consecutive cycles. A larger clock lead does   with its hold at the launching edge. The     RTL; the grade's sign-off times the
               not lengthen the macro's own cycle.            lead stays as released (datasheet 17.2).     two-cycle paths at every corner
G2    medium   At 75 MHz the AXI4-Lite logic has about 4.2 ns The read-data logic of the late changes is   Port slack of the ``s_axil_*``
               inside the block, and the late changes' read   synthesized with the register file in the    inputs at slow in the grade's
               data logic, built from spares far from the     grade's own layout, beside its pins at the   sign-off and the integration notes
               register file, took 5.42 and 5.57 ns.          west edge.
G3    medium   ``m_axis_tready`` took 2.83 ns inside at       The output register loads through a clock    Port slack of ``m_axis_tready`` at
               120 MHz against the 2.87 ns that its 3.8 ns    gate, so that ``m_axis_tready`` drives only  slow in the grade's sign-off,
               budget leaves at 150 MHz.                      the gate and a few control flops (datasheet  target at least 0.3 ns
                                                              17.3).
G4    low      The worst path of the 120 MHz layout takes     The grade is synthesized, placed and         First placed and routed timing of
               7.24 ns with the uncertainty, so about 0.57 ns repaired at the new period. RTL retiming is  the grade, worst paths read and
               must come off the binding paths before any     left for a reason from the grade's placed    recorded in the run record
               fill margin.                                   timing.
N1    medium   The derivative's outline was given as a core   238 rows, 59.88% starting utilization, a die The floorplan check and the sign-off
               of 899.25 um and a die of 944.96 um high. The  of 3624.00 x 945.00 um (3,424,680 um2), the  outline goal on the derivative
               released frozen area at 60% in the released    derivative's outline goal (datasheet 18.1).
               width needs 897.79 um, 237.5 rows, so the core
               takes 238 rows (899.64 um), and with the
               released margins the die is 945.00 um; 944.96
               um fails the core-plus-margins rule.
N2    medium   The band's load was planned from 0.85 mm2 of   The plan takes the measured areas, and any   Overflow by layer and the congestion
               cells. The released layout carries 0.962 mm2   padding or region density for the knot stays map of the first placement, with the
               and the narrow rows 1.847 mm2, so the band is  within those bounds (datasheet 18.2).        region settings used (run 21)
               at 52% and the core about 67% after routing;
               at a density of 0.62 only about 0.18 mm2 is
               left for padding, a knot density of about
               0.45.
N3    medium   The integration notes accepted a TopMetal2     The derivative's integration notes accept a  The IR sweep on the derivative from
               pitch of up to 1,600 um with the VSS strap     pitch of at most 940 um, and its IR sweep    100 to 940 um, and its sign-off IR
               three quarters of a pitch up. On a 945 um die  runs up to that pitch (integration notes     check at the assumed feeds
               VSS then has no feed, and at an arbitrary      10.3).
               offset a pitch above 945 um can miss a rail.
               The Metal1 rails keep their length and carry
               about 1.6 times the current per length.
N4    medium   The speed grade's spare grid of 430 x 330 um   A grid for the band: rows every 235 um moved The floorplan check on the
               centred on the core puts its outer rows on the half a pitch north, 24 sites, about 1% of    derivative: sites named, farthest
               macro rows of a 945 um die: 15 sites, 0.6% of  the cells and the farthest cell about 244 um cell within 300 um, spare flops on
               the cells, and a band cell 317 um from the     away (datasheet 18.5).                       chains and leaves
               nearest site.
N5    medium   The derivative's design description pointed    Every revision's sign-off reads a source     Run 31, which signs off the
               into ECO 3's source copy, which a document     copy of its own, which a rebuild replaces    revisions side by side, and make
               change rebuilds, so a rebuild beside a         only when its content changes. The 940 um    ir-offset-sweep on the derivative
               sign-off of the derivative broke its bench and pitch is measured at eight offsets           (run 28)
               coverage checks (run 21). Its IR drop at 940   (integration notes 10.3).
               um was measured at one offset of the SoC's
               straps.
P1    high     The plan removed the feedback multiplexer of   A load enable is removed only where the data Power by register group of each
               every newly gated register. The beat buffer    input holds while the gate is shut. The beat attempt (run 27), and make
               takes the FFT's output data, which change in   buffer, output and input beat registers,     lp-mux-check on the netlist
               nearly every engine cycle, so 512 data inputs  configuration copy and read data keep theirs
               would toggle behind shut gates at 1.1 to 2.1   (datasheet 19.3).
               uW each, as the working store's entries show
               (2.5 uW a register).
P2    medium   The configuration copy was priced as loading   The copy loads only when the committed set   r2_commit and reset_axil, make
               once a frame, but its load condition is true   has changed, from a flag set by a commit and lp-input-compare against ECO 3's
               in every cycle in which a frame may start and  by a disabled block after the register       input slice, the copy's gate in make
               no copy is pending, 21,513 of the workload's   reset, cleared by the copy (datasheet 19.4). lp-gate-check, power by group
               54,134 cycles.
P3    low      The enables of the output register, the input  No gate takes a port: those gates open on    Gate enable slack in the clock
               beat register and the register file need       the buffer holding a beat, s_axis_tready and report and the sign-off's slack and
               m_axis_tready, s_axis_tvalid and the AXI4-Lite the registered handshakes, with their load   port checks at every corner in both
               address, strobes and write data in the same    enables kept (datasheet 19.5).               modes
               cycle.
P4    low      The plan counted on operand isolation in the   No operand isolation. The corrector's six    Power of the phase corrector group
               phase corrector, whose inputs hold between     pipeline stages are gated on their input     (run 27)
               beats, so it stops nothing.                    valids (datasheet 19.2).
P5    low      The engine clock runs in every cycle of the    The engine gate takes the busy state,        Power by group (run 27), and the
               workload, also while the first gate is written prepared from the former's output-valid      engine gate in make lp-gate-check
               and in the tail, with 1,258 registers outside  register (datasheet 19.2).
               the working store and the store's gates
               clocking data that hold.
M1    high     The 1024-word derivative's first plan kept two A band of 1,769 x 521.6 um under two rows    First placement and global route of
               rows of two macros with the gap over the       of two macros holds 0.92 mm2 of rows and     the derivative (run 32): density,
               stream pins. Its band under the macros holds   0.13 mm2 in the gaps. The macros go in pairs congestion map, overflow and the
               0.92 mm2 of rows and 0.13 mm2 in the gaps,     at the ends of the strip, column 0 at x =    read paths' slack, with the
               against about 0.89 mm2 of cells in the units   300.00 um and column 1 at the east end, and  floorplan's reason
               that the released floorplan places there, and  the middle takes the phase corrector, FFT,
               at a placement density of 0.62 at most 0.66    former and formatter between the stream
               mm2 fits.                                      pins (datasheet 20.4).
M2    low      Spare sites planned in "the band and the       The grid is laid out for the middle, the     Floorplan check on the derivative:
               ends" leave a cell in the first plan's north   west strip and both columns' bands, every    farthest cell from a site, spare
               gap 334 um from a site.                        standard cell within 300 um of a site        flops on chains and leaves
                                                              (datasheet 20.7).
M3    low      The outline takes the released frozen cell     The outline stays at the released rule, and  First synthesis of the derivative
               area, but the memory patch removes 512 flops,  the datasheet gives the derivative's own     (run 32)
               so the derivative starts at about 44%, not     starting utilization (datasheet 20.3).
               45%.
E1    medium   The plan patched ECO 4's bench by additions    The patch changes the two lines of           Every run of the revision's bench on
               only, but the bench after ECO 3 fails every    ``ID_VALUE`` and of the reserved mask, now   its RTL and netlists (run 36); the
               ``ID`` read other than 0x4146_0102 and every   [31:6], and adds the rest. The patched       directed run ``framing`` on the
               ``STATUS`` read with a bit of [31:5] set, so   bench must fail on the derivative's RTL.     derivative's RTL fails
               the first read with ``FRAMING`` set fails.
E2    medium   The planned directed run and its two mutants   The run ``framing`` has the listed cases,    ``make eco4-framing-mutants`` (five
               leave ``FRAMING``'s own rules open: a clear    and mutants without the edge detect, with    mutants) and the sign-off's mutant
               on the raw strobe loses a tlast error in the   the cause needing tuser right, without the   check on the revision (run 36)
               clear's first cycle, and a cause that needs    discard term, never set and set on every
               tuser right misses a beat wrong in both.       error each fail it.
E3    low      The cause wire was planned at about 1.5 mm,    The route runs through column 0's band,      The stage's report and the sign-off's
               but column 0's north macro blocks Metal1 to    driven by the cause site's ``inv_2``         electrical, antenna and timing checks
               Metal4 north of y = 880.7 um, so it is at      (datasheet 21.3), and the report gives each  (run 36)
               least 1,926 um and 0.39 to 0.45 pF, beyond     new net's length, capacitance and
               the 0.3 pF that a size-1 cell may drive.       transition.
===== ======== ============================================== ============================================ ====================================

2. Results
==========

Every test and run named in the table exists and passes, R1 to R14 at commit ``8fc691c`` (run 05), all to R16 again
at commit ``2162107`` (run 10, R15 and R16 on the changed revision), all to R19 again at commit ``c2da6ab`` (run 15,
R15 and R16 on the changed revision, R17 to R19 on ECO 3), G1 to G4 on the speed grade at commit ``7b0d967`` (runs
16 to 18), N1 to N4 on the narrow-slot derivative at commit ``db33ac7`` (runs 21 to 23), N5 at commit ``40bd015``
(runs 28 and 31), P1 to P5 on the low-power stepping at commit ``797d0e8`` (run 27) and again at commit ``40bd015``
(run 31), M1 to M3 on the 1024-word derivative (run 32) and again at commit ``bf3cdfe`` (run 35), and E1 to E3 on
ECO 4 (run 36), as the following table gives. Run numbers refer to the records of the run table.

====== ===========================================================================================
ID     Result
====== ===========================================================================================
R1     ``r1_frames`` passes, every cell bit-exact.
R2     ``r2_commit`` passes, with commits on both sides of a frame start.
R3     ``r3_r9`` passes, including a stage-4 butterfly that sees exactly the operands of the finding.
R4     ``r4_events`` passes for both flags on both ``clk`` phases.
R5     The schedule check passes at 2 butterflies and fails on a 9-cycle loop (run 01 gives the count).
R6     Hold passes at slow, typical and fast (+0.278, +0.162, +0.079 ns), SRAM clock lead 1.16 ns (run 05).
R7     Inter-clock hold +0.47 and +0.65 ns at slow after matching the trees (runs 03 and 05).
R8     The 33 leaves beside the rounding, saturation and status flops have at most 6 sinks (run 05).
R9     ``r3_r9`` passes at phase indices 0, 64 and 384.
R10    Run 01 gives the area with and without buffers and ties, and the outline follows from it.
R11    ``r4_events`` passes with a set in each of the two ``clk`` cycles of a clear.
R12    ``r1_frames`` and ``r2_commit`` pass with back-to-back one-gate frames.
R13    ``reset_core`` and ``reset_axil`` pass, and recovery and removal pass at sign-off (run 05).
R14    ``reset_core`` and ``stream_error`` pass, with a beat in the first cycle after the reset.
R15    ``overflow`` passes on the changed revision, and fails on the revision before ECO 2 (run 09).
R16    ``overflow`` passes, and the ECO 2 sign-off passes crossings and the frozen clock tree.
R17    ``interrupt`` passes on ECO 3, and fails on the ECO 2 RTL (run 12).
R18    ``interrupt`` passes on ECO 3, both resets with ``irq`` high.
R19    The ECO 3 sign-off passes slack, electrical and frozen with Via3, Metal4 and above unchanged.
G1     ``make sram-cycle-check`` passes 12 of 12 runs of the grade with 170,112 captures checked, and fails on
       ECO 3's schedule; the two-cycle paths keep +5.077 ns of setup at slow and +1.705 ns of hold at fast. From
       commit ``07f9a45`` ``make sram-cycle-xcheck`` runs the same 12 runs in four states, where an unknown or
       floating enable after reset is also a fault, and passes; a floating enable of macro 1 fails it.
G2     The grade's ``s_axil_*`` inputs keep +1.666 ns of setup slack at slow (+1.557 ns with fill).
G3     ``m_axis_tready`` keeps +0.649 ns at slow (+0.423 ns with fill), against the target of 0.3 ns.
G4     The first placed grade met 150 MHz by +0.270 ns and the first routed one by +0.190 ns, with no RTL change.
N1     The floorplan check passes at 59.88% in the 3624.00 x 945.00 um die, and the sign-off outline goal passes
       at 3,424,680 um2.
N2     The first placement, with no region or padding, left no gcell edge short of tracks, 31 edges over the
       adjusted capacity (18 after repair, most on Metal3) and a tightest area at 104%; it routed with no
       violation, and its congestion map is committed (run 21).
N3     The IR sweep from 100 to 940 um stays at or below 0.383% per rail, the sign-off drop at the assumed feeds
       is 0.076%, and the feed script refuses 1,600 um (run 22).
N4     The floorplan check names 24 sites with 480 cells (0.93%), the farthest cell 246.1 um from a site, every
       spare flop on a ``clk`` chain and leaf, and its selftest rejects a missing site and a flop off its leaf or
       chain.
N5     Run 31 signed off two revisions side by side, each from its own source copy, and every check of all seven
       passed; the derivative's drop at a 940 um pitch over eight offsets of the SoC's straps is at most 0.474%
       (VSS, offset 0.375 of the pitch, run 28).
P1     ``make lp-mux-check`` finds a load enable on every flop of the eleven register groups that keep one (1,243
       flops), and its selftest fails on the register file's read data without theirs. The beat buffer's group fell
       from 2.308 to 0.195 mW with its multiplexers kept (run 27).
P2     ``r2_commit`` and ``reset_axil`` pass; ``make lp-input-compare`` passes four of four seeds against ECO 3's
       input slice and fails without the register reset's term; the copy's gate is open in 123 of 54,260 cycles
       of the workload, at most one load a commit, and the copy's power fell by 2.07 mW (run 27).
P3     No new gate takes a port. The worst enable setup is +3.409 ns at slow (the configuration copy's gate) and
       the worst enable hold +0.951 ns at slow and +0.361 ns at fast, and the slack and port checks pass at every
       corner in both modes (runs 27 and 31).
P4     The phase corrector's six stage gates are open in 30.20% of the workload's cycles, and its group fell by
       1.18 mW with no operand isolation (run 27).
P5     The engine gate is open in 90.62% of the workload's cycles and takes 0.96 mW off the engine's registers
       and the tree below it (run 27); ``make lp-gate-check`` holds it shut in every cycle with neither a
       beat at the former's output nor the busy state, on 12 of 12 runs.
M1     With the macros in pairs at the ends, the derivative's global routes end with one track over on one gcell
       edge and no gcell above 0.96 of its adjusted tracks, the read capture has +1.462 ns on the global routes and
       the read data +5.660 ns from column 0 and +5.929 ns from column 1 to the transport, and detailed routing
       ends with no violation at +0.840 ns of setup in sign-off (run 32, second attempt).
M2     The floorplan check names 28 sites with 560 cells (1.15%), the farthest cell 255.9 um from a site, every
       spare flop on a ``clk`` chain and leaf (run 32).
M3     The derivative's first synthesis gives 700,154 um2 of standard cells, 44.27% of the core at the floorplan,
       and the final RTL 44.14% (run 32).
E1     The revision's bench passes its 12 runs on the RTL and on the synthesized and routed netlists, and the
       directed run ``framing`` fails on the derivative's RTL with 62 errors, 30 of them on ``FRAMING`` (run 36).
E2     Each of the five mutants fails the directed run on ``FRAMING``, and the sign-off's mutant check catches 29
       of 30 and 19 of 20 with the derivative's two survivors (run 36).
E3     The cause net is 1,647.0 um and 0.297 pF at slow, driven by the ``inv_2`` at a transition of 0.957 ns, and
       the electrical, antenna and slack checks pass, with +4.729 ns of setup at slow and +0.348 ns of hold at fast
       at the cause flop (run 43).
====== ===========================================================================================

3. Cases That Held
==================

The reviews also worked through the following cases and found them sound: the 26.2 ms cube time, the input rate
margin of three, the corner-turn address map (one-to-one, one word per macro per read cycle), the FFT schedule with two
butterflies (no bank conflict, a re-read gap of at least 8 cycles, no write-after-read between the output and the next
loading), the SRAM read capture margin of about 0.9 ns, the pin counts in the 200 um gaps and on the west edge, the
routing tracks in the band, the port budgets and the static IR drop budget.
