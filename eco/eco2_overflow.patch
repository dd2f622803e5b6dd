diff --git a/design.json b/design.json
index 9664f00..549953e 100644
--- a/design.json
+++ b/design.json
@@ -55,7 +55,6 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=random",
       "+test=stalls +seed=3",
       "+test=workload",
       "+test=reset_core +seed=5",
@@ -66,7 +65,8 @@
       "+test=r2_commit +seed=9",
       "+test=r3_r9",
       "+test=r4_events +seed=11",
-      "+test=rounding"
+      "+test=rounding",
+      "+test=overflow"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index 4e6c2ae..6707b3d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -95,8 +95,8 @@ Offset   Name      Access  Reset        Fields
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
@@ -120,13 +120,20 @@ last beat of its last cell has been accepted on ``m_axis``, or until the gate is
 beat and the last output beat within 4 ``clk`` cycles of their handshakes, and a dropped gate within 32 cycles of the
 handshake of the beat that raised the error.
 
-``DONE`` and ``ERROR`` are sticky flags on ``clk``. They are set by the events of the datasheet, Sections 9.1 and 9.2,
-and cleared by writing 1. ``DONE`` is set at the first ``clk`` edge after the handshake of the frame's last output
-beat, and ``ERROR`` at the second ``clk`` edge after the handshake of the beat that raised the error.
+``DONE``, ``ERROR`` and ``OVERFLOW`` are sticky flags on ``clk``, cleared by writing 1. ``DONE`` and ``ERROR`` are set
+by the events of the datasheet, Sections 9.1 and 9.2. ``DONE`` is set at the first ``clk`` edge after the handshake of
+the frame's last output beat, and ``ERROR`` at the second ``clk`` edge after the handshake of the beat that raised the
+error.
 
 ``PENDING`` is 1 from a commit until a frame start copies the committed set. It falls at the first ``axil_clk`` edge
-that is at least three ``clk`` edges after the handshake of the frame's first beat. Bit 4 is reserved for the overflow
-flag of a later revision and reads 0.
+that is at least three ``clk`` edges after the handshake of the frame's first beat.
+
+``OVERFLOW`` is set when either butterfly clamps a result of a transform, that is, whenever a butterfly raises its
+saturation signal (datasheet, Section 6.2). The saturation is registered once more on ``clk`` before it reaches the
+flag, so the flag rises two ``clk`` cycles after the clamped result. The flag is set before the last beat of the
+cell whose transform clamped is offered on ``m_axis``. Saturation can only occur while a frame is processed, since
+the butterflies raise it only for valid results. Revision 1.0 (``ID`` 0x4146_0100) has no overflow flag and reads 0
+in bit 4.
 
 ``irq`` is ``(DONE and IE_DONE) or (ERROR and IE_ERROR)``, from a register on ``axil_clk``, so it follows a flag at the
 next ``axil_clk`` edge.
@@ -135,8 +142,9 @@ next ``axil_clk`` edge.
 -----------------------
 
 ``axil_rst_n`` returns every register to its reset value, the committed set included, and clears ``PENDING``. The
-flags ``BUSY``, ``DONE`` and ``ERROR`` live on ``clk`` and keep their values. ``rst_n`` clears ``BUSY``, ``DONE`` and
-``ERROR`` and leaves the registers, the committed set and ``PENDING`` as they are.
+flags ``BUSY``, ``DONE``, ``ERROR`` and ``OVERFLOW`` live on ``clk`` and keep their values. ``rst_n`` clears
+``BUSY``, ``DONE``, ``ERROR`` and ``OVERFLOW`` and leaves the registers, the committed set and ``PENDING`` as they are.
+The reset values of the flags are therefore 0 after ``rst_n`` and unchanged after ``axil_rst_n`` alone.
 
 5. Requests That Meet
 =====================
@@ -150,7 +158,10 @@ Read and write of one register in one cycle     The read returns the value befor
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
index 6145622..2b1c687 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -364,8 +364,10 @@ idle. Clock gates are ``sg13g2_slgcp_1`` behind ``afft_clock_gate``, with ``scan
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
diff --git a/model/README.rst b/model/README.rst
index e0c40aa..4db2a3b 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -91,6 +91,8 @@ Case             Frames  Cells   Content
                                  half up differ in every cell. The generator fails unless every cell differs.
 ``dc_bias``      1       512     Random 14-bit data with every stage shifting. ``dc_bias.mean.hex`` also holds the
                                  sum of bin 0 over all cells under round half up and under exact arithmetic.
