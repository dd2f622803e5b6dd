diff --git a/doc/interface.rst b/doc/interface.rst
index e6b49cc..c8413d7 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -93,8 +93,8 @@ Offset   Name      Access  Reset        Fields
 0x000    CTRL      RW      0x0000_0000  [0] ENABLE, [1] COMMIT (write 1, reads 0), [8] IE_DONE, [9] IE_ERROR
 0x004    GATES     RW      0x0000_00FF  [7:0] GATES_M1, range gates per frame less 1
 0x008    SCALE     RW      0x0000_003F  [5:0] SHIFT (bit s-1 for stage s), [8] AUTO
-0x00C    STATUS    RO/W1C  0x0000_0000  [0] BUSY, [1] DONE (W1C), [2] ERROR (W1C), [3] PENDING, [4] reserved
-0x010    ID        RO      0x4146_0100  block identifier and revision 1.0
+0x00C    STATUS    RO/W1C  0x0000_0000  [0] BUSY, [1] DONE (W1C), [2] ERROR (W1C), [3] PENDING, [4] OVERFLOW (W1C)
+0x010    ID        RO      0x4146_0101  block identifier and revision 1.1
 0x040    MAP0      RW      see below    positions 0 to 3, one byte each
 ...      ...       ...     ...          ...
 0x07C    MAP15     RW      see below    positions 60 to 63
@@ -114,9 +114,15 @@ Byte j of ``MAPw`` (bits 8j+7 to 8j) is the entry of array position a = 4w + j.
 ----------
 
 ``BUSY`` is 1 while any sample of an accepted gate is still in the block, from the gate's first accepted beat until the
-last beat of its last cell has been accepted on ``m_axis``, or until the gate is dropped. ``DONE`` and ``ERROR`` are sticky flags on ``clk``. They are set by the events of the datasheet, Sections 9.1
-and 9.2, and cleared by writing 1. ``PENDING`` is 1 from a commit until a frame start copies the
-committed set. Bit 4 is reserved for the overflow flag of a later revision and reads 0.
+last beat of its last cell has been accepted on ``m_axis``, or until the gate is dropped. ``DONE``, ``ERROR`` and ``OVERFLOW`` are sticky flags on ``clk``, cleared by writing 1. ``DONE`` and
+``ERROR`` are set by the events of the datasheet, Sections 9.1 and 9.2. ``PENDING`` is 1 from a commit until a frame
+start copies the committed set.
+
+``OVERFLOW`` is set when either butterfly clamps a result of a transform, that is, whenever a butterfly raises its
+saturation signal (datasheet, Section 6.2). The saturation is registered once more on ``clk`` before it reaches the
+flag, so the flag rises two ``clk`` cycles after the clamped result. Saturation can only occur while a frame is
+processed, since the butterflies raise it only for valid results. Revision 1.0 (``ID`` 0x4146_0100) has no overflow
+flag and reads 0 in bit 4.
 
 ``irq`` is ``(DONE and IE_DONE) or (ERROR and IE_ERROR)``, from a register on ``axil_clk``, so it follows a flag at the
 next ``axil_clk`` edge.
@@ -125,8 +131,9 @@ next ``axil_clk`` edge.
 -----------------------
 
 ``axil_rst_n`` returns every register to its reset value, the committed set included, and clears ``PENDING``. The
-flags ``BUSY``, ``DONE`` and ``ERROR`` live on ``clk`` and keep their values. ``rst_n`` clears ``BUSY``, ``DONE`` and
-``ERROR`` and leaves the registers, the committed set and ``PENDING`` as they are.
+flags ``BUSY``, ``DONE``, ``ERROR`` and ``OVERFLOW`` live on ``clk`` and keep their values. ``rst_n`` clears
+``BUSY``, ``DONE``, ``ERROR`` and ``OVERFLOW`` and leaves the registers, the committed set and ``PENDING`` as they are.
+The reset values of the flags are therefore 0 after ``rst_n`` and unchanged after ``axil_rst_n`` alone.
 
 5. Requests That Meet
 =====================
@@ -140,7 +147,10 @@ Read and write of one register in one cycle     The read returns the value befor
 Write-one-to-clear and a set of one flag        The set wins and the flag stays 1. The clear acts in its first
                                                 ``clk`` cycle only, so a set in the second ``clk`` cycle of the
                                                 ``axil_clk`` cycle is kept as well.
-Write-one-to-clear of DONE and ERROR together   Both flags clear, each under the rule above.
+Write-one-to-clear and a saturation             The saturation wins and ``OVERFLOW`` stays 1, under the rule
+                                                above, where the set is the saturation registered once on
+                                                ``clk``.
+Write-one-to-clear of several flags together    Every flag named clears, each under the rule above.
 Commit and a frame start in one ``clk`` cycle   The frame takes the set committed before. The new set stays
                                                 pending and is taken by the next frame start.
 Two commits before a frame start                The later set is taken. PENDING stays 1 until the frame start.
diff --git a/doc/spec.rst b/doc/spec.rst
index c15937b..ed6f040 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -361,8 +361,10 @@ engine, the former and the corner-turn read run behind clock gates that the form
 ================
 
 Two functional changes are made on routed databases, the first (ECO 1, rounding) on the base revision's and the
