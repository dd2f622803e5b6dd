diff --git a/design.json b/design.json
index c196540..2c25dbd 100644
--- a/design.json
+++ b/design.json
@@ -60,13 +60,13 @@
       "+test=reset_core +seed=5",
       "+test=reset_axil +seed=6",
       "+test=registers +seed=7",
-      "+test=stream_error",
       "+test=r1_frames",
       "+test=r2_commit +seed=9",
       "+test=r3_r9",
       "+test=r4_events +seed=11",
       "+test=rounding",
-      "+test=interrupt"
+      "+test=interrupt",
+      "+test=framing"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index 463ec82..76d3c83 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -95,8 +95,9 @@ Offset   Name      Access  Reset        Fields
 0x000    CTRL      RW      0x0000_0000  [0] ENABLE, [1] COMMIT (write 1, reads 0), [8] IE_DONE, [9] IE_ERROR
 0x004    GATES     RW      0x0000_00FF  [7:0] GATES_M1, range gates per frame less 1
 0x008    SCALE     RW      0x0000_003F  [5:0] SHIFT (bit s-1 for stage s), [8] AUTO
-0x00C    STATUS    RO/W1C  0x0000_0000  [0] BUSY, [1] DONE (W1C), [2] ERROR (W1C), [3] PENDING, [4] OVERFLOW (W1C)
-0x010    ID        RO      0x4146_0102  block identifier and revision 1.2
+0x00C    STATUS    RO/W1C  0x0000_0000  [0] BUSY, [1] DONE (W1C), [2] ERROR (W1C), [3] PENDING, [4] OVERFLOW (W1C),
+                                        [5] FRAMING
+0x010    ID        RO      0x4146_0103  block identifier and revision 1.3
 0x040    MAP0      RW      see below    positions 0 to 3, one byte each
 ...      ...       ...     ...          ...
 0x07C    MAP15     RW      see below    positions 60 to 63
@@ -135,6 +136,13 @@ cell whose transform clamped is offered on ``m_axis``. Saturation can only occur
 the butterflies raise it only for valid results. Revision 1.0 (``ID`` 0x4146_0100) has no overflow flag and reads 0
 in bit 4.
 
+``FRAMING`` tells the cause of a stream error. It is set at the ``clk`` edge at which ``ERROR`` is set when the beat
+that raised the error has ``s_axis_tlast`` against its position (the first case of datasheet Section 9.2), whatever
+its ``s_axis_tuser``. A beat that is discarded while the input hunts never sets it. It is sticky and cleared with
+``ERROR``: a write of 1 to bit 2 clears both under the rule of Section 5, and a write to bit 5 has no effect. While
+``ERROR`` reads 1, ``FRAMING`` therefore tells whether any error since the last clear came from ``s_axis_tlast``.
+``FRAMING`` does not take part in ``irq``. Revisions before 1.3 (``ID`` 0x4146_0100 to 0x4146_0102) read 0 in bit 5.
+
 ``irq`` is ``(DONE and IE_DONE) or ((ERROR or OVERFLOW) and IE_ERROR)``, from a register on ``axil_clk``, so it
 follows the flags and enables at the next ``axil_clk`` edge. A saturating frame therefore raises ``irq`` wherever
 error interrupts are enabled. A write of 1 to ``STATUS.OVERFLOW`` clears the flag at the first ``clk`` edge after the
@@ -146,8 +154,9 @@ write's handshake edge, and ``irq`` falls at the next ``axil_clk`` edge, the fir
 -----------------------
 
 ``axil_rst_n`` returns every register to its reset value, the committed set included, and clears ``PENDING``. The
-flags ``BUSY``, ``DONE``, ``ERROR`` and ``OVERFLOW`` live on ``clk`` and keep their values. ``rst_n`` clears
-``BUSY``, ``DONE``, ``ERROR`` and ``OVERFLOW`` and leaves the registers, the committed set and ``PENDING`` as they are.
+flags ``BUSY``, ``DONE``, ``ERROR``, ``OVERFLOW`` and ``FRAMING`` live on ``clk`` and keep their values. ``rst_n``
+clears ``BUSY``, ``DONE``, ``ERROR``, ``OVERFLOW`` and ``FRAMING`` and leaves the registers, the committed set and
+``PENDING`` as they are.
 The reset values of the flags are therefore 0 after ``rst_n`` and unchanged after ``axil_rst_n`` alone.
 
 5. Requests That Meet
diff --git a/doc/spec.rst b/doc/spec.rst
index 9eeb3a9..2439ad7 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -301,6 +301,10 @@ free. When the dropped gate was the first of its frame, the frame's configuratio
 start does not wait for the former to take it. Cells already in the read side still leave normally. A frame interrupted
 so has no frame done.
 
+From revision 1.3 (``ID`` 0x4146_0103), ``STATUS.FRAMING`` records that an error came from the first case, a beat
+with ``s_axis_tlast`` against its position, whatever its ``s_axis_tuser[0]``. The port and register description,
+Section 4.2, gives its rules.
+
 10. Clocks and Resets
 =====================
 