+``overflow``     2       256     Two frames of one gate with shift 0. The first clamps nothing. In the second only cell
+                                 0 clamps, once, in the I part of bin 0 at stage 6. The generator checks both.
 ================ ======= ======= ======================================================================================
 
 In ``r3_fullscale`` the model traces every butterfly. The generator searches full-scale data for a cell in which a
diff --git a/model/gen_cases.py b/model/gen_cases.py
index b142312..65d57f7 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -348,6 +348,21 @@ def case_dc_bias(rng, notes):
     return frame_beats(rng, 4, lambda r: gate_samples(r, 14)), [config]
 
 
+def case_overflow(rng, notes):
+    # Frame 0 clamps nothing. In frame 1 cell 0 clamps one result, the I part of bin 0: channel 0 gives 100 and
+    # channel 1 a full-scale 32767 times W[0], and the other 63 bins stay within 32767.
+    pair_map = [(0, 0)] * model.POINTS
+    pair_map[0] = (1, 0)
+    pair_map[1] = (1, 1)
+    config = model.Config(gates_m1=0, shift=0, auto=0, positions=pair_map)
+    beats = frame_beats(rng, 1, lambda r: gate_samples(r, 11))
+    samples = gate_samples(rng, 11)
+    samples[0][0] = (100, 0)
+    samples[1][0] = (32767, 0)
+    beats += gate_beats(samples, True)
+    return beats, [config, config]
+
+
 CASES = [
     # name           builder             seed
     ("smoke",        case_smoke,         101),
@@ -362,6 +377,7 @@ CASES = [
     ("reset_b",      case_reset_b,       110),
     ("rounding",     case_rounding,      111),
     ("dc_bias",      case_dc_bias,       112),
+    ("overflow",     case_overflow,      113),
 ]
 
 # ----------------------------------------------------------------------------
@@ -441,6 +457,16 @@ def check_bias(words):
     return shows_bias
 
 
+def check_overflow(result):
+    """Frame 1 must clamp in cell 0 alone, in one cycle, and frame 0 nowhere."""
+    clamps = [(cell.frame, cell.doppler, stage, p) for cell in result.cells for stage, p in cell.saturations]
+    for frame, doppler, stage, p in clamps:
+        cycle, unit = schedule_check.butterfly_slot(stage, p)
+        print(f"    frame {frame} cell {doppler} clamps in stage {stage}, positions {p}/{p + (1 << (stage - 1))}, "
+              f"cycle {cycle}, butterfly {unit}")
+    return len(clamps) == 1 and clamps[0][:2] == (1, 0)
+
+
 def main():
     default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
     parser = argparse.ArgumentParser(description="Write the afft test vectors")
@@ -484,6 +510,10 @@ def main():
                 print("    the case does not show the bias of round half up in bin 0")
                 return 1
 
+        if name == "overflow" and not check_overflow(result):
+            print("    the case must clamp exactly once, in cell 0 of frame 1")
+            return 1
+
         if name == "r3_fullscale":
             hits = locate_exact_hits(beats, configs, result)
             for frame, gate, doppler, stage, p, cone in hits[:6]:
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
diff --git a/tb/README.rst b/tb/README.rst
index 019bf81..e493b41 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,7 +46,7 @@ The following protocol and status checks run throughout.
 * ``s_axis_tready`` and ``m_axis_tvalid`` are low during a core reset, and the AXI4-Lite ready and valid outputs and
   ``irq`` during a register reset, from the edge after the reset takes effect (Section 5).
 * Every read of a read-write register returns what the bench last wrote, masked to its fields. Unmapped addresses
-  and the reserved bits of ``STATUS`` read 0.
+  and the reserved bits [31:5] of ``STATUS`` read 0, and ``ID`` reads 0x4146_0101.
 * ``STATUS`` DONE, ERROR, PENDING and BUSY, and ``irq``, follow the events that the bench expects, once no event
   has come for 16 ``clk`` cycles.
 * In a build that adds ``tb/afft_tb_gate_check.sv`` after ``tb/afft_tb.sv``, the enable of the former's beat pipeline
@@ -54,6 +54,8 @@ The following protocol and status checks run throughout.
   probe bound to every ``sg13g2_slgcp_1`` cell samples the enables at the falling ``clk`` edge, and the run fails when
   the former's pipeline gate and four row gates are not all found. The file is not among the bench files of
   ``design.json``, because the sign-off's design check fails a bench that reaches inside the design.
+* ``STATUS.OVERFLOW`` reads 0 until the first gate of the run starts, and after a core reset until the next gate
+  starts. The vectors do not say which cells clamp, so only run overflow follows the flag further.
 
 3. Run List
 ===========
@@ -64,7 +66,6 @@ written for. The sign-off takes at most twelve runs.
 ============== ============================== =======
 Name           Plusargs                       Finding
 ============== ============================== =======
-random         ``+test=random``
 stalls         ``+test=stalls +seed=3``
 workload       ``+test=workload``
 reset_core     ``+test=reset_core +seed=5``
@@ -76,6 +77,7 @@ r2_commit      ``+test=r2_commit +seed=9``    R2
 r3_r9          ``+test=r3_r9``                R3, R9
 r4_events      ``+test=r4_events +seed=11``   R4
 rounding       ``+test=rounding``             ECO 1
+overflow       ``+test=overflow``             ECO 2
 ============== ============================== =======
 
 Run reset_start (``+test=reset_start``) is not in the list, because the sign-off takes at most twelve runs. It runs
@@ -91,7 +93,8 @@ Case smoke at full rate with no stalls, and the status at the end of the run. Th
 ----------
 
 Case random, which has random maps and scaling. The register writes use random channel orders (address and data
-together, address first, data first) and random response delays.
+together, address first, data first) and random response delays. The test is not in the run list, because
+reset_axil runs case random at full rate and stalls uses the same channel orders and delays.
 
 3.3 stalls
 ----------
