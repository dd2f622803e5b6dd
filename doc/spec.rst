.. ----------------------------------------------------------------------------
.. spec.rst    Delaine-AFFT block specification
.. ----------------------------------------------------------------------------

=======================================
Delaine-AFFT Angle FFT Block Datasheet
=======================================

1. Function
===========

Delaine-AFFT (level and top module ``afft``) sits between the Doppler processor and the detection block of the
radar SoC. The Doppler processor sends Hadamard-decoded data of a 4-transmit, 8-receive array, which gives 32
virtual channels. For each range gate it sends 128 Doppler bins of every channel. The block removes the
Doppler-dependent phase that each transmit slot picks up, turns the gate from channel order into Doppler order,
places the 32 channels in a 64-element virtual array, computes a 64-point angle FFT for every range-Doppler cell and
sends the 64 angle bins of each cell, with a block exponent, to the detection block.

The data path runs from the input stream through six units.

.. code-block:: text

   s_axis -> input -> phase corrector -> corner-turn write
   corner-turn read (4 SRAMs) -> array former -> angle FFT -> output formatter -> m_axis
   s_axil -> registers -> configuration, status, irq

The angle FFT sets the rate. With two butterflies it starts a cell every 96 cycles of ``clk``, so a cube of 256 range
gates and 128 Doppler bins takes 3,145,728 cycles, or 26.2 ms at 120 MHz. The input accepts at most one beat every
four cycles, three times the sustained need of 1,024 beats per 12,288 cycles.

The main figures are given in the following table.

========================== ================================================
Item                       Value
========================== ================================================
Core clock ``clk``         120 MHz (8.333 ns)
AXI4-Lite clock            60 MHz (16.666 ns), synchronous divide-by-two
Scan shift                 25 MHz, both clocks
Cell time                  96 ``clk`` cycles, sustained
Transform latency          112 cycles from the first operand to the last bin
Working store              64 x 32 bits in flops, 4 banks, 1R1W each
Corner-turn buffer         8 x RM_IHPSG13_1P_512x64_c2_bm_bist, 2 halves
Kit                        IHP SG13G2, signals on Metal1 to Metal5
========================== ================================================

2. Data Formats and Orders
==========================

2.1 Samples
-----------

A sample is ``{Q[15:0], I[15:0]}`` in two's complement. Lane j of a 128-bit beat occupies bits 32j+31 to 32j, on both
streams.

2.2 Input Stream
----------------

The channels of a range gate arrive in order v = 0 to 31, with v = 8 tx + rx. The 128 Doppler bins of each channel
follow in order, four to a beat, so that beat b of a gate holds channel v = b / 32 and bins d = 4 (b mod 32) + j in
lane j. A range gate is 1,024 beats. ``s_axis_tlast`` marks beat 1,023 of every gate and ``s_axis_tuser[0]`` marks
beat 0 of the first gate of a frame.

2.3 Output Stream
-----------------

A cell is 16 beats. Beat u holds angle bins 4u + j in lane j, so the bins leave in natural order 0 to 63.
``m_axis_tlast`` marks beat 15 of every cell. ``m_axis_tuser[6:0]`` carries the cell's signed block exponent on
every beat, and ``m_axis_tuser[7]`` is 1 on every beat of the first cell of a frame. Cells leave in range-gate order,
and in Doppler order d = 0 to 127 within a gate.

3. Phase Corrector
==================

Each sample of channel v and Doppler bin d is multiplied by exp(-j 2 pi k m / 512), where m = v / 8 is the transmit
slot and k is the signed Doppler index (k = d for d < 64, k = d - 128 otherwise). The phase index is
``idx = (k m) mod 512``.

A quarter-wave table of 129 unsigned entries holds ``S[i] = round(32768 sin(2 pi i / 512))`` for i = 0 to 128, so
that S[0] = 0, S[64] = 23170 and S[128] = 32768. With quadrant ``q = idx[8:7]`` and ``r = idx[6:0]`` the cosine c and
sine s of the phase, both scaled by 32768, are taken from the table as follows.

=== ============= =============
q   c             s
=== ============= =============
0   S[128 - r]    S[r]
1   -S[r]         S[128 - r]
2   -S[128 - r]   -S[r]
3   S[r]          -S[128 - r]
=== ============= =============

One complex multiplier, of four 16 x 17 products, gives the corrected sample.

.. code-block:: text

   I' = sat16((I c + Q s + 2^14) >>> 15)
   Q' = sat16((Q c - I s + 2^14) >>> 15)

``>>>`` is an arithmetic shift, so the rounding is half up. ``sat16`` clamps to -32768 and 32767. A rotation of a
full-scale sample can grow by up to the square root of 2, so the corrected sample saturates there. At phase index 0
the sample passes unchanged, because 1.0 is held exactly as 32768.

4. Corner-Turn Buffer
=====================

4.1 Address Map
---------------

The buffer has two halves of four macros. The input writes the halves in turn, starting with half 0 after a reset. A
gate that is dropped after a stream error leaves its half free, and the next gate is written there. Macro (h, c) is column c = 0 to 3 of half h. Sample (v, d) is stored at

.. code-block:: text

   column = (d + v/2) mod 4
   word   = 16 (d/4) + v/2
   bits   = [63:32] when v is odd, [31:0] when v is even

The writer stores one sample a cycle with the bit mask of its 32 bits. A read of cell d takes one word from each column
in each of four cycles. In read cycle j = 0 to 3, column c reads word ``16 (d/4) + w`` with ``w = 4j + ((c - d) mod
4)``, which holds channels 2w and 2w + 1, so eight samples arrive a cycle and 32 in four cycles.

4.2 Halves and Tags
-------------------

A half is free, being written, full or being read. The input writes a free half. When the last sample of a gate has
been written the half becomes full, with two tags: frame first (the gate is the first of its frame) and frame last
(the gate is the last of its frame). The read side takes full halves in gate order and reads their 128 cells in
order d = 0 to 127. A half is free again once its cell 127 has been read into the former. Writes never touch the half
that is being read, so each single-port macro is either written or read, never both.

4.3 Read Pipeline
-----------------

The read data are captured in flops at the macro outputs with no logic before them. The next cycle selects the half
and undoes the column rotation, and a further cycle carries the eight samples along the band to the former.

5. Array Former
===============

The position table has 64 entries, one per array position a = 0 to 63, each with an enable bit and a virtual channel
``ch`` (0 to 31). The array sample of position a in cell d is the corrected sample (ch, d) when the entry is enabled,
and zero otherwise. A 32-entry staging buffer receives the eight samples a cycle of one cell from the corner turn.

In automatic scaling (``SCALE.AUTO`` = 1) the former computes the common headroom L of the cell. For a 16-bit value z,
hr(z) is the number of bits after the sign bit that equal the sign bit (0 to 15, so hr(0) = hr(-1) = 15). L is the
least hr over the I and Q parts of all 64 array samples. Every array sample is shifted left by L, which cannot
overflow. With ``SCALE.AUTO`` = 0, L = 0.

The former streams the 64 shifted array samples to the FFT four a cycle for 16 consecutive cycles, in the loading order
of Section 6.3. It fills the staging buffer for the next cell only after streaming the current one.

6. Angle FFT
============

6.1 Algorithm
-------------

The transform is a radix-2 decimation-in-time FFT of N = 64 points with bit-reversed input and natural output. Let
``rev(n)`` reverse the six bits of n. The array x' of Section 5 is loaded so that position p holds ``y[p] = x'[rev(p)]``.
Stage s = 1 to 6 combines the positions p and p + 2^(s-1) for every p whose bit s-1 is 0, with the twiddle index
``k = (p mod 2^(s-1)) 2^(6-s)``.