diff --git a/rtl/afft.sv b/rtl/afft.sv
index 10df827..f38c4d7 100644
--- a/rtl/afft.sv
+++ b/rtl/afft.sv
@@ -63,6 +63,7 @@ module afft (
 
     // Status
     logic         stream_error;
+    logic         stream_framing;
     logic         frame_done;
     logic         busy;
     logic         input_busy;
@@ -178,6 +179,7 @@ module afft (
         .copy_generation (copy_generation),
         .frame_done      (frame_done),
         .stream_error    (stream_error),
+        .stream_framing  (stream_framing),
         .busy            (busy),
         .saturation      (saturation)
     );
@@ -206,6 +208,7 @@ module afft (
         .copy_generation  (copy_generation),
         .copy_taken       (copy_taken),
         .stream_error     (stream_error),
+        .stream_framing   (stream_framing),
         .input_busy       (input_busy),
         .write_half_free  (write_half_free),
         .sample_valid     (sample_valid),
diff --git a/rtl/afft_input.sv b/rtl/afft_input.sv
index 88a8564..7756478 100644
--- a/rtl/afft_input.sv
+++ b/rtl/afft_input.sv
@@ -22,6 +22,7 @@ module afft_input (
   output logic         copy_generation,
   input  logic         copy_taken,
   output logic         stream_error,
+  output logic         stream_framing,
   output logic         input_busy,
   input  logic         write_half_free,
   output logic         sample_valid,
@@ -251,11 +252,13 @@ module afft_input (
       copy_event      <= 1'b0;
       copy_generation <= 1'b0;
       stream_error    <= 1'b0;
+      stream_framing  <= 1'b0;
       gate_drop       <= 1'b0;
     end else begin
-      copy_event   <= beat_loaded & beat_keep & frame_start_next;
-      stream_error <= beat_loaded & beat_error;
-      gate_drop    <= beat_loaded & beat_error & gate_open;
+      copy_event     <= beat_loaded & beat_keep & frame_start_next;
+      stream_error   <= beat_loaded & beat_error;
+      stream_framing <= beat_loaded & ~beat_discard & (beat_last != beat_last_expected);
+      gate_drop      <= beat_loaded & beat_error & gate_open;
       if (beat_loaded & beat_keep & frame_start_next) begin
         copy_generation <= start_generation;
       end
diff --git a/rtl/afft_regs.sv b/rtl/afft_regs.sv
index 195febb..968d77c 100644
--- a/rtl/afft_regs.sv
+++ b/rtl/afft_regs.sv
@@ -38,6 +38,7 @@ module afft_regs (
     input  logic         copy_generation,
     input  logic         frame_done,
     input  logic         stream_error,
+    input  logic         stream_framing,
     input  logic         busy,
     input  logic [1:0]   saturation
 );
@@ -48,7 +49,7 @@ module afft_regs (
     localparam logic [9:0]  WORD_STATUS  = 10'h003;
     localparam logic [9:0]  WORD_ID      = 10'h004;
     localparam logic [5:0]  BLOCK_MAP    = 6'h01;
-    localparam logic [31:0] ID_VALUE     = 32'h4146_0102;
+    localparam logic [31:0] ID_VALUE     = 32'h4146_0103;
     localparam logic [7:0]  GATES_RESET  = 8'hFF;
     localparam logic [5:0]  SHIFT_RESET  = 6'h3F;
 
@@ -80,6 +81,7 @@ module afft_regs (
     logic         error_clear;
     logic         done_flag;
     logic         error_flag;
+    logic         framing_flag;
     logic         busy_flag;
     logic         overflow_clear_strobe;
     logic         overflow_seen;
@@ -274,12 +276,14 @@ module afft_regs (
             error_clear_previous <= 1'b0;
             done_flag            <= 1'b0;
             error_flag           <= 1'b0;
+            framing_flag         <= 1'b0;
             busy_flag            <= 1'b0;
         end else begin
             done_clear_previous  <= done_clear_strobe;
             error_clear_previous <= error_clear_strobe;
             done_flag            <= frame_done | (done_flag & ~done_clear);
             error_flag           <= stream_error | (error_flag & ~error_clear);
+            framing_flag         <= stream_framing | (framing_flag & ~error_clear);
             busy_flag            <= busy;
         end
     end
@@ -327,7 +331,8 @@ module afft_regs (
                 WORD_CTRL:   read_value = {22'd0, ie_error, ie_done, 7'd0, cfg_enable};
                 WORD_GATES:  read_value = {24'd0, gates_m1};
                 WORD_SCALE:  read_value = {23'd0, scale_auto, 2'd0, scale_shift};
-                WORD_STATUS: read_value = {27'd0, overflow_flag, pending, error_flag, done_flag, busy_flag};
+                WORD_STATUS: read_value = {26'd0, framing_flag, overflow_flag, pending, error_flag, done_flag,
+                                           busy_flag};
                 WORD_ID:     read_value = ID_VALUE;
                 default:     read_value = 32'd0;
             endcase