@@ -193,7 +196,27 @@ come from ``dc_bias.mean.hex``, which the case generator writes beside the case.
 and the sums of bin 0 (I, then Q) under the model, under round half up and, in units of 2^-8, exact. Round half up
 lies 1.51 (I) and 1.49 (Q) above the exact mean and the model within 0.01 of it, in LSB.
 
-3.14 reset_start
+3.14 overflow
+-------------
+
+Case overflow ten times, for the sticky overflow flag of the interface document, Section 4.2. Each copy holds a frame
+that clamps nothing and a frame in which cell 0 clamps exactly one result, the I part of bin 0 in stage 6, with
+``SCALE.SHIFT`` at 0. The case generator checks both. One configuration serves every frame. The last beat of each
+clamping gate is held in the bench until every earlier cell has left, so that the clamp follows that beat by a fixed
+number of ``clk`` edges. The run uses the ports alone.
+
+The first clean frame must leave OVERFLOW at 0. In the first clamping frame STATUS is read back to back from before
+the last beat until OVERFLOW reads 1, which bounds the delay from that beat to the set within six edges. The flag must
+read 1 again, and a W1C without the strobe of byte 0, or of the other bits only, must leave it. A W1C of DONE and
+OVERFLOW together then clears both, and the fall of irq gives the edge at which the clear acts. In the next clamping
+frames a read planned in the middle of the bounds halves them until the edge of the set is known. A W1C of OVERFLOW
+then meets the set one ``clk`` cycle before the clear's first (flag cleared), in the clear's first ``clk`` cycle (flag
+kept, once with the flag clear before and once with it set) and in its second (flag kept, clear and set before). Every
+clean frame in between must leave the flag as it was. At the end, with the flag set, ``axil_rst_n`` alone must keep
+it and ``rst_n`` alone must clear it, with a STATUS read issued in the first cycle after each reset and one during the
+core reset.
+
+3.15 reset_start
 ----------------
 
 A frame start meets a register reset, for the rule of the datasheet, Section 10.2, that no new frame starts after the
@@ -241,7 +264,8 @@ Requests                                        Runs
 =============================================== ==================================
 Read and write of one register in one cycle     registers
 Write-one-to-clear and a set of one flag        r4_events
-Write-one-to-clear of DONE and ERROR together   r4_events, stream_error
+Write-one-to-clear and a saturation             overflow
+Write-one-to-clear of several flags together    r4_events, stream_error, overflow
 Commit and a frame start in one ``clk`` cycle   r2_commit
 Two commits before a frame start                r1_frames, registers, r2_commit
 Write to a working register after a commit      r1_frames