.. code-block:: text

   P  = round17(B W[k])            product, 17 bits
   A' = A + P                      18 bits
   B' = A - P                      18 bits
   y  = sat16(shift(A')), sat16(shift(B'))

A is the value at p and B the value at p + 2^(s-1). After stage 6, position p holds bin X[p].

6.2 Twiddles, Rounding and Scaling
----------------------------------

The twiddle table holds 32 complex 12-bit values, ``W[k] = (round(2047 cos(2 pi k / 64)), round(-2047 sin(2 pi k /
64)))`` for k = 0 to 31, so that W[8] = (1447, -1447). The product uses the exact sum of two 16 x 12 products per part,
rounded to 17 bits by ``round17(z) = (z + 2^10) >>> 11``. Because W[0] is 2047, the twiddled operand carries a gain of
2047/2048 and the other operand a gain of 1, so input n is weighted by about (2047/2048)^popcount(n), at most 0.3%.
This weighting is part of the transform.

Each stage s shifts its 18-bit results right by ``SCALE.SHIFT[s-1]``, 0 or 1. A shift of 1 rounds half up,
``(z + 1) >>> 1``. The shifted value then saturates to 16 bits, and a butterfly whose result is clamped raises its
saturation signal for that cycle. No bit is dropped before the clamp. With a full-scale operand the product needs 17 bits (46,303 for A =
(32767, 0), B = (32767, 32767) and W = (1447, -1447)) and the sum 18 bits (79,070).

The block exponent of a cell is ``E = SHIFT[0] + ... + SHIFT[5] - L``, from -15 to 6. A cell's output bins times
2^E give its transform. No scaling decision waits for a stage's results, and every transform carries its own shifts
and exponent through the pipeline, because two transforms overlap.

6.3 Schedule
------------

Two butterflies run every cycle, so each stage takes 16 cycles and a transform 96. The working store holds 64 entries
of 32 bits in four banks of 16. Position p is kept at

.. code-block:: text

   bank    = { p[1] ^ p[5],  p[0] ^ p[2] ^ p[3] ^ p[4] ^ p[5] }
   address = p[5:2]

Each butterfly writes its results back to the positions of its operands. The store is read and written in the
following order. In cycle t = {t3, t2, t1, t0} of a step the four positions are those whose bits match the listed
time bits, and the free bits are the two bits that vary within the cycle.

======== ========================= ============ ================================
Step     t3 t2 t1 t0               free bits    butterfly pairs
======== ========================= ============ ================================
stage 1  p5 p4 p3 p2               p1 p0        (p0 = 0, 1), second butterfly p1
stage 2  p0 p4 p3 p2               p5 p1        (p1 = 0, 1), second butterfly p5
stage 3  p1 p0 p4 p3               p5 p2        (p2 = 0, 1), second butterfly p5
stage 4  p2 p1 p0 p4               p5 p3        (p3 = 0, 1), second butterfly p5
stage 5  p3 p2 p1 p0               p5 p4        (p4 = 0, 1), second butterfly p5
stage 6  p4 p3 p2 p1               p0 p5        (p5 = 0, 1), second butterfly p0
output   p5 p4 p3 p2               p1 p0        lane p[1:0]
======== ========================= ============ ================================

From stage 3 on, the read order of each stage is that of the previous stage with its time index shifted right by one
bit and the previous butterfly bit entering at the top. This is the perfect-shuffle access of the reference
presentation on overlapping access patterns for memory-based FFTs (Kaya and Garrido, ARITH 2024, Section 2, case 3,
bit-reversed input and natural output). Stage 1 takes its operands from the former, not from the store, in the order
of the output step, so that the former delivers position p = 4t + j in lane j of loading cycle t. The output step
reads the bins in natural order, four a cycle, in the 16 cycles after stage 6, which are the 16 stage-1 cycles of the
next transform.

Every bank is read at most once and written at most once in each cycle. A position read in cycle t of one step is
read again no earlier than 8 cycles later, and the next transform writes a position 7 cycles after the output step has
read it. The model of Section 15 checks both for every cycle of two overlapping transforms.

6.4 Pipeline
------------

The loop from an operand read to its write-back takes 8 cycles, as given in the following table. A ninth cycle would
break the schedule, because the re-read gap is exactly 8 cycles from slot 15 of a stage to slot 7 of the next, and
from stage 6 to the output step.

===== =====================================================
Cycle Step
===== =====================================================
1     bank read into the read registers (or former data in stage 1)
2     bank-to-butterfly crossbar, twiddle read
3, 4  16 x 12 complex product, rounded to 17 bits
5     sum and difference, 18 bits
6     stage shift, rounding, saturation to 16 bits
7     butterfly-to-bank crossbar
8     write into the store
===== =====================================================

A transform starts at most every 96 cycles and its bins leave 96 to 111 cycles after its first operand.

7. Output Formatter
===================

The formatter packs the four bins of each output cycle into a beat with the exponent and frame marker and holds the
beats in an output buffer in front of ``m_axis``. When the buffer cannot take a further cell, the FFT engine, the
former and the corner-turn read stop together through their clock gates, one cycle after the buffer reaches its high
mark, and the buffer absorbs the beats that are already in flight. The input keeps filling the free half meanwhile.
The output carries the same data whatever the pattern of ``m_axis_tready``.

8. Configuration
================

Software writes the position map, the scaling and the number of gates per frame, and then sets the commit bit. The
working registers are copied into the committed set at the commit, and status shows an update pending until a frame
start takes the set. The configuration then follows the data.

1. The input copies the committed set when it accepts the first beat of a frame, and tags the half that receives the
   frame's first gate.
2. The former takes the input's copy when it starts reading a half with the frame-first tag, and uses it for every
   cell until the next tagged half. The FFT takes each cell's shifts and exponent from the former.
3. The formatter takes the frame marker from the same tag.

The first beat of a new frame waits (``s_axis_tready`` low) until the former has taken the previous frame's copy. A set
committed after a frame's copy waits for the next frame. When a commit and a frame start fall in the same ``clk``
cycle, the frame takes the set committed before, and the new set stays pending for the next frame.

9. Stream Control
=================

9.1 Frames and Gates
--------------------

A frame starts with a beat whose ``s_axis_tuser[0]`` is 1 and holds ``GATES_M1 + 1`` gates, counted with the copy taken
at its first beat. ``CTRL.ENABLE`` = 0 holds off the first beat of a new frame, and a frame in progress completes.
Frame done is raised when the last beat of the last cell of the frame's last gate has been accepted on ``m_axis``.

9.2 Stream Errors and Resynchronization
---------------------------------------

A stream error is raised, and the status flag set, in each of these cases.

* ``s_axis_tlast`` is 1 on a beat other than beat 1,023 of a gate, or 0 on beat 1,023.
* ``s_axis_tuser[0]`` is 1 on a beat other than beat 0 of a gate, or on beat 0 of a gate that is not the first of a
  frame according to the gate count.
* Beat 0 of the first gate of a frame is expected and ``s_axis_tuser[0]`` is 0.

The beat that raises a stream error is discarded, even when it carries ``s_axis_tuser[0]``. After a stream error, and
after a reset of ``clk``, the input hunts from the next beat. It accepts and discards beats until one with
``s_axis_tuser[0]`` = 1, which becomes beat 0 of a new frame. The gate that was being written is dropped, and its half is
free. When the dropped gate was the first of its frame, the frame's configuration copy is abandoned, and the next frame
start does not wait for the former to take it. Cells already in the read side still leave normally. A frame interrupted
so has no frame done.

10. Clocks and Resets
=====================

10.1 Clocks
-----------

``axil_clk`` is the SoC's synchronous divide-by-two of the source of ``clk``, delivered on its own pin with its rising
edges aligned to every second rising edge of ``clk``. Paths between the two domains are timed as synchronous paths.
The integration notes state the skew that the SoC must hold between the two pins.

