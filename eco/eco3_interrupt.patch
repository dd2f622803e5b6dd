diff --git a/doc/interface.rst b/doc/interface.rst
index c8413d7..63bd05d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -94,7 +94,7 @@ Offset   Name      Access  Reset        Fields
 0x004    GATES     RW      0x0000_00FF  [7:0] GATES_M1, range gates per frame less 1
 0x008    SCALE     RW      0x0000_003F  [5:0] SHIFT (bit s-1 for stage s), [8] AUTO
 0x00C    STATUS    RO/W1C  0x0000_0000  [0] BUSY, [1] DONE (W1C), [2] ERROR (W1C), [3] PENDING, [4] OVERFLOW (W1C)
-0x010    ID        RO      0x4146_0101  block identifier and revision 1.1
+0x010    ID        RO      0x4146_0102  block identifier and revision 1.2
 0x040    MAP0      RW      see below    positions 0 to 3, one byte each
 ...      ...       ...     ...          ...
 0x07C    MAP15     RW      see below    positions 60 to 63
@@ -124,8 +124,12 @@ flag, so the flag rises two ``clk`` cycles after the clamped result. Saturation
 processed, since the butterflies raise it only for valid results. Revision 1.0 (``ID`` 0x4146_0100) has no overflow
 flag and reads 0 in bit 4.
 
-``irq`` is ``(DONE and IE_DONE) or (ERROR and IE_ERROR)``, from a register on ``axil_clk``, so it follows a flag at the
-next ``axil_clk`` edge.
+``irq`` is ``(DONE and IE_DONE) or ((ERROR or OVERFLOW) and IE_ERROR)``, from a register on ``axil_clk``, so it
+follows the flags and enables at the next ``axil_clk`` edge. A saturating frame therefore raises ``irq`` wherever
+error interrupts are enabled. A write of 1 to ``STATUS.OVERFLOW`` clears the flag at the first ``clk`` edge after the
+write's handshake edge, and ``irq`` falls at the ``axil_clk`` edge after that, which is the second ``axil_clk`` edge
+after the handshake, unless ``ERROR`` and ``IE_ERROR``, or ``DONE`` and ``IE_DONE``, hold it high. Revisions 1.0 and
+1.1 (``ID`` 0x4146_0100 and 0x4146_0101) raise ``irq`` from ``DONE`` and ``ERROR`` only.
 
 4.3 Reset of One Domain
 -----------------------
@@ -151,6 +155,8 @@ Write-one-to-clear and a saturation             The saturation wins and ``OVERFL
                                                 above, where the set is the saturation registered once on
                                                 ``clk``.
 Write-one-to-clear of several flags together    Every flag named clears, each under the rule above.
+Write-one-to-clear of ``OVERFLOW`` alone        ``OVERFLOW`` clears. ``irq`` stays high while ``ERROR`` and
+                                                ``IE_ERROR``, or ``DONE`` and ``IE_DONE``, are both 1.
 Commit and a frame start in one ``clk`` cycle   The frame takes the set committed before. The new set stays
                                                 pending and is taken by the next frame start.
 Two commits before a frame start                The later set is taken. PENDING stays 1 until the frame start.
diff --git a/doc/spec.rst b/doc/spec.rst
index 2b1c687..942ac21 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -363,11 +363,13 @@ idle. Clock gates are ``sg13g2_slgcp_1`` behind ``afft_clock_gate``, with ``scan
 12. Late Changes
 ================
 
-Two functional changes are made on routed databases, the first (ECO 1, rounding) on the base revision's and the
-second (ECO 2, overflow flag) on the first's. This datasheet describes the changed revision, which holds both. The
-base revision rounds half up in the stage shift (Section 6.2), reads 0 in ``STATUS`` bit 4 and reads 0x4146_0100 in
-``ID``. The changed revision's sticky overflow flag is ``STATUS.OVERFLOW`` (bit 4), given in the port and register
-description, Section 4.2.
+Three functional changes are made on routed databases, the first (ECO 1, rounding) on the base revision's, the
+second (ECO 2, overflow flag) on the first's, and the third (ECO 3, overflow interrupt) on the second's, in metal
+only, from the spare gates and tie cells placed with the base revision. This datasheet describes the last revision,
+which holds all three. The base revision rounds half up in the stage shift (Section 6.2), reads 0 in ``STATUS`` bit
+4 and reads 0x4146_0100 in ``ID``. The sticky overflow flag is ``STATUS.OVERFLOW`` (bit 4), and from ECO 3 on it
+raises ``irq`` under ``CTRL.IE_ERROR`` as ``ERROR`` does, with ``ID`` 0x4146_0102. The port and register
+description, Section 4.2, gives both.
 
 * The stage-6 rounding logic keeps at least 1 ns of setup slack at the slow corner for the change from round-half-up
   to round-half-to-even.
diff --git a/rtl/afft_regs.sv b/rtl/afft_regs.sv
index c293402..5883b19 100644
--- a/rtl/afft_regs.sv
+++ b/rtl/afft_regs.sv
@@ -47,7 +47,7 @@ module afft_regs (
     localparam logic [9:0]  WORD_STATUS  = 10'h003;
     localparam logic [9:0]  WORD_ID      = 10'h004;
     localparam logic [5:0]  BLOCK_MAP    = 6'h01;
-    localparam logic [31:0] ID_VALUE     = 32'h4146_0101;
+    localparam logic [31:0] ID_VALUE     = 32'h4146_0102;
     localparam logic [7:0]  GATES_RESET  = 8'hFF;
     localparam logic [5:0]  SHIFT_RESET  = 6'h3F;
 
@@ -269,11 +269,12 @@ module afft_regs (
         end
     end
 
+    // A saturating frame raises the interrupt wherever error interrupts are enabled (revision 1.2)
     always_ff @(posedge axil_clk or negedge axil_rst_n) begin
         if (!axil_rst_n) begin
             irq <= 1'b0;
         end else begin
-            irq <= (done_flag & ie_done) | (error_flag & ie_error);
+            irq <= (done_flag & ie_done) | ((error_flag | overflow_flag) & ie_error);
         end
     end
 
