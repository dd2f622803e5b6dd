.. ----------------------------------------------------------------------------
.. interface.rst    Ports and registers of afft
.. ----------------------------------------------------------------------------

================================
Delaine-AFFT Ports and Registers
================================

1. Ports
========

Every port is registered inside the block. The ports are listed by interface in the following table. The edge is the
side of the block on which the pin lies.

=================== ===== ====== ========== ==================================================
Port                Dir   Width  Clock      Edge and use
=================== ===== ====== ========== ==================================================
clk                 in    1                 west, core clock, 120 MHz
axil_clk            in    1                 west, register clock, 60 MHz, divide-by-two of clk
rst_n               in    1      clk        west, core reset, active low
axil_rst_n          in    1      axil_clk   west, register reset, active low
s_axis_tdata        in    128    clk        north, four samples {Q, I}
s_axis_tvalid       in    1      clk        north
s_axis_tready       out   1      clk        north
s_axis_tlast        in    1      clk        north, last beat of a range gate
s_axis_tuser        in    1      clk        north, first beat of a frame
m_axis_tdata        out   128    clk        south, four angle bins {Q, I}
m_axis_tvalid       out   1      clk        south
m_axis_tready       in    1      clk        south
m_axis_tlast        out   1      clk        south, last beat of a cell
m_axis_tuser        out   8      clk        south, [6:0] block exponent, [7] first cell of a frame
s_axil_awaddr       in    12     axil_clk   west
s_axil_awvalid      in    1      axil_clk   west
s_axil_awready      out   1      axil_clk   west
s_axil_wdata        in    32     axil_clk   west
s_axil_wstrb        in    4      axil_clk   west
s_axil_wvalid       in    1      axil_clk   west
s_axil_wready       out   1      axil_clk   west
s_axil_bresp        out   2      axil_clk   west, always OKAY (0)
s_axil_bvalid       out   1      axil_clk   west
s_axil_bready       in    1      axil_clk   west
s_axil_araddr       in    12     axil_clk   west
s_axil_arvalid      in    1      axil_clk   west
s_axil_arready      out   1      axil_clk   west
s_axil_rdata        out   32     axil_clk   west
s_axil_rresp        out   2      axil_clk   west, always OKAY (0)
s_axil_rvalid       out   1      axil_clk   west
s_axil_rready       in    1      axil_clk   west
irq                 out   1      axil_clk   west, level, active high
scan_en             in    1      both       west, scan shift enable
scan_mode           in    1      both       west, test mode, selects the reset pins
scan_in             in    8      both       west, chain 0 on axil_clk, chains 1 to 7 on clk
scan_out            out   8      both       west, low until the chains are stitched
=================== ===== ====== ========== ==================================================

In functional use ``scan_en`` and ``scan_mode`` are held at 0. ``s_axis`` and ``m_axis`` follow the AXI4-Stream
handshake and ``s_axil`` the AXI4-Lite protocol without ``prot``.

2. Stream Handshake
===================

A beat is accepted in a cycle where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1. The input accepts at most one
beat every four cycles. Inside a gate, a beat that waits is accepted four cycles after the previous one.

``s_axis_tready`` is low during a ``clk`` reset, while the phase corrector is busy with the previous beat, while the
half that the next gate needs is not free, while the first beat of a frame waits for the former to take the previous
frame's configuration (datasheet, Section 8), and while ``CTRL.ENABLE`` is 0 before a frame's first beat. While the
input hunts after a reset or a stream error, ``s_axis_tready`` is high whenever a frame start could be accepted, and
beats without ``s_axis_tuser[0]`` are discarded.

``m_axis_tvalid`` stays high until the beat is accepted, and the beat does not change while it waits. ``m_axis_tvalid``
is low during a ``clk`` reset.

3. AXI4-Lite Transfers
======================

The slave takes one write and one read at a time. A write address and its data may arrive in either order or together.
``s_axil_awready`` and ``s_axil_wready`` rise together for one cycle, one ``axil_clk`` cycle after both are valid and
no write response is waiting, and the write takes effect at that handshake. ``s_axil_bvalid`` follows in the next
cycle. ``s_axil_arready`` rises for one cycle, one ``axil_clk`` cycle after the read address is valid and no read
data are waiting, and ``s_axil_rvalid`` follows in the next cycle with the register's value at the handshake. Every
response is OKAY. Address bits [1:0] are ignored and the other ten bits are decoded in full, so no register has an
alias. A write honours ``s_axil_wstrb`` byte by byte, so ``ENABLE``, ``COMMIT`` and the write-one-to-clear bits need
``wstrb[0]`` and ``IE_DONE``, ``IE_ERROR`` and ``AUTO`` need ``wstrb[1]``. An address that is not in the map reads 0
and ignores writes.

4. Registers
============

The registers are listed in the following table. Offsets are in bytes. Reserved bits read 0 and ignore writes.