diff --git a/tb/afft_tb.sv b/tb/afft_tb.sv
index 2d065e6..1aa7156 100644
--- a/tb/afft_tb.sv
+++ b/tb/afft_tb.sv
@@ -22,12 +22,13 @@ module afft_tb;
     localparam logic [31:0] CTRL_IE_DONE   = 32'h0000_0100;
     localparam logic [31:0] CTRL_IE_ERROR  = 32'h0000_0200;
 
-    localparam logic [31:0] STATUS_BUSY    = 32'h0000_0001;
-    localparam logic [31:0] STATUS_DONE    = 32'h0000_0002;
-    localparam logic [31:0] STATUS_ERROR   = 32'h0000_0004;
-    localparam logic [31:0] STATUS_PENDING = 32'h0000_0008;
+    localparam logic [31:0] STATUS_BUSY     = 32'h0000_0001;
+    localparam logic [31:0] STATUS_DONE     = 32'h0000_0002;
+    localparam logic [31:0] STATUS_ERROR    = 32'h0000_0004;
+    localparam logic [31:0] STATUS_PENDING  = 32'h0000_0008;
+    localparam logic [31:0] STATUS_OVERFLOW = 32'h0000_0010;
 
-    localparam logic [31:0] ID_VALUE       = 32'h4146_0100;
+    localparam logic [31:0] ID_VALUE        = 32'h4146_0101;
 
     // ========================================================================
     // Stream geometry and vector layout
@@ -597,6 +598,9 @@ module afft_tb;
     int  busy_change_cycle;
     int  busy_gates;
     bit  busy_known;
+    int  overflow_checks;
+    bit  overflow_known;
+    int  overflow_change_cycle;
     logic [31:0] ctrl_shadow;
 
     function automatic void flags_changed();
@@ -913,10 +917,16 @@ module afft_tb;
                 fail($sformatf("ID read 0x%08h, expected 0x%08h", data, ID_VALUE));
             return;
         end