10.2 Resets
-----------

``rst_n`` resets the ``clk`` domain and ``axil_rst_n`` the ``axil_clk`` domain, both active low. Each passes through a
reset synchronizer that synchronizes assertion as well as release, and the synchronizer's output resets every
functional flop of its domain. The ``clk`` synchronizer has two flops. The ``axil_clk`` synchronizer has three, and
its second flop, registered on ``clk``, holds back a frame start from the ``clk`` edge at which the register reset
takes effect. A reset therefore changes the domain's flops, its crossing signals and its port outputs only after a
clock edge, and needs the clock running. In ``shift`` mode ``scan_mode`` selects the reset pins in place of the
synchronizers.

A reset of one domain alone returns that domain to its reset state and leaves the other running.

* From the second ``clk`` edge after ``rst_n`` falls until the second edge after it rises, ``s_axis_tready`` and
  ``m_axis_tvalid`` are low, and the data in the block are lost. A handshake at or before the second edge after the
  pin falls completes normally. The output may end in the middle of a cell. After the reset the input hunts
  (Section 9.2), and the next cell on the output is a whole cell of a new frame. The status flags, which live on
  ``clk``, are cleared.
* From the third ``axil_clk`` edge after ``axil_rst_n`` falls until the third edge after it rises,
  ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid`` and ``irq`` are low,
  and the registers return to their reset values. A handshake at or before the third edge after the pin falls
  completes normally. The core finishes the frame in progress with its own copy of the configuration. A frame start
  accepted up to the ``clk`` edge at which the reset takes effect takes the set committed before it. From the next
  ``clk`` cycle no frame starts until software sets ``CTRL.ENABLE`` again.

11. Units
=========

The block is flat. Its units are listed in the following table with the planned cell count for two butterflies.

=================== ==================================================== ========
Unit                Modules                                              Estimate
=================== ==================================================== ========
Angle FFT           ``afft_fft``, ``afft_fft_ctrl``, ``afft_fft_store``, 15,000
                    ``afft_butterfly`` (2), ``afft_twiddle_rom``
Phase corrector     ``afft_phase_corr``, ``afft_sine_rom``               6,000
Array former        ``afft_array_former``                                4,000
Corner-turn buffer  ``afft_corner_turn``, ``afft_sram_512x64`` (8)       3,500
AXI4-Lite registers ``afft_regs``                                        2,000
Output formatter    ``afft_out_fmt``                                     1,500
Top and input slice ``afft``, ``afft_input``, ``afft_clock_gate``,       1,000
                    ``afft_reset_sync``
=================== ==================================================== ========

The butterfly count is a parameter of ``afft_fft``, set to 2. A count of 4 would halve the stage to 8 cycles and the
re-read gap to 4, so the loop of Section 6.4 would not fit, and the former and formatter would have to carry eight
samples a cycle. That setting is not designed.

Every flop of the working store has a clock gate per entry, which replaces the write-enable multiplexers. The FFT
engine, the former and the corner-turn read run behind clock gates that the formatter's freeze closes. The former's
beat pipeline has a further gate, which is open only while the pipeline holds a beat (one being issued, or one in the
lookup, gather or output stage) and the first beat of a cell is not waiting for the FFT. The gate is therefore closed
in every cycle in which the pipeline holds no beat, and the pipeline's flops take no clock edge while the former is
idle. Clock gates are ``sg13g2_slgcp_1`` behind ``afft_clock_gate``, with ``scan_en`` on the test enable.

12. Late Changes
================

Two functional changes are planned for the routed database and are designed in now.

* The stage-6 rounding logic keeps at least 1 ns of setup slack at the slow corner for the change from round-half-up
  to round-half-to-even.
* ``STATUS`` bit 4 is reserved for a sticky overflow flag and reads 0. The saturation signals of both butterflies
  exist. Spare cells are placed near the butterflies' rounding stages and near the status register.
* The ``clk`` leaves beside the saturation logic and the status read path keep six sinks or fewer, so that the two new
  flops can join them under the fanout limit of 8.

13. Floorplan and Power
=======================

13.1 Outline
------------

The outline is a 3:1 rectangle at 45% starting utilization, counting the macros. The first synthesis gives
727,906 um2 of standard cells, and the eight macros take 1,200,819 um2, so the core needs 1,928,374 / 0.45 =
4.285 mm2. On the cell grid (0.48 x 3.78 um) the core is 3583.68 x 1194.48 um, 316 rows of 7,466 sites, and the die
is 3624.00 x 1239.84 um. A row of four macros with a 200 um gap needs 3,338 um, which the core width holds.

13.2 Macros and Band
--------------------

The macros form two rows of four. Half 0 lies along the north edge in orientation R0 and half 1 along the south edge
in MX, so that both rows face their pin edges to a central logic band of 811.8 um. Columns are aligned, so macro (0, c)
sits above macro (1, c), and each row leaves a gap of 200.16 um at its centre. A keep-out of 24 um lies along each pin
edge and 9.6 um along the other edges. The 64 read-capture flops of each macro are held in a strip of four rows just
outside its pin-edge keep-out.

The input stream pins lie on the north edge over the north gap, and the output stream pins on the south edge over the
south gap, because the macros block Metal1 to Metal4 and no signal can cross a macro from north to south. The phase
corrector sits under the north gap, the formatter over the south gap, and the FFT in the middle of the band, with the
former between the FFT and the corner-turn logic. The registers, the reset synchronizers and the clock entry sit at
the west end, with the AXI4-Lite, interrupt, clock, reset and scan pins.

13.3 Power Grid
---------------

The grid uses Metal1 rails, TopMetal1 straps of 2.2 um at a pitch of 75.6 um, which are the block's supply pins, and
Metal5 straps over the macros. Metal5 runs parallel to the rails, so over the logic the rails join the TopMetal1 straps
through via stacks. Over each macro, Metal5 pairs of 2.0 um at a pitch of 40 um cross the macro's Metal4 supply pins
(``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS). Most ``VDD!`` shapes span only the 38.8 um next to the pin edge,
so the first VDD strap of each macro lies in that band. Nothing is drawn on TopMetal2. Signals use Metal1 to Metal5.

14. Timing Budget
=================

14.1 Core Clock
---------------

Setup is closed at the slow corner (1.08 V, 125 C) with 250 ps of uncertainty and 5% derate on cells and nets, so a
register-to-register path has about 7.5 ns of logic and wire in a cycle of 8.333 ns. Hold is met at the slow, typical
and fast corners with 50 ps of uncertainty. The paths that bind are the SRAM read capture, the two product stages of
the butterflies and of the phase corrector, the former's 32-to-1 selection, and the transport of up to 1.5 mm between
the macro columns and the former, which has a cycle of its own.

The 8-cycle loop of Section 6.4 holds the butterfly arithmetic. The rounding stage (cycle 6) is kept short, so that at
least 1 ns of setup slack remains at the slow corner for the change to round-half-to-even.

14.2 SRAM Read Capture and Hold
-------------------------------

The figures of the macro at the slow corner are given in the following table, from the kit's Liberty view.

============================================ ===============
Item                                         Slow corner
============================================ ===============
Clock to read data (``A_DOUT``)              6.42 to 6.56 ns
Hold of ``A_DIN`` and ``A_BM``               up to 1.05 ns
Hold of ``A_ADDR``                           up to 0.85 ns
Setup of ``A_MEN``, ``A_WEN``, ``A_REN``     up to 0.85 ns
============================================ ===============

With the derate, the read data arrive about 6.9 ns after the macro's clock, which leaves about 0.9 ns of an 8.333 ns
cycle after the uncertainty, for the wire and the capture flop's setup. The read data are therefore captured in flops
along the macro's pin edge with no logic before them. A flop's clock-to-output of 0.39 ns at slow (0.14 ns at fast)
cannot cover the input hold by itself.