======== ========= ======= ============ =====================================================================
Offset   Name      Access  Reset        Fields
======== ========= ======= ============ =====================================================================
0x000    CTRL      RW      0x0000_0000  [0] ENABLE, [1] COMMIT (write 1, reads 0), [8] IE_DONE, [9] IE_ERROR
0x004    GATES     RW      0x0000_00FF  [7:0] GATES_M1, range gates per frame less 1
0x008    SCALE     RW      0x0000_003F  [5:0] SHIFT (bit s-1 for stage s), [8] AUTO
0x00C    STATUS    RO/W1C  0x0000_0000  [0] BUSY, [1] DONE (W1C), [2] ERROR (W1C), [3] PENDING, [4] reserved
0x010    ID        RO      0x4146_0100  block identifier and revision 1.0
0x040    MAP0      RW      see below    positions 0 to 3, one byte each
...      ...       ...     ...          ...
0x07C    MAP15     RW      see below    positions 60 to 63
======== ========= ======= ============ =====================================================================

``GATES``, ``SCALE`` and ``MAP0`` to ``MAP15`` are working registers. They read back what software wrote, and the core
uses them only through the committed set.

4.1 Position Map
----------------

Byte j of ``MAPw`` (bits 8j+7 to 8j) is the entry of array position a = 4w + j. Bit 7 of the byte is the enable and bits
4 to 0 the virtual channel ``ch = 8 tx + rx``. Bits 6 and 5 are reserved. At reset, positions 0 to 31 take channels 0 to
31 and are enabled, and positions 32 to 63 are disabled, so ``MAP0`` resets to 0x8382_8180 and ``MAP8`` to 0.

4.2 Status
----------

``BUSY`` is 1 while any sample of an accepted gate is still in the block, from the gate's first accepted beat until the
last beat of its last cell has been accepted on ``m_axis``, or until the gate is dropped. ``BUSY`` follows the first
beat and the last output beat within 4 ``clk`` cycles of their handshakes, and a dropped gate within 32 cycles of the
handshake of the beat that raised the error.

``DONE`` and ``ERROR`` are sticky flags on ``clk``. They are set by the events of the datasheet, Sections 9.1 and 9.2,
and cleared by writing 1. ``DONE`` is set at the first ``clk`` edge after the handshake of the frame's last output
beat, and ``ERROR`` at the second ``clk`` edge after the handshake of the beat that raised the error.

``PENDING`` is 1 from a commit until a frame start copies the committed set. It falls at the first ``axil_clk`` edge
that is at least three ``clk`` edges after the handshake of the frame's first beat. Bit 4 is reserved for the overflow
flag of a later revision and reads 0.

``irq`` is ``(DONE and IE_DONE) or (ERROR and IE_ERROR)``, from a register on ``axil_clk``, so it follows a flag at the
next ``axil_clk`` edge.

4.3 Reset of One Domain
-----------------------

``axil_rst_n`` returns every register to its reset value, the committed set included, and clears ``PENDING``. The
flags ``BUSY``, ``DONE`` and ``ERROR`` live on ``clk`` and keep their values. ``rst_n`` clears ``BUSY``, ``DONE`` and
``ERROR`` and leaves the registers, the committed set and ``PENDING`` as they are.

5. Requests That Meet
=====================

The outcome wherever two requests meet on one address or resource is given in the following table.

=============================================== ==================================================================
Requests                                        Outcome
=============================================== ==================================================================
Read and write of one register in one cycle     The read returns the value before the write.
Write-one-to-clear and a set of one flag        The set wins and the flag stays 1. The clear acts in its first
                                                ``clk`` cycle only, so a set in the second ``clk`` cycle of the
                                                ``axil_clk`` cycle is kept as well.
Write-one-to-clear of DONE and ERROR together   Both flags clear, each under the rule above.
Commit and a frame start in one ``clk`` cycle   The frame takes the set committed before. The new set stays
                                                pending and is taken by the next frame start.
Two commits before a frame start                The later set is taken. PENDING stays 1 until the frame start.
Write to a working register after a commit      The committed set is unchanged until the next commit.
Commit and write of ENABLE in one transfer      Both act. ENABLE acts on frame starts from the second ``clk`` cycle
                                                after the handshake, so a frame start in the first one still sees
                                                the old ENABLE and takes the new set. A frame start that waits for
                                                ENABLE is accepted in the second ``clk`` cycle, unless another
                                                condition of Section 2 holds it.
``axil_rst_n`` and a transfer in flight         The transfer is lost and no response is given. The first transfer
                                                after the reset ends completes normally.
``rst_n`` and a beat on either stream           From the second ``clk`` edge after the pin falls until the second
                                                edge after it rises, nothing is accepted or sent. A handshake at
                                                or before the second edge after the pin falls completes normally.
                                                The first beat after the reset ends is taken by the hunting input.
``rst_n`` and a commit                          The commit completes in the register domain. PENDING stays 1 until
                                                a frame start copies the set.
``CTRL.ENABLE`` cleared during a frame          The frame completes. The next frame's first beat waits.
Stream error on any beat                        The beat is discarded and the input hunts from the next beat.
=============================================== ==================================================================