-        if (data[31:4] !== 28'h0)
-            fail($sformatf("STATUS read 0x%08h: reserved bits [31:4] are not 0", data));
+        if (data[31:5] !== 27'h0)
+            fail($sformatf("STATUS read 0x%08h: reserved bits [31:5] are not 0", data));
         if (!status_model_on)
             return;
+        // Only run overflow knows which cells clamp, so elsewhere OVERFLOW is known to be 0 only until a gate starts
+        if (overflow_known && overflow_change_cycle < handshake_cycle - SETTLE_CYCLES) begin
+            overflow_checks++;
+            if (data[4] !== 1'b0)
+                fail("STATUS.OVERFLOW reads 1, though no gate has started since reset");
+        end
         if (flag_change_cycle < handshake_cycle - SETTLE_CYCLES) begin
             flag_checks++;
             if (data[1] !== expect_done)
@@ -1225,6 +1235,7 @@ module afft_tb;
                 if (pred_gate_start[index]) begin
                     busy_gates++;
                     busy_change_cycle = clk_cycle;
+                    overflow_known    = 1'b0;
                 end
             end
             if (index >= 0 && pred_error[index]) begin
@@ -1656,6 +1667,9 @@ module afft_tb;
         busy_change_cycle   = 0;
         busy_gates          = 0;
         busy_known          = 1'b1;
+        overflow_checks     = 0;
+        overflow_known      = 1'b1;
+        overflow_change_cycle = 0;
         for (int i = 0; i < MAX_FRAMES; i++) begin
             pending_kept[i]      = 1'b0;
             enable_pause[i]      = 1'b0;
@@ -1764,8 +1778,8 @@ module afft_tb;
             fail("STATUS.BUSY is 1 after every accepted gate has left");
         if (irq !== expected_irq() && status_model_on)
             fail($sformatf("irq %b at the end, expected %b", irq, expected_irq()));
-        note($sformatf("%0d register writes and %0d reads; STATUS reads checked for DONE and ERROR %0d, PENDING %0d, BUSY %0d times",
-                       write_count, read_count, flag_checks, pending_checks, busy_checks));
+        note($sformatf("%0d register writes and %0d reads; STATUS reads checked for DONE and ERROR %0d, PENDING %0d, BUSY %0d, OVERFLOW %0d times",
+                       write_count, read_count, flag_checks, pending_checks, busy_checks, overflow_checks));
     endtask
 
     // ========================================================================
@@ -2022,11 +2036,13 @@ module afft_tb;
 
     // The core reset clears the flags and empties the block
     function automatic void core_reset_expect(int settle_cycle);
-        expect_done       = 1'b0;
-        expect_error      = 1'b0;
-        busy_gates        = 0;
-        busy_change_cycle = settle_cycle;
-        flag_change_cycle = settle_cycle;
+        expect_done           = 1'b0;
+        expect_error          = 1'b0;
+        busy_gates            = 0;
+        busy_change_cycle     = settle_cycle;
+        flag_change_cycle     = settle_cycle;
+        overflow_known        = 1'b1;
+        overflow_change_cycle = settle_cycle;
     endfunction
 
     task automatic test_reset_core();
@@ -2093,6 +2109,8 @@ module afft_tb;
             fail("STATUS.PENDING is not 1 after a commit during the core reset");
         if (value[2:1] !== 2'b00)
             fail($sformatf("STATUS DONE and ERROR read %b during the core reset, not cleared", value[2:1]));
+        if (value[4] !== 1'b0)
+            fail("STATUS.OVERFLOW reads 1 during the core reset, not cleared");
         register_check(GATES_ADDR);
         register_check(MAP_ADDR + 12'h020);
         reset_cycles = core_low_edges;
@@ -3202,6 +3220,358 @@ module afft_tb;
         final_checks();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Overflow flag
+    // ------------------------------------------------------------------------
+
+    localparam int OVERFLOW_LOADS = 10;
+    localparam int OVERFLOW_WAIT  = 4000;
+
+    // Meetings of a W1C of OVERFLOW with the set: edge of the set after the clear's first clk cycle, and the flag
+    // before the W1C
+    localparam int OVERFLOW_MEETINGS = 5;
+    localparam int MEETING_DELTA  [OVERFLOW_MEETINGS] = '{-1, 0, 0, 1, 1};
+    localparam bit MEETING_BEFORE [OVERFLOW_MEETINGS] = '{0, 0, 1, 0, 1};
+
+    int overflow_beat;      // held last beat of the clamping gate
+    bit overflow_state;     // what OVERFLOW should read
+    int overflow_read;      // read valids to handshake, edges
+    int overflow_write;     // W1C valids to handshake
+    int overflow_clear;     // W1C handshake to the edge that ends the clear's first clk cycle
+    int overflow_low;       // edges from the last beat to a read handshake that still reads 0
+    int overflow_high;      // and that reads 1
+    int overflow_latency;   // edges from the last beat to the edge at which the set acts
+
+    task automatic overflow_expect(input bit value, input string when);
+        logic [31:0] status;
+        bit          ok;
+        int          handshake;
+        axil_read(STATUS_ADDR, 0, status, ok, handshake);
+        if (!ok) begin
+            fail($sformatf("read of STATUS %s did not complete", when));
+            return;
+        end
+        check_read(STATUS_ADDR, status, handshake);
+        if (status[4] !== value)
+            fail($sformatf("STATUS.OVERFLOW reads %0b %s, expected %0b", status[4], when, value));
+    endtask
+
+    task automatic overflow_w1c(input logic [31:0] data, input logic [3:0] strobe);
+        bit ok;
+        axil_write(STATUS_ADDR, data, strobe, ORDER_TOGETHER, 0, 0, ok);
+        if (!ok)
+            fail("W1C of STATUS did not complete");
+    endtask
+
+    task automatic overflow_clear_flag();
+        overflow_w1c(STATUS_OVERFLOW, 4'hF);
+        repeat (SETTLE_CYCLES) @(posedge clk);
+        overflow_expect(1'b0, "after a W1C of it");
+        overflow_state = 1'b0;
+    endtask
+
+    // Holds until the segment's clamping gate waits for its last beat, with every earlier cell gone, so that the
+    // clamp follows that beat with a fixed delay. The clean frame before it must have left the flag alone.
+    task automatic overflow_wait_ready(input int segment);
+        int ready_edges;
+        overflow_beat = segment_in_base[segment] + segment_in_count[segment] - 1;
+        ready_edges   = 0;
+        while (ready_edges < 6) begin
+            @(posedge clk);
+            if (schedule_wait_index == overflow_beat && out_index >= segment_out_base[segment] + OUT_BEATS_PER_GATE &&
+                s_axis_tready && !s_axis_tvalid)
+                ready_edges++;
+            else
+                ready_edges = 0;
+        end
+        overflow_expect(overflow_state, "after a frame that clamps nothing");
+    endtask
+
+    task automatic overflow_wait_set();
+        while (in_accept_cycle[overflow_beat] < 0)
+            @(posedge clk);
+        while (clk_cycle < in_accept_cycle[overflow_beat] + overflow_high + SETTLE_CYCLES)
+            @(posedge clk);
+    endtask
+
+    // First clamping gate: STATUS is polled from before its last beat until OVERFLOW reads 1, which bounds the
+    // delay from that beat to the set. The flag then stays, ignores a W1C without the strobe of byte 0 or of
+    // another bit, and clears with DONE in one W1C, whose irq fall gives the edge at which the clear acts.
+    task automatic overflow_first(input int segment);
+        logic [31:0] status;
+        bit          ok;
+        int          raise;
+        int          handshake;
+        int          accepted;
+        int          start;
+
+        overflow_wait_ready(segment);
+        overflow_low     = 0;
+        overflow_high    = -1;
+        start            = clk_cycle;
+        schedule_go_edge = clk_cycle + 8;
+        while (overflow_high < 0) begin
+            raise = clk_cycle;
+            axil_read(STATUS_ADDR, 0, status, ok, handshake);
+            check_read(STATUS_ADDR, status, handshake);
+            overflow_read = handshake - raise;
+            accepted      = in_accept_cycle[overflow_beat];
+            if (accepted < 0 || handshake <= accepted) begin
+                if (status[4])
+                    fail("STATUS.OVERFLOW reads 1 before the last beat of the clamping gate");
+            end else if (status[4]) begin
+                overflow_high = handshake - accepted;
+            end else begin
+                overflow_low = handshake - accepted;
+            end
+            if (clk_cycle - start > OVERFLOW_WAIT) begin
+                fail($sformatf("STATUS.OVERFLOW stays 0 for %0d cycles after a frame that clamps", OVERFLOW_WAIT));
+                overflow_high = overflow_low + 1;
+            end
+        end
+        overflow_state = 1'b1;
+        note($sformatf("last beat of the clamping gate at edge %0d, OVERFLOW reads 0 %0d and 1 %0d edges after it",
+                       in_accept_cycle[overflow_beat], overflow_low, overflow_high));
+
+        overflow_expect(1'b1, "again with no clamp since");
+        overflow_w1c(STATUS_OVERFLOW, 4'b1110);
+        overflow_expect(1'b1, "after a W1C without the strobe of byte 0");
+        overflow_w1c(STATUS_ERROR | STATUS_PENDING | STATUS_BUSY, 4'hF);
+        overflow_expect(1'b1, "after a W1C of the other bits");
+
+        // DONE is set by the clean frame and IE_DONE is set, so irq falls with the clear
+        if (irq !== 1'b1)
+            fail("irq is low with DONE and IE_DONE set");
+        @(posedge axil_clk);
+        raise         = clk_cycle;
+        last_irq_fall = -1;
+        overflow_w1c(STATUS_DONE | STATUS_OVERFLOW, 4'hF);
+        handshake      = write_handshake_cycle;
+        overflow_write = handshake - raise;
+        repeat (SETTLE_CYCLES) @(posedge clk);
+        if (last_irq_fall < 0) begin
+            fail("irq did not fall after a W1C of DONE");
+            overflow_clear = 1;
+        end else begin
+            overflow_clear = last_irq_fall - 1 - handshake;
+        end
+        axil_read(STATUS_ADDR, 0, status, ok, handshake);
+        check_read(STATUS_ADDR, status, handshake);
+        if ((status & (STATUS_DONE | STATUS_OVERFLOW)) != 0)
+            fail($sformatf("STATUS reads 0x%08h after one W1C of DONE and OVERFLOW", status));
+        overflow_state = 1'b0;
+        note($sformatf("W1C handshake %0d edges after its valids, the clear acts %0d edges after it", overflow_write,
+                       overflow_clear));
+    endtask
+
+    // Halves the bounds with a read planned at the middle
+    task automatic overflow_search(input int segment);
+        logic [31:0] status;
+        bit          ok;
+        int          middle;
+        int          raise;
+        int          target;
+        int          handshake;
+        int          accepted;
+
+        overflow_wait_ready(segment);
+        middle = (overflow_low + overflow_high) / 2;
+        raise  = clk_cycle + 12 - clk_cycle % 2;
+        target = raise + overflow_read - middle;
+        while (target <= clk_cycle + 4) begin
+            raise  += 2;
+            target += 2;
+        end
+        schedule_go_edge = target - 1;
+        while (clk_cycle < raise)
+            @(posedge axil_clk);
+        axil_read(STATUS_ADDR, 0, status, ok, handshake);
+        check_read(STATUS_ADDR, status, handshake);
+        overflow_wait_set();
+        accepted = in_accept_cycle[overflow_beat];
+        if (accepted != target || handshake != raise + overflow_read)
+            fail($sformatf("OVERFLOW read missed its plan: last beat at %0d (planned %0d), read at %0d (planned %0d)",
+                           accepted, target, handshake, raise + overflow_read));
+        if (status[4])
+            overflow_high = handshake - accepted;
+        else
+            overflow_low = handshake - accepted;
+        note($sformatf("read %0d edges after the last beat of a clamping gate: OVERFLOW %0b", handshake - accepted,
+                       status[4]));
+        overflow_expect(1'b1, "after a frame that clamps");
+        overflow_clear_flag();
+    endtask
+
+    // A W1C of OVERFLOW planned so that the set acts delta edges after the clear's first clk cycle ends
+    task automatic overflow_meeting(input int segment, input int delta, input bit was_set);
+        int raise;
+        int target;
+        int handshake;
+        int actual;
+        bit ok;
+
+        if (was_set != overflow_state) begin
+            if (was_set)
+                fail("a meeting with OVERFLOW set before finds it clear");
+            else
+                overflow_clear_flag();
+        end
+        overflow_wait_ready(segment);
+        raise  = clk_cycle + 12 - clk_cycle % 2;
+        target = raise + overflow_write + overflow_clear + delta - overflow_latency;
+        while (target <= clk_cycle + 4) begin
+            raise  += 2;
+            target += 2;
+        end
+        schedule_go_edge = target - 1;
+        while (clk_cycle < raise)
+            @(posedge axil_clk);
+        axil_write(STATUS_ADDR, STATUS_OVERFLOW, 4'hF, ORDER_TOGETHER, 0, 0, ok);
+        handshake = write_handshake_cycle;
+        overflow_wait_set();
+        actual = in_accept_cycle[overflow_beat] + overflow_latency - (handshake + overflow_clear);
+        note($sformatf("OVERFLOW %0s before, set at edge %0d, W1C handshake at %0d: set %0d clk cycles after the clear's first",
+                       was_set ? "set" : "clear", in_accept_cycle[overflow_beat] + overflow_latency, handshake, actual));
+        if (in_accept_cycle[overflow_beat] != target || handshake != raise + overflow_write)
+            fail($sformatf("OVERFLOW meeting missed its plan: last beat at %0d (planned %0d), W1C at %0d (planned %0d)",
+                           in_accept_cycle[overflow_beat], target, handshake, raise + overflow_write));
+        overflow_state = actual >= 0;
+        overflow_expect(overflow_state, $sformatf("after a W1C that met the set %0d cycles after its first", actual));
+    endtask
+
+    task automatic overflow_plain(input int segment);
+        overflow_wait_ready(segment);
+        schedule_go_edge = clk_cycle + 8;
+        overflow_wait_set();
+        overflow_state = 1'b1;
+        overflow_expect(1'b1, "after a frame that clamps");
+    endtask
+
+    // Register reset alone, then core reset alone, each with a read in the first cycle after it
+    task automatic overflow_resets();
+        logic [31:0] status;
+        bit          ok;
+        int          handshake;
+
+        phase = "overflow register reset";
+        @(posedge axil_clk);
+        drive_point();
+        axil_rst_n = 1'b0;
+        repeat (8) @(posedge axil_clk);
+        shadow_reset();
+        drive_point();
+        axil_rst_n = 1'b1;
+        axil_read(STATUS_ADDR, 0, status, ok, handshake);
+        check_read(STATUS_ADDR, status, handshake);
+        if (!ok || status[4] !== 1'b1)
+            fail($sformatf("STATUS reads 0x%08h in the first cycle after a register reset, OVERFLOW must stay 1", status));
+        else
+            note("OVERFLOW kept through a register reset");
+        axil_read(ID_ADDR, 0, status, ok, handshake);
+        check_read(ID_ADDR, status, handshake);
+
+        phase = "overflow core reset";
+        @(posedge clk);
+        drive_point();
+        rst_n = 1'b0;
+        input_epoch++;
+        while (core_low_edges <= RESET_EDGES + 2)
+            @(posedge clk);
+        axil_read(STATUS_ADDR, 0, status, ok, handshake);
+        check_read(STATUS_ADDR, status, handshake);
+        if (status[4] !== 1'b0 || status[2:1] !== 2'b00)
+            fail($sformatf("STATUS reads 0x%08h during a core reset, OVERFLOW, DONE and ERROR must be 0", status));
+        @(posedge axil_clk);
+        drive_point();
+        rst_n = 1'b1;
+        axil_read(STATUS_ADDR, 0, status, ok, handshake);
+        check_read(STATUS_ADDR, status, handshake);
+        if (!ok || status[4] !== 1'b0)
+            fail($sformatf("STATUS reads 0x%08h in the first cycle after a core reset, OVERFLOW must be 0", status));
+        else
+            note("OVERFLOW cleared by a core reset");
+    endtask
+
+    task automatic test_overflow();
+        int first_segment;
+        int segment;
+        int meeting;
+        int frame_end;
+
+        // Each load is a clean frame and a frame whose cell 0 clamps once, and one configuration serves every frame
+        first_segment = segment_count;
+        for (int k = 0; k < OVERFLOW_LOADS; k++)
+            if (load_case("overflow") < 0)
+                return;
+        if (frame_total != 2 * OVERFLOW_LOADS) begin
+            fail("this test needs an overflow case of two frames");
+            return;
+        end
+        plan_stream(first_segment, segment_count);
+        if (error_count > 0)
+            return;
+        for (int k = 0; k < OVERFLOW_LOADS; k++) begin
+            segment = first_segment + k;
+            scheduled_beat[segment_in_base[segment] + segment_in_count[segment] - 1] = 1'b1;
+        end
+        watchdog_limit += 40000;
+
+        phase = "overflow setup";
+        program_config(segment_frame_base[first_segment], 32'h0);
+        committed_count  = frame_total;
+        irq_model_on     = 1'b0;
+        status_model_on  = 1'b0;
+        out_segment_base = segment_out_base[first_segment];
+        out_index        = out_segment_base;
+        out_limit        = out_total;
+        fork
+            drive_input(segment_in_base[first_segment], in_total, input_epoch);
+        join_none
+        axil_acquire();
+
+        // A frame without a clamp leaves the flag at 0
+        phase          = "overflow clean frame";
+        overflow_state = 1'b0;
+        frame_end      = segment_out_base[first_segment] + OUT_BEATS_PER_GATE;
+        while (out_index < frame_end - OUT_BEATS_PER_GATE / 2)
+            @(posedge clk);
+        overflow_expect(1'b0, "while a frame that clamps nothing leaves");
+
+        phase = "overflow first clamp";
+        overflow_first(first_segment);
+
+        meeting          = 0;
+        overflow_latency = -1;
+        for (int k = 1; k < OVERFLOW_LOADS; k++) begin
+            segment = first_segment + k;
+            if (overflow_latency < 0 && overflow_high - overflow_low == 1) begin
+                overflow_latency = overflow_low;
+                note($sformatf("OVERFLOW set %0d edges after the last beat of a clamping gate", overflow_latency));
+            end
+            if (overflow_latency < 0) begin
+                phase = $sformatf("overflow calibration %0d", k);
+                overflow_search(segment);
+            end else if (meeting < OVERFLOW_MEETINGS) begin
+                phase = $sformatf("overflow meeting %0d", meeting);
+                overflow_meeting(segment, MEETING_DELTA[meeting], MEETING_BEFORE[meeting]);
+                meeting++;
+            end else begin
+                phase = $sformatf("overflow load %0d", k);
+                overflow_plain(segment);
+            end
+        end
+        if (meeting < OVERFLOW_MEETINGS)
+            fail($sformatf("only %0d of %0d W1C meetings had a clamping frame", meeting, OVERFLOW_MEETINGS));
+        axil_release();
+
+        phase = "overflow drain";
+        wait_output_end(watchdog_limit);
+        axil_acquire();
+        overflow_resets();
+        axil_release();
+        final_checks();
+    endtask
+
     // ========================================================================
     // Main sequence
     // ========================================================================
@@ -3237,6 +3607,7 @@ module afft_tb;
             "r3_r9":        test_r3_r9();
             "r4_events":    test_r4_events();
             "rounding":     test_rounding();
+            "overflow":     test_overflow();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