The macros' clock pins are therefore fed ahead of the registers, by at least 1.0 ns at the slow corner and 0.4 ns at
the fast one. The advance adds to the read capture margin and to the input hold alike, and costs the macro input paths
the same amount of setup, where the address and data have more than 5 ns to spare. Delay cells take any hold that the
advance leaves.

14.3 Register Clock and Crossings
---------------------------------

Paths between ``clk`` and ``axil_clk`` are timed as synchronous paths, with a full ``clk`` period in each direction.
Because the SoC holds the skew between the two clock pins within 100 ps (integration notes, Section 2), these paths
carry 350 ps of uncertainty for setup and 150 ps for hold, the clocks' own figures plus the pin skew, at every corner.
The ``clk`` tree spans the 3.5 mm band and reaches its registers 2.5 to 3.5 ns after the pin at slow, while the small
``axil_clk`` tree at the west end would arrive in well under 1 ns. The ``axil_clk`` tree is therefore built to the
``clk`` insertion delay at the crossing registers, with a root delay of the same buffer type so that the two track
across corners, and the crossings are kept to the committed set, the enable, the event flags and the status bits.

14.4 Ports
----------

Every port is registered inside the block. The time allowed outside the block is 3.3 ns on every input-stream port,
3.8 ns on every output-stream port and 8.3 ns on every AXI4-Lite port and on ``irq``, in both directions, counted from
the mean clock arrival at the registers. The driving cell is ``sg13g2_buf_4`` and the load 20 fF.

15. Reference Model
===================

The reference model in ``model/`` is bit-exact to Sections 3 to 9. It writes the test vectors of the testbench and
checks the schedule of Section 6.3 for every cycle of two overlapping transforms.

16. Revision Status
===================

The RTL is frozen at commit ``6b5781d``. Every later change of the RTL needs a reason from a report, a review or a
failing test, and is recorded with it. At the freeze the synthesized standard-cell area is 729,620 um2, or 1,930,440
um2 with the eight macros, and 45% utilization in a 3:1 outline gives a core of 3583.68 x 1194.48 um and a die of
3624.00 x 1239.84 um (4.493 mm2).

The block is flat, with no hardened partition inside it, so the whole-block timing of the sign-off run is its flat
timing and no timing across a hierarchy has to be joined.

17. Speed Grade afft_150
========================

The speed grade ``afft_150`` is a second layout of the stepping's function (the base RTL with the three late
changes, ``ID`` 0x4146_0102) with ``clk`` at 150 MHz and ``axil_clk`` at 75 MHz. It has the outline, pins, pin order,
macro places, supply grid and layers of the 120 MHz revisions, so it drops into their slot. Its RTL is the stepping's
with the grade's own patch, which changes the corner-turn read schedule of Section 17.2 and the output register of
Section 17.3. The interfaces, registers, orders and cell time of Sections 2 to 9 are unchanged.

17.1 Clocks and Budget
----------------------

The clocks of the grade are given in the following table. ``axil_clk`` is still a synchronous divide-by-two of the
``clk`` source, and the crossings are timed with one ``clk`` period in each direction.

=============== ========== ========= ===========================
Clock           Frequency  Period    Used in
=============== ========== ========= ===========================
``clk``         150 MHz    6.666 ns  functional mode
``axil_clk``    75 MHz     13.332 ns functional mode
both            25 MHz     40 ns     scan shift
=============== ========== ========= ===========================

Uncertainty, derate and corners are those of Section 14. A register-to-register path at the slow corner has 6.416 ns
after the uncertainty, less the 5% derate on its cells and wires. The logic of the 120 MHz layout took 7.24 ns with
the uncertainty on its worst path, through the butterflies' and the phase corrector's product stages, the former's
selection and the transport from the macro columns. The grade is synthesized, placed and repaired for the new period
with the same RTL there. A cell still takes 96 cycles, 640 ns.

The port budgets outside the block stay 3.3, 3.8 and 8.3 ns from the mean clock arrival, because the neighbours'
share of a port path does not shrink with the clock. The time left inside the block is given in the following table.

=============================== ================= ===========================
Ports                           Inside, less 0.25 Note
=============================== ================= ===========================
``s_axis_*``                    3.12 ns           registered at the pins
``m_axis_*``                    2.62 ns           ``m_axis_tready`` as in 17.3
``s_axil_*`` and ``irq``        4.78 ns           about 4.2 ns after setup and clock derate
=============================== ================= ===========================

17.2 SRAM Read Schedule
-----------------------

The macro's datasheet gives a one-cycle data access of 6.37 to 6.48 ns at the slow corner, and its Liberty view 6.42
to 6.56 ns, about 6.9 ns with the derate. That is longer than the 6.416 ns of a cycle, so no macro is accessed on two
consecutive ``clk`` cycles, and its read data are taken two cycles after the access.

A read of cell d takes eight issue cycles. On issue cycle 2j (j = 0 to 3) the four macros of the half being read are
read at the words of Section 4.1, and on the odd issue cycles no macro of that half is enabled. The read pipeline is
given in the following table, with the macro access at ``clk`` edge k.

====== ===========================================================================
Edge   Step
====== ===========================================================================
k - 1  issue registers, address and ``A_MEN``
k      macro access
k + 1  settle stage, the macro's outputs are still changing
k + 2  capture flops of the half that was read take the word
k + 3  half select and column un-rotation
k + 4  transport to the former
====== ===========================================================================

The capture flops load only from the settle stage, so the path from a macro to its capture flops is a two-cycle
path. Its hold is checked at the launching edge, because the next access of the macro can start at the edge that
takes the word. With two cycles the capture flops no longer need to stand at the pin edge, and their load enable
may lie in front of them.

The former takes the four words of a cell on every second cycle, so its staging fill takes eight cycles in place of
four, which the 96-cycle cell time covers. The writer stores one sample a cycle in column (d + v/2) mod 4 with d
running fastest, so consecutive samples go to different macros, and a gate end moves the writer to the other half.
The macro clock lead of Section 14.2 is unchanged and serves the input hold.

17.3 Output Handshake
---------------------

At 150 MHz the 3.8 ns budget of ``m_axis_tready`` leaves 2.87 ns inside the block, which a net to the load enables
of the 138 output flops along the south edge would take. The output register is therefore loaded through a clock
gate, whose enable is the load condition, so that ``m_axis_tready`` reaches only that gate and the few control flops
of the output buffer beside its pin. The target is a slack of at least 0.3 ns at the slow corner.

17.4 Spares
-----------

Spare sites are spread over the whole logic band, so that a metal-only change anywhere in the band finds spare
gates within 300 um. The sites lie on a grid of 430 um by 330 um centred on the core, 9 columns by 3 rows, with
one column in the gap between the macro columns and one at each end of the band. A grid point's farthest row point
is then 280 um away. Each site holds the cells in the following table, 20 in all, about 1% of the cells over the
27 sites.

=============================================== =====
Cells                                           Count
=============================================== =====
``sg13g2_nand2_1``, ``sg13g2_nor2_1``           2 each
``sg13g2_and2_1``, ``sg13g2_or2_1``             1 each
``sg13g2_inv_1``                                2
``sg13g2_inv_2``                                1
``sg13g2_mux2_1``, ``sg13g2_xor2_1``            1 each
``sg13g2_a21o_1`` (AND-OR)                      1
``sg13g2_tiehi`` spare                          1
``sg13g2_sdfrbpq_1`` scan flop                  1
tie cells of the gates' and the flop's inputs   6
=============================================== =====

The flop is clocked from the nearest leaf of the ``clk`` tree, its data input is tied low and its reset high, and
it is stitched into a ``clk`` scan chain. The gates' inputs are tied low. The integration notes list the sites.