-second (ECO 2, overflow flag) on the first's. This datasheet describes the revision with ECO 1. The base revision
-rounds half up in the stage shift (Section 6.2).
+second (ECO 2, overflow flag) on the first's. This datasheet describes the changed revision, which holds both. The
+base revision rounds half up in the stage shift (Section 6.2), reads 0 in ``STATUS`` bit 4 and reads 0x4146_0100 in
+``ID``. The changed revision's sticky overflow flag is ``STATUS.OVERFLOW`` (bit 4), given in the port and register
+description, Section 4.2.
 
 * The stage-6 rounding logic keeps at least 1 ns of setup slack at the slow corner for the change from round-half-up
   to round-half-to-even.
diff --git a/rtl/afft.sv b/rtl/afft.sv
index ef6c3c1..c88f585 100644
--- a/rtl/afft.sv
+++ b/rtl/afft.sv
@@ -177,7 +177,8 @@ module afft (
         .copy_generation (copy_generation),
         .frame_done      (frame_done),
         .stream_error    (stream_error),
-        .busy            (busy)
+        .busy            (busy),
+        .saturation      (saturation)
     );
 
     // ------------------------------------------------------------------------
diff --git a/rtl/afft_butterfly.sv b/rtl/afft_butterfly.sv
index e3ab148..c7d7147 100644
--- a/rtl/afft_butterfly.sv
+++ b/rtl/afft_butterfly.sv
@@ -12,7 +12,6 @@ module afft_butterfly (
     input  logic        result_valid,
     output logic [31:0] result_a,
     output logic [31:0] result_b,
-    // Nothing reads the flag in this revision; it is kept for the overflow flag of a later one
     (* keep *)
     output logic        saturation
 );
diff --git a/rtl/afft_regs.sv b/rtl/afft_regs.sv
index ef2e4a1..c293402 100644
--- a/rtl/afft_regs.sv
+++ b/rtl/afft_regs.sv
@@ -37,7 +37,8 @@ module afft_regs (
     input  logic         copy_generation,
     input  logic         frame_done,
     input  logic         stream_error,
-    input  logic         busy
+    input  logic         busy,
+    input  logic [1:0]   saturation
 );
 
     localparam logic [9:0]  WORD_CTRL    = 10'h000;
@@ -46,7 +47,7 @@ module afft_regs (
     localparam logic [9:0]  WORD_STATUS  = 10'h003;
     localparam logic [9:0]  WORD_ID      = 10'h004;
     localparam logic [5:0]  BLOCK_MAP    = 6'h01;
-    localparam logic [31:0] ID_VALUE     = 32'h4146_0100;
+    localparam logic [31:0] ID_VALUE     = 32'h4146_0101;
     localparam logic [7:0]  GATES_RESET  = 8'hFF;
     localparam logic [5:0]  SHIFT_RESET  = 6'h3F;
 
@@ -79,6 +80,9 @@ module afft_regs (
     logic         done_flag;
     logic         error_flag;
     logic         busy_flag;
+    logic         overflow_clear_strobe;
+    logic         overflow_seen;
+    logic         overflow_flag;
     logic         copy_event_delayed;
     logic         copy_pulse;
     logic         copy_generation_held;
@@ -222,11 +226,13 @@ module afft_regs (
 
     always_ff @(posedge axil_clk or negedge axil_rst_n) begin
         if (!axil_rst_n) begin
-            done_clear_strobe  <= 1'b0;
-            error_clear_strobe <= 1'b0;
+            done_clear_strobe     <= 1'b0;
+            error_clear_strobe    <= 1'b0;
+            overflow_clear_strobe <= 1'b0;
         end else begin
-            done_clear_strobe  <= write_status & s_axil_wstrb[0] & s_axil_wdata[1];
-            error_clear_strobe <= write_status & s_axil_wstrb[0] & s_axil_wdata[2];
+            done_clear_strobe     <= write_status & s_axil_wstrb[0] & s_axil_wdata[1];
+            error_clear_strobe    <= write_status & s_axil_wstrb[0] & s_axil_wdata[2];
+            overflow_clear_strobe <= write_status & s_axil_wstrb[0] & s_axil_wdata[4];
         end
     end
 
@@ -250,6 +256,19 @@ module afft_regs (
         end
     end
 
+    // Overflow flag. A saturation is registered first, and the registered copy holds through the clear strobe,
+    // so that the flag takes it once the clear has passed. This gives the other flags' outcome (the clear acts
+    // in its first clk cycle only, and a set in that cycle wins) without a flop for the strobe's first cycle.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            overflow_seen <= 1'b0;
+            overflow_flag <= 1'b0;
+        end else begin
+            overflow_seen <= (|saturation) | (overflow_seen & overflow_clear_strobe);
+            overflow_flag <= overflow_seen | (overflow_flag & ~overflow_clear_strobe);
+        end
+    end
+
     always_ff @(posedge axil_clk or negedge axil_rst_n) begin
         if (!axil_rst_n) begin
             irq <= 1'b0;
@@ -279,7 +298,7 @@ module afft_regs (
                 WORD_CTRL:   read_value = {22'd0, ie_error, ie_done, 7'd0, cfg_enable};
                 WORD_GATES:  read_value = {24'd0, gates_m1};
                 WORD_SCALE:  read_value = {23'd0, scale_auto, 2'd0, scale_shift};
-                WORD_STATUS: read_value = {27'd0, 1'b0, pending, error_flag, done_flag, busy_flag};
+                WORD_STATUS: read_value = {27'd0, overflow_flag, pending, error_flag, done_flag, busy_flag};
                 WORD_ID:     read_value = ID_VALUE;
                 default:     read_value = 32'd0;
             endcase