18. Narrow-Slot Derivative afft_narrow
======================================

The derivative ``afft_narrow`` is a third layout of the stepping's function (the base RTL with the three late
changes, ``ID`` 0x4146_0102) at 120 MHz, for the narrower strip between the Doppler processor and the detection
block in the next SoC's die plan. It keeps the released width, macro columns, north and south pins, supply grid and
constraints, and takes 23.8% less area. It is built from synthesis with ECO 3's sources and the base's flow, so its
interfaces, registers, clocks, budgets and cell time are those of Sections 2 to 14.

18.1 Outline
------------

The released frozen area, 1,930,440 um2 of cells and macros, at 60% starting utilization in a core of the released
width of 3583.68 um needs 897.79 um of height, 237.5 rows of 3.78 um. The core therefore takes 238 rows, 899.64 um,
and starts at 59.88%. With the released margins of 42 sites and 6 rows the die is 3624.00 x 945.00 um, or
3,424,680 um2 against 4,493,180 um2 released. The core is 3.98:1 and the die 3.83:1. The derivative's synthesized
area is 1,930,054 um2 with the macros, 59.88% of the core.

18.2 Macros and Band
--------------------

The two macro rows keep their order, orientations, 9.6 um spacing, the 200.16 um gap at the centre of each row,
their keep-outs and their read capture strips, and stand on the core's north and south edges, so they come 294.84 um
closer. The band between the rows' pin edges is 516.96 um high, and 438.72 um between the capture strips.

The released layout carries 0.962 mm2 of standard cells after scan, tree and repair. The narrow core has 1.847 mm2 of
rows outside the macros and keep-outs (1.680 mm2 in the band's 124 rows, 0.167 mm2 in the gaps and ends), so the
band is filled to about 52% against 33% released, and the core to about 67% after routing. The routed derivative
carries 0.976 mm2 of standard cells, 52.8% of its rows, and its core is at 67.5% with the macros. At the placement density
of 0.62 the cells need 84% of the rows, which leaves about 0.18 mm2, so a region around the densest logic could be
spread to a density of no less than about 0.45 before the rest of the band went past 0.62. The densest logic is the
former's staging with the shuffle into both butterflies and the working store's crossbars, which must spread east
to west in the narrow band. The first layout needed no padding or region there: its global routes left no edge
short of tracks, and detailed routing ended with no violation.

The derivative's repair keeps 25% of each output load limit free, against the base's 15%. The sign-off times the slow
corner at 1.12 times the extracted capacitance. With the base's margin one two-load net across the narrow band came
out of the router at 279.8 fF, 10% over the 255 fF that the repair allows, and read 312.3 fF against its 300 fF limit
at slow. With 25% the worst output load reads 0.61 of its limit at that scaling (run 44).

Over the macros only Metal5 is free for signals, between the macros' straps, so every signal of the band routes in
the band. The north-south leg from the capture strips to each column's half select shrinks from about 367 um to
219 um.

18.3 Pins
---------

The north and south pins keep their released shapes and order in x, the north ones on the lower north edge, so the
neighbours' routing is unchanged. The 129 west pins keep their released order from south to north, every 3.36 um
(eight Metal3 tracks) from 255.36 to 685.44 um, within the band between the macro keep-outs at 238.02 and 706.98 um.

18.4 Supply Grid
----------------

The grid keeps its layers, strap widths and pitches, and the macros their Metal5 straps. The Metal1 rails keep their
length and their 75.6 um between TopMetal1 straps, but carry about 1.6 times the current per length, because the
band is denser. Only the TopMetal1 straps are shorter. The SoC's TopMetal2 straps must meet both rails' TopMetal1
straps on a die 945 um high, so the derivative accepts a SoC strap pitch of at most 940 um (integration notes,
Section 10.3).

18.5 Spares
-----------

The speed grade's grid of 430 x 330 um would put its outer rows on the macro rows of this die, so the derivative's
grid is laid out for the band. Columns lie every 430 um from the core's centre, as in the speed grade, one in the
column gap and one at each end of the band. Rows lie every 235 um, moved half a pitch north of the centre, at about
120, 355, 590 and 825 um: the middle two cross the band, and the outer two fall only in the gap and the band ends,
between the macros. That gives 24 sites of the 20 cells of Section 17.4, 480 cells or 0.93% of the placed cells, and
every standard cell lies within 246.1 um of a site. Each site's flop is clocked from the nearest ``clk`` leaf as
deep in the tree as its own, has its data input tied low and its reset high, and is stitched into a ``clk`` scan
chain.

19. Low-Power Stepping afft_lp
==============================

The low-power stepping ``afft_lp`` is a fourth layout of the stepping's function (the base RTL with the three late
changes, ``ID`` 0x4146_0102) at 120 MHz, with a power patch applied after ECO 3's. It drops into the released slot
with the released outline, pins and pin order, macro places and orientations, supply grid, layers, clocks,
constraints, port budgets and corners. The patch adds clock gates and changes the configuration copy's load
condition, and nothing else, so the interfaces, registers, orders and cell time of Sections 2 to 14 are unchanged:
the stepping's bench passes unchanged, the FFT loop stays at 8 cycles and a cell at 96.

19.1 Target and Breakdown
-------------------------

The target is at most 45.0 mW in the sign-off power check, at the typical corner on the bench's sustained workload
(four range gates, about 54,000 cycles from the first input beat), against 56.3 mW for ECO 3. The check takes its
activity from a run without cell delays, so glitch power is not counted. The power by cell kind before and after
the patch (runs 26 and 27) is given in the following table.

========================== ======== ======== ========
Kind                       ECO 3    afft_lp  Change
========================== ======== ======== ========
Registers                  32.20    19.38    -12.82
Clock tree, leaf buffers   7.67     4.08     -3.59
Clock tree, upper levels   5.41     3.02     -2.39
Clock gates                0.18     0.23     +0.05
Other logic                9.02     8.97     -0.05
SRAMs                      1.83     1.83     0.00
Total, mW                  56.31    37.51    -18.80
========================== ======== ======== ========

In ECO 3 a register whose clock runs but whose data hold costs about 4 to 5 uW, almost all of it at its clock pin,
and one behind a shut gate about 0.2 uW. The groups that are clocked in every cycle and load rarely are gated in
the stepping, each by a gate at the root of its own tree, so that a shut group's leaf buffers stop as well.

19.2 Clock Gates
----------------

Every new gate is an ``afft_clock_gate`` with ``scan_en`` on its test enable, so every register stays a scan flop
on its chain and every gate is open in shift. The gates are given in the following table with the workload's open
rate, measured by the gate check (``make lp-gate-check``) as the share of the gate's own clock cycles in which it
passes an edge.

================================================== ============================= ============================================ =========
Gate                                               Group and registers            Enable, from flops                           Open
================================================== ============================= ============================================ =========
``u_out_fmt.g_slot[0..3].u_slot_clock_gate``       beat buffer slot, 138 each    a beat is written into the slot              3.77%
``u_out_fmt.u_output_clock_gate``                  output register, 138          the buffer holds a beat                      15.10%
``u_input.u_beat_clock_gate``                      input beat register, 130      ``s_axis_tready``                            32.10%
``u_input.u_copy_clock_gate``                      configuration copy, 400       copy open and the committed set changed      0.23%
``u_regs.u_write_clock_gate`` (``axil_clk``)       register file, 802            registered write handshake                   0.08%
``u_regs.u_read_clock_gate`` (``axil_clk``)        read data, 32                 registered read handshake                    0.80%
``u_corner_turn.g_capture[0..7]``                  capture strip of a macro, 64  the access a cycle ahead read its half       1.89%
``u_corner_turn.u_select_clock_gate``              half select, 256              a capture is valid                           3.77%
``u_corner_turn.u_transport_clock_gate``           transport, 256                a half select is valid                       3.77%
``u_phase_corr.g_stage[0..5].u_stage_clock_gate``  pipeline stage, 44 to 208     the stage's input valid                      30.20%
``u_fft.u_engine_gate`` (released gate)            engine, 1,258 and store gates a beat at the former's output, or busy       90.62%
================================================== ============================= ============================================ =========

The engine gate is the released gate on ``engine_run`` with the busy state added to its enable, so the working
store's 64 entry gates hang below a gate that now shuts while no cell is computed. It opens at the edge that takes a
cell's first beat, prepared by the former's output-valid register, and stays open through the last write-back and
the 16 output beats. The corner turn's ``u_read_clock_gate`` stays on ``engine_run`` and now clocks only the read
control. The capture's enable is set at the access edge, a full cycle ahead of the edge that takes the word, and a
capture while the engine is frozen waits for the first running edge as before.

In a simulation whose reset is low from time zero there is no falling reset edge, and the simulator applies the
reset at clock edges only. The gates of registers with a reset value therefore also open while their reset is
asserted (the input beat, configuration copy, register write and read data gates). In silicon the term has no
effect.

19.3 Data Inputs Behind a Shut Gate
-----------------------------------

A gated register whose data input keeps changing still costs 1.1 to 2.1 uW, so a register's load enable is removed
only where its data input holds while its gate is shut. The beat buffer takes the FFT's output data, which change
in nearly every engine cycle, and the output register, input beat register, configuration copy and read data take
buses that also change while they hold, so these keep their load enables beside their gates (``make lp-mux-check``
holds them in the netlist). The corner turn's capture takes the macro's outputs, which change only on a read of
that macro, the half select and transport take the stage before them, and the phase corrector's stages take the
stage before them, so those registers have no load enable, as in ECO 3.

19.4 Configuration Copy
-----------------------

In ECO 3 the input's copy of the committed configuration loads in every cycle in which a frame may start and no copy
is pending, 21,513 of the workload's 54,134 cycles, although the committed set changes only on a commit and on the
register reset. The stepping loads the copy only in such a cycle when the set has changed since the last one. A flag
``config_stale`` is set in any cycle that sees a commit (``cfg_generation`` toggles) or a disabled block
(``cfg_enable`` is low, as it is from the register reset until software enables the block), and is cleared by
every cycle in which the copy is open. The copy then equals ECO 3's in every cycle. While the block is disabled the
copy loads as in ECO 3.

19.5 Enables and Ports
----------------------

No gate's enable comes from a port. The output register's exact load needs ``m_axis_tready`` in the same cycle, and
the register file's the AXI4-Lite address, strobes and write data, so their gates take register-based enables that
open more often (the buffer holds a beat, the registered write and read handshakes), and their load enables stay.
The input beat register's load is already the ``s_axis_tready`` flop. A gate's enable must arrive before the gate's
own clock, which leads its registers' by the tree below it. At the slow corner the worst enable has 3.409 ns of
setup (the configuration copy's, from ``axil_clk`` flops) and the worst 0.951 ns of hold (run 27).

19.6 Layout and Spares
----------------------

The stepping is laid out by the base's flow with the released settings, the pin table written from ECO 3's routed
DEF and the speed grade's spare grid of Section 17.4, 27 sites across the band, every standard cell within 300 um
of a site. No cell was sized down for power: the goal was met with 7.5 mW to spare, and the setup slack of 0.911 ns
keeps the margin for the SoC's fill.

19.7 Own Checks
---------------

The stepping is judged by the stepping's testbench unchanged. The bench shows that every new clock gate opens when its
group must load, since the function stays bit-exact, but it cannot show that a gate shuts. Three own checks of the
stepping cover what it cannot see, and run in ``make ci`` and ``make signoff``.

``make lp-gate-check`` builds the bench with ``lp/afft_lp_gate_check.sv`` bound in beside the former's check, from the
stepping's patched copy. A probe on every ``sg13g2_slgcp_1`` finds the 26 new gates by instance path, samples each
enable at the falling edge of the gate's clock and watches its output. The check fails a run when a gate passes an
edge in a cycle in which the table of Section 19.2 says its group holds, when a gate stays shut while its group loads,
when a gate of the table is missing or a gate cell is unknown, and when the configuration copy loads more than once
for a commit. The hold conditions use ECO 3's signal names, except for the copy's flag, which exists only in the
stepping. The check prints each group's open rate at the end of a run, and Section 19.2 quotes the workload's. All
twelve runs pass with no fault. ``make lp-gate-check-selftest`` ties the transport gate's enable high in a copy of the
RTL. The smoke run then passes with the check reporting only, so the bench alone does not see it, and fails on the
check's own message with the check on.

``make lp-input-compare`` runs the stepping's input slice beside ECO 3's on a random stream with legal framing and
rare wrong first beats, random commits, register resets that clear the enable and the generation, and a former that
takes each copy after a random delay, and compares every output in every cycle, for 400,000 cycles and four seeds. It
covers the configuration copy's new load condition, whose register reset term the bench cannot see: the bench's
register reset always falls while a set is pending, so a copy without that term passes all twelve runs. ``make
lp-input-compare-selftest`` drops the term, which fails the compare.

The sign-off command's mutant check on the stepping leaves two mutants alive in its draw. One is the former's mutant
that the released revisions' gate check catches (testbench notes, Section 6). The other is the register file's read
data with ``read_ready`` stuck at 1 as their load condition. Their gate opens only on ``read_ready``, so the mutant
keeps the function and no bench can kill it, and the equivalence checker cannot prove it equal either, because it does
not take a gated clock as a load enable. Its cost is power: without the load enable the read value toggles the flops'
data inputs behind the shut gate. ``make lp-mux-check`` therefore holds every register whose load enable is kept
beside its gate (Section 19.3) to a load enable in the synthesized netlist, and ``make lp-mux-check-selftest``
synthesizes the mutant, whose 32 read data flops fail it.

The gate check runs on the RTL in two states, so an unknown enable is left to the four-state reset check, and it
checks the gates' names and enables, not which registers stand behind each gate.

20. 1024-Word Derivative afft_1024
==================================

The derivative ``afft_1024`` is a fifth layout of the low-power stepping's function and power design (the base RTL
with the three late changes and the power patch, ``ID`` 0x4146_0102) at 120 MHz, with a memory patch applied after
the power patch. The corner turn's eight 512x64 macros become four ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, two a half,
and the strip gives the SoC back its east end. The registers, orders and cell time of Sections 2 to 14 are
unchanged: the stepping's testbench passes unchanged, the FFT loop stays at 8 cycles and a cell at 96. Every output
beat leaves the block 4 cycles later than on the stepping, because a cell is read in eight cycles instead of four.
``make d1024-latency-check`` holds this over the bench's runs, each against the stepping's run of the same stimulus,
with every beat counted from the first input beat after the last core reset. Every beat is exactly 4 cycles later on
the runs whose input and output run free. Where the bench holds a load's input until the load before has left (run
``interrupt``), every beat of a gate lags by 4 cycles plus the lag of the gate's last input beat, and where the sink's
ready pattern follows the input's random stream (run ``stalls``), the beats before the first wait for ready lag by
exactly 4 and no beat leaves earlier than on the stepping. A copy with one more read stage fails the check.

20.1 Memory and Mapping
-----------------------

Each macro stands behind the wrapper ``afft_sram_1024x64`` with the released tie-offs, and the tenth address bits of
the port and of the test port (``A_ADDR[9]``, ``A_BIST_ADDR[9]``, the latter tied low). Half h = g mod 2 holds range
gate g as released, now in the columns c = 0 and 1. With p = v/2 the channel pair of sample (v, d), the sample is
stored as follows.

.. code-block:: text

   column = (d + v/2) mod 2
   word   = 16 (d/2) + v/2
   bits   = [63:32] when v is odd, [31:0] when v is even

Each column holds 1,024 words a half, and the 16 words of a cell split 8 and 8 between the columns. The writer still
stores one sample a cycle with the bit mask, so no macro sees two requests in a cycle. A read of cell d takes one word
from each column in each of eight cycles. In read cycle t = 0 to 7, column c reads word ``16 (d/2) + 2t + (c xor (d
mod 2))``, which holds pairs 2t and 2t + 1, so four samples arrive a cycle. Lanes 2k and 2k + 1 of the cycle come from
column (k + d) mod 2, so the columns swap for odd cells.

20.2 Read Pipeline and Former
-----------------------------

The read data are captured at the macro outputs with no logic before them, in four strips of 64 flops. The half select
of each column takes the word of the half being read and lies between the column's two capture strips. The next
cycle swaps the columns for odd cells and carries the 128 bits to the former, about 0.8 mm from column 0 and 1.4 mm
from column 1. The former's staging buffer has eight rows of 128 bits, one per read cycle, so entry 4t + i is channel
4t + i. It fills in eight cycles instead of four, which a 96-cycle cell holds: a cell takes 32 cycles at the former,
16 of them streaming to the FFT. The power patch's gates follow the new widths and stay open only in the cycles that
carry read data, as given in the following table with the workload's open rates (``make d1024-gate-check``).

=================================================== ================================ =========
Gate                                                Group and registers              Open
=================================================== ================================ =========
``u_corner_turn.g_capture[0..3]``                   capture strip of a macro, 64     3.77%
``u_corner_turn.u_select_clock_gate``               half select of both columns, 128 7.55%
``u_corner_turn.u_transport_clock_gate``            transport, 128                   7.55%
``u_former.g_row[0..7].u_row_clock_gate``           staging row, 128                 0.94%
=================================================== ================================ =========

The former's own gate check covers rows 0 to 3 of the released former, so the derivative's check takes all eight row
gates as a group of its own. Each must open exactly in the cycles in which its row is written, and the former's rule
that its pipeline gate is shut while a row is written holds for all eight. One selftest holds row 7's gate open,
which the bench alone passes (``make d1024-gate-check-row-selftest``). Another enables the pipeline gate while row 5
is written, which the bench alone also passes, since the pipeline holds no valid beat while rows are filled; the
check fails it on the pipeline rule (``make d1024-gate-check-pipe-selftest``, run 40).

20.3 Outline and Utilization
----------------------------

The strip keeps the released height, and its area follows the released rule. The released frozen cell area of
729,620 um2 with the four macros, 1,785,405 um2, at 45% in a core of the released height of 1194.48 um needs a core
of 3321.60 um (6,920 sites). With the released margins the die is 3361.92 x 1239.84 um, or 4,168,243 um2, 7.2% less
than the released 4,493,180 um2. The west edge stays, and the east edge moves in by 262.08 um.

The memory patch removes 256 capture, 128 half-select and 128 transport flops. The derivative's first synthesis gave
39,550 cells and 1,755,939 um2 with the macros, so 700,154 um2 of standard cells, which the floorplan counts as
700,496 um2 and 44.27% of the core. The final RTL, with the half select of Section 20.2, gives 38,799 cells and
1,751,026 um2 (695,241 um2 of standard cells), 44.14% of the core at the floorplan (run 32).

20.4 Floorplan
--------------

The released structure does not fit this outline. Two rows of two macros with the gap over the stream pins would leave
a band of 1,769 x 521.6 um under the macros, 0.92 mm2 of rows and 0.13 mm2 in the gaps, against about 0.89 mm2 of
cells in the units that the released floorplan places there, and at the placement density of 0.62 at most 0.66 mm2
fits. The macros therefore stand in pairs at the ends of the strip. Column 0 starts at x = 300.00 um, so the register
file lies between the west pins and the macros, and column 1 ends at the east core edge (x = 2556.96 to 3341.44 um).
Half 0 is the north row in R0 and half 1 the south row in MX, with their pin edges facing across a band of 521.56 um,
so macro (0, c) sits above macro (1, c). The released keep-outs stay (24 um on the pin edge, 9.6 um elsewhere), and
each macro's read capture strip lines its pin edge.

The middle of the strip, 1,453 um wide between the columns' keep-outs, is free over the whole core height. It takes
the phase corrector under the north pins, the formatter over the south pins, and the FFT and the former between them,
on the straight path from input to output. The write data reach the two columns from the phase corrector through the
registered write request, and the read data return from each column's half select.

The grid keeps the released layers, widths, pitches and offsets of Section 13.3, so the TopMetal1 straps run the full
height at the released x positions, up to the derivative's east core edge. The Metal5 pairs over the 1024-word macros
keep their offsets in each orientation, which puts a VDD strap at y = 895.7 um over the north macros and 352.68 um over
the south ones, inside each macro's 38.8 um ``VDD!`` band at its pin edge.

20.5 Clock Lead
---------------

The 1024-word macro gives its read data 7.16 to 7.58 ns after its clock at the slow corner, 0.86 ns later than the
512-word macro. With 250 ps of uncertainty, the 5% derate and the capture flop's setup, about 0.05 ns of the cycle is
left, so the macros' clock lead carries the read capture. The lead costs the macro inputs as much, where ``A_MEN`` and
``A_WEN`` need up to 0.97 ns of setup, and helps their hold of up to 1.38 ns at slow and 0.64 ns at fast. The capture
hold at fast sees at least 2.64 ns of access, which bounds the fast lead at about 2.4 ns. The clock-tree script
therefore builds the tree for a lead of 1.6 ns and requires at least 1.3 ns at slow and 0.5 ns at fast, against
1.3, 1.0 and 0.4 ns for the 512-word macro. The routed tree gives 1.604 ns at slow and 0.752 ns at fast after the
tree stage. The read stays a one-cycle path with no multicycle path added.

The register clock's skew is 0.264 ns at slow in the clock report, against 0.168 ns on the stepping. Two tails set
the difference: the former's staging rows, which hang behind the engine gate and then their row gates up to 730 um
east of it, arrive last, and one branch over column 1's band, whose light leaves carry the spare flops there, arrives
first. The spread costs no setup on the worst paths and takes up to 63 ps from the scan hold of the spare flops at
fast (run 38).

20.6 Power
----------

The sign-off power check gives 34.75 mW on the stepping's workload, against 37.51 mW for the stepping. The figures by
cell kind are given in the following table in mW (``make d1024-power``).

========================== ======== ========= ========
Kind                       afft_lp  afft_1024 Change
========================== ======== ========= ========
Registers                  19.38    19.34     -0.04
Clock tree, leaf buffers   4.08     3.45      -0.64
Clock tree, upper levels   3.02     2.31      -0.71
Clock gates                0.23     0.24      +0.00
Other logic                8.97     7.97      -1.00
SRAMs                      1.83     1.46      -0.38
Total                      37.51    34.75     -2.76
========================== ======== ========= ========

The capture, half select and transport clock as many flops in eight cycles as the stepping's did in four, so the
corner turn's registers change little. The shorter strip shortens the clock tree, and the routed wire is 3.01 m
against 3.67 m, which lowers the other logic's switching power.

The check takes each macro's energy from its states' probabilities taken one by one, so it counts 0.36 mW for each
1024-word macro and 0.23 mW for each 512-word macro, whatever the number of accesses. Counted from the workload's
16,384 writes and 8,192 reads at the typical corner, the four macros take 2.57 uJ (110.9 pJ a write, 91.8 pJ a
read) over the workload's 54,264 cycles, or 5.68 mW, against 4.15 mW for the stepping's eight. With that count the
derivative takes about 38.98 mW and the stepping 39.83 mW, so the derivative stays inside the goal of 45.0 mW either
way.

20.7 Spares
-----------

The spare grid is laid out for this outline. Columns lie every 400 um from x = 30 um, one in the west strip, four
across the middle from 1230 to 2430 um and two over each column's band. Rows lie every 320 um from y = 139.92 um, two
in the band at 459.92 and 779.92 um and one in each end of the middle and of the west strip. Grid points over the
macros are dropped, which leaves 28 sites of the 20 cells of Section 17.4, 560 cells or 1.15% of the placed cells, and
every standard cell lies within 255.9 um of a site.

20.8 Own Checks
---------------

The derivative runs the stepping's own checks with the gate table at the new widths (``make d1024-gate-check``,
``d1024-input-compare``, ``d1024-mux-check``), each with its selftest, and two checks of the mapping.
``make d1024-mapping-check`` checks for every sample of a range gate that it is written once, inside a 1,024-word
column, and read once in the order that the former asks, and in a cycle simulation of three gates, each written while
the one before is read, that no macro sees two accesses in a cycle. Its selftest applies four wrong mappings, each of
which fails it. The equivalence checker cannot match the stepping's corner-turn state to the derivative's, so
``make d1024-former-compare`` runs the derivative's corner turn and former beside the stepping's on random streams,
drops, position maps, commits, stalls, freezes and resets, and compares the former's output beats cell by cell in
order over four seeds. Its selftest takes the column swap out of the derivative's corner turn, which fails it. The
sign-off's rtl and equivalence checks prove the derivative's netlists against its own patched RTL.

21. Metal-Only Change ECO 4 afft_1024_eco4
==========================================

The revision ``afft_1024_eco4`` is the 1024-word derivative with one late change, made in metal only on the
derivative's routed database from its spare grid (Section 20.7). ``STATUS`` bit 5 becomes ``FRAMING``, and ``ID``
reads 0x4146_0103. The derivative itself stays as released, and so do the base, the three earlier changes, the speed
grade, the narrow-slot derivative and the low-power stepping. No cell is added, removed, resized or moved, fill
included, and the SRAMs and the clock tree are unchanged.

21.1 Function
-------------

``FRAMING`` tells the cause of a stream error. It is set in the ``clk`` cycle in which ``ERROR`` is set when the beat
that raised the error has ``s_axis_tlast`` against its position (1 on a beat other than beat 1,023 of a gate, or 0 on
beat 1,023, the first case of Section 9.2), whatever its ``s_axis_tuser[0]``. It is sticky and is cleared with
``ERROR`` by a write of 1 to bit 2, under the rule of the port and register description, Section 5. A write to bit
5 has no effect, ``rst_n`` clears it and ``axil_rst_n`` alone keeps it. A beat discarded while the input hunts never
sets it. ``irq`` keeps its rule, and bits [31:6] of ``STATUS`` read 0.

The patch ``eco/eco4_framing.patch``, applied after the memory patch, adds a cause register to the input slice
beside ``stream_error``, which takes ``beat_loaded & ~beat_discard & (beat_last != beat_last_expected)``, so the
cause and the error leave the slice in the same cycle. The flag register beside ``ERROR`` holds
``FRAMING <= cause | (FRAMING & ~error_clear)``, with the released edge-detected clear, and the read multiplexer
takes it into bit 5 of ``STATUS``.

21.2 Logic and Sites
--------------------

The change takes two spare flops, ten spare gates and two existing nets of the reset tree, as given in the
following table. The tapped nets are found in the derivative's routed netlist by their function of the registers
and ports (``eco/eco4_functions.txt``, ``scripts/eco_nets.py``), which matches every net over random values and
then proves each match over every value of the registers and ports that it depends on. The netlist has the kept
beat (``beat_loaded & ~beat_discard``) and the last-position compare (``beat_count == 1023``) as inverted nets of
their own, but no net of the tlast compare, so an XOR gate compares the tlast register with the inverted position,
which gives the inverted tlast compare, and a NOR gate takes it with the inverted kept beat.

=================== ========================================= ============================================
Site                Cells                                     Function
=================== ========================================= ============================================
``band_4_2``        ``sg13g2_xor2_1``                         tlast compare, inverted
(1629.4, 780.6 um)  ``sg13g2_nor2_1``                         cause from the kept beat and the tlast
                                                              compare, both inverted
                    ``sg13g2_sdfrbpq_1``                      cause register (``u_input.stream_framing``)
                    ``sg13g2_inv_2``                          drives the inverted cause to the flag site
``band_0_2``        ``sg13g2_nand2_1`` (2)                    ``FRAMING`` hold and set
(30.0, 780.6 um)    ``sg13g2_sdfrbpq_1``                      ``FRAMING`` register (``u_regs.framing_flag``)
                    ``sg13g2_and2_1``, ``sg13g2_a21o_1``      ``FRAMING`` into read bit 5 when ``STATUS``
                                                              is read
                    ``sg13g2_inv_1``, ``sg13g2_nor2_1``,      read bit 0 set when ``ID`` is read
                    ``sg13g2_or2_1``
=================== ========================================= ============================================

The cause site is the grid point nearest the beat counter, 211.9 um from its middle, and the flag site is the west
strip's point level with ``ERROR``. Each read term is qualified by the read-ready register, because the read-data
registers fold their hold into the data input. Every tapped net keeps 8 loads or fewer. Each spare flop's output
net takes its register's name, by which the equivalence checks pair the spare instance with the RTL register.

21.3 Long Net
-------------

The cause crosses the strip from the input slice to the west strip along the band, on Metal3 at y of 774 to 783 um
(1,594.8 um) with 51.8 um on Metal2. The net is 1,647.0 um long and 0.297 pF at slow (stage report of run 43). The
spare flop's output and ``sg13g2_inv_1`` have a capacitance limit of 0.3 pF, so the site's ``sg13g2_inv_2`` (0.6
pF) drives the net with a worst transition of 0.957 ns, and the flag's set NAND takes the inverted cause, which
restores the polarity.

21.4 Layers and Masks
---------------------

The touched nets are routed on Metal1 to Metal3 with every other wire held, and the layer comparison against the
derivative (``build/afft_1024_eco4/flow/reports/eco_layers.txt``) finds changed shapes on Metal1, Via1, Metal2,
Via2 and Metal3 only. These five are the revision's new masks. Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 and
the grid are unchanged and listed in the frozen table of the sign-off configuration.

21.5 Clocks and Scan
--------------------

The spare flops hang from the ungated ``clk`` leaves that the spare stage gave them (``clknet_leaf_62_clk`` and
``clknet_leaf_54_clk``), which run in every cycle, so each flop can take its data in any cycle. The clock report
gives their arrival at 2.414 and 2.384 ns at slow, 0.005 ns after and 0.025 ns before the clock's mean (run 43).
Their reset pins move from the tie cells to leaves of the ``clk`` domain's synchronized reset tree that drive reset
pins only. Both flops stay where they are in their scan chains, so the chains keep their order and lengths.

21.6 Proof and Bench
--------------------

The routed netlist is proved equal to the patched RTL and to its synthesis by the sign-off's equivalence and RTL
checks, with each new register paired with its spare flop and the unused spares left out. The revision's copy of
the bench changes two lines of the locked bench (``ID_VALUE`` and the ``STATUS`` reserved mask to [31:6]) and adds
a ``FRAMING`` model checked at every ``STATUS`` read and the directed run ``framing``, which fails on the
derivative's RTL. Five copies of the RTL in which ``FRAMING`` never sets, sets on every error, clears on the raw
strobe, needs ``s_axis_tuser[0]`` right, or drops the discard term each fail the directed run
(``make eco4-framing-mutants``).
