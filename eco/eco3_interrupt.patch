diff --git a/design.json b/design.json
index 549953e..a309687 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=r3_r9",
       "+test=r4_events +seed=11",
       "+test=rounding",
-      "+test=overflow"
+      "+test=interrupt"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index 6707b3d..463ec82 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -96,7 +96,7 @@ Offset   Name      Access  Reset        Fields
 0x004    GATES     RW      0x0000_00FF  [7:0] GATES_M1, range gates per frame less 1
 0x008    SCALE     RW      0x0000_003F  [5:0] SHIFT (bit s-1 for stage s), [8] AUTO
 0x00C    STATUS    RO/W1C  0x0000_0000  [0] BUSY, [1] DONE (W1C), [2] ERROR (W1C), [3] PENDING, [4] OVERFLOW (W1C)
-0x010    ID        RO      0x4146_0101  block identifier and revision 1.1
+0x010    ID        RO      0x4146_0102  block identifier and revision 1.2
 0x040    MAP0      RW      see below    positions 0 to 3, one byte each
 ...      ...       ...     ...          ...
 0x07C    MAP15     RW      see below    positions 60 to 63
@@ -135,8 +135,12 @@ cell whose transform clamped is offered on ``m_axis``. Saturation can only occur
 the butterflies raise it only for valid results. Revision 1.0 (``ID`` 0x4146_0100) has no overflow flag and reads 0
 in bit 4.
 
-``irq`` is ``(DONE and IE_DONE) or (ERROR and IE_ERROR)``, from a register on ``axil_clk``, so it follows a flag at the
-next ``axil_clk`` edge.
+``irq`` is ``(DONE and IE_DONE) or ((ERROR or OVERFLOW) and IE_ERROR)``, from a register on ``axil_clk``, so it
+follows the flags and enables at the next ``axil_clk`` edge. A saturating frame therefore raises ``irq`` wherever
+error interrupts are enabled. A write of 1 to ``STATUS.OVERFLOW`` clears the flag at the first ``clk`` edge after the
+write's handshake edge, and ``irq`` falls at the next ``axil_clk`` edge, the first after the handshake edge, unless
+``ERROR`` and ``IE_ERROR``, or ``DONE`` and ``IE_DONE``, hold it high. Revisions 1.0 and
+1.1 (``ID`` 0x4146_0100 and 0x4146_0101) raise ``irq`` from ``DONE`` and ``ERROR`` only.
 
 4.3 Reset of One Domain
 -----------------------
@@ -162,6 +166,14 @@ Write-one-to-clear and a saturation             The saturation wins and ``OVERFL
                                                 above, where the set is the saturation registered once on
                                                 ``clk``.
 Write-one-to-clear of several flags together    Every flag named clears, each under the rule above.
+Write-one-to-clear of ``OVERFLOW`` alone        ``OVERFLOW`` clears. ``irq`` stays high while ``ERROR`` and
+                                                ``IE_ERROR``, or ``DONE`` and ``IE_DONE``, are both 1.
+Write-one-to-clear and a set of a flag that     The flag ends at 1. A set in the clear's first ``clk`` cycle keeps
+raises ``irq``                                  ``irq`` high. After a set in the second ``clk`` cycle the flag reads
+                                                0 for one ``clk`` cycle, and ``OVERFLOW`` for two when the
+                                                saturation itself falls in that cycle, so ``irq`` falls at the
+                                                first ``axil_clk`` edge after the handshake and rises again at the
+                                                next.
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
 
diff --git a/tb/README.rst b/tb/README.rst
index e493b41..96e71cd 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,16 +46,20 @@ The following protocol and status checks run throughout.
 * ``s_axis_tready`` and ``m_axis_tvalid`` are low during a core reset, and the AXI4-Lite ready and valid outputs and
   ``irq`` during a register reset, from the edge after the reset takes effect (Section 5).
 * Every read of a read-write register returns what the bench last wrote, masked to its fields. Unmapped addresses
-  and the reserved bits [31:5] of ``STATUS`` read 0, and ``ID`` reads 0x4146_0101.
+  and the reserved bits [31:5] of ``STATUS`` read 0, and ``ID`` reads 0x4146_0102.
 * ``STATUS`` DONE, ERROR, PENDING and BUSY, and ``irq``, follow the events that the bench expects, once no event
-  has come for 16 ``clk`` cycles.
+  has come for 16 ``clk`` cycles. ``irq`` is expected as ``(DONE and IE_DONE) or ((ERROR or OVERFLOW) and
+  IE_ERROR)``. While OVERFLOW is unknown and IE_ERROR is set, ``irq`` is checked only where DONE or ERROR holds it
+  high.
 * In a build that adds ``tb/afft_tb_gate_check.sv`` after ``tb/afft_tb.sv``, the enable of the former's beat pipeline
   clock gate is low in every cycle in which a staging row of the former is written (datasheet, Sections 5 and 11). A
   probe bound to every ``sg13g2_slgcp_1`` cell samples the enables at the falling ``clk`` edge, and the run fails when
   the former's pipeline gate and four row gates are not all found. The file is not among the bench files of
   ``design.json``, because the sign-off's design check fails a bench that reaches inside the design.
 * ``STATUS.OVERFLOW`` reads 0 until the first gate of the run starts, and after a core reset until the next gate
-  starts. The vectors do not say which cells clamp, so only run overflow follows the flag further.
+  starts. The vectors do not say which cells clamp, so elsewhere the flag is known only from a STATUS read. Because
+  it is sticky, a read of 1 holds until a W1C of it, and a read of 0 holds while no gate is in the block. Only runs
+  overflow and interrupt follow the flag through every clamp.
 
 3. Run List
 ===========
@@ -77,9 +81,12 @@ r2_commit      ``+test=r2_commit +seed=9``    R2
 r3_r9          ``+test=r3_r9``                R3, R9
 r4_events      ``+test=r4_events +seed=11``   R4
 rounding       ``+test=rounding``             ECO 1
-overflow       ``+test=overflow``             ECO 2
+interrupt      ``+test=interrupt``            ECO 2, 3
 ============== ============================== =======
 
+Run overflow stays in the bench but is not in the list, because run interrupt repeats it in full before its own
+steps.
+
 Run reset_start (``+test=reset_start``) is not in the list, because the sign-off takes at most twelve runs. It runs
 in the stand-alone build of Section 5 as the others do.
 
@@ -199,7 +206,7 @@ lies 1.51 (I) and 1.49 (Q) above the exact mean and the model within 0.01 of it,
 3.14 overflow
 -------------
 
-Case overflow ten times, for the sticky overflow flag of the interface document, Section 4.2. Each copy holds a frame
+This run is not in the run list (Section 3.15). Case overflow ten times, for the sticky overflow flag of the interface document, Section 4.2. Each copy holds a frame
 that clamps nothing and a frame in which cell 0 clamps exactly one result, the I part of bin 0 in stage 6, with
 ``SCALE.SHIFT`` at 0. The case generator checks both. One configuration serves every frame. The last beat of each
 clamping gate is held in the bench until every earlier cell has left, so that the clamp follows that beat by a fixed
@@ -215,8 +222,46 @@ kept, once with the flag clear before and once with it set) and in its second (f
 clean frame in between must leave the flag as it was. At the end, with the flag set, ``axil_rst_n`` alone must keep
 it and ``rst_n`` alone must clear it, with a STATUS read issued in the first cycle after each reset and one during the
 core reset.
+3.15 interrupt
+--------------
 
-3.15 reset_start
+Run interrupt covers the overflow interrupt and ``ID`` 0x4146_0102 of the interface document, Section 4.2. It first
+runs the ten loads of run overflow, which give the edge at which OVERFLOW is set after the held last beat and the
+edge at which a W1C acts. Eight further loads of case overflow follow, one step each. The loads of steps 4 and 5 end
+in a beat without ``tuser``, which raises a stream error just before the clamp.
+
+The exact edges follow from ``irq`` being a register on ``axil_clk``. A flag or enable that changes at ``clk`` edge k
+moves ``irq`` at the first ``axil_clk`` edge after k. A W1C clears its flag at the first ``clk`` edge after its
+handshake, so ``irq`` falls two ``clk`` edges after the handshake. Every step also reads DONE, ERROR and OVERFLOW
+back. The steps are listed in the following table.
+
+==== ============ ================================================= ==============================================
+Step Enables      Events                                            ``irq``
+==== ============ ================================================= ==============================================
+1    IE_ERROR     Set on an ``axil_clk`` edge, W1C of OVERFLOW      Rises and falls at the exact edges
+2    none         Set, frame done, IE_ERROR written 1 and then 0    Low through both flags, then rises and falls
+                                                                    at the exact edges
+3    IE_DONE      Set, frame done, W1C of OVERFLOW, W1C of DONE     Low after the set, high after the frame done
+                                                                    and the first W1C, falls at the exact edge
+4    IE_ERROR     Stream error, set, W1C of ERROR, W1C of OVERFLOW  High from the error, stays high after the
+                                                                    first W1C, falls at the exact edge
+5    IE_ERROR     Stream error, set, W1C of OVERFLOW, W1C of ERROR  As step 4
+6    IE_ERROR     Set between two ``axil_clk`` edges, flag kept     Rises at the exact edge
+7    IE_ERROR     W1C of OVERFLOW in the ``clk`` cycle of the set   Stays high, and OVERFLOW reads 1
+8    IE_ERROR     Set in the clear's second ``clk`` cycle           Falls and rises again at the exact edges, and
+                                                                    OVERFLOW reads 1
+==== ============ ================================================= ==============================================
+
+The stream then drains with OVERFLOW set, so ``irq`` is high under IE_ERROR alone. ``axil_rst_n`` is asserted alone.
+``irq`` must fall at the third ``axil_clk`` edge after the pin falls, OVERFLOW must read 1 in the first cycle after
+the release and CTRL its reset value, and ``irq`` must stay low until IE_ERROR is written again, when it rises at the
+exact edge. ``rst_n`` is then asserted alone. It takes effect at the second ``clk`` edge after the pin falls
+(integration notes, Section 3), and ``irq`` must fall at the first ``axil_clk`` edge after that and stay low, with
+IE_ERROR kept and the flags reading 0. ``ID`` is read after the register reset.
+
+The run fails on a design that raises ``irq`` from DONE and ERROR only (revisions 1.0 and 1.1).
+
+3.16 reset_start
 ----------------
 
 A frame start meets a register reset, for the rule of the datasheet, Section 10.2, that no new frame starts after the
@@ -264,8 +309,9 @@ Requests                                        Runs
 =============================================== ==================================
 Read and write of one register in one cycle     registers
 Write-one-to-clear and a set of one flag        r4_events
-Write-one-to-clear and a saturation             overflow
-Write-one-to-clear of several flags together    r4_events, stream_error, overflow
+Write-one-to-clear and a saturation             interrupt
+Write-one-to-clear of several flags together    r4_events, stream_error, interrupt
+Write-one-to-clear of ``OVERFLOW`` alone        interrupt
 Commit and a frame start in one ``clk`` cycle   r2_commit
 Two commits before a frame start                r1_frames, registers, r2_commit
 Write to a working register after a commit      r1_frames
diff --git a/tb/afft_tb.sv b/tb/afft_tb.sv
index 1aa7156..712400d 100644
--- a/tb/afft_tb.sv
+++ b/tb/afft_tb.sv
@@ -28,7 +28,7 @@ module afft_tb;
     localparam logic [31:0] STATUS_PENDING  = 32'h0000_0008;
     localparam logic [31:0] STATUS_OVERFLOW = 32'h0000_0010;
 
-    localparam logic [31:0] ID_VALUE        = 32'h4146_0101;
+    localparam logic [31:0] ID_VALUE        = 32'h4146_0102;
 
     // ========================================================================
     // Stream geometry and vector layout
@@ -123,7 +123,7 @@ module afft_tb;
     localparam int MAX_IN_BEATS  = 1 << 17;
     localparam int MAX_OUT_BEATS = 1 << 17;
     localparam int MAX_FRAMES    = 512;
-    localparam int MAX_SEGMENTS  = 16;
+    localparam int MAX_SEGMENTS  = 32;
     localparam int MAX_CELLS     = MAX_OUT_BEATS / BEATS_PER_CELL;
 
     // Clock edges allowed for the start or end of a reset to reach the outputs and flags, one more than the
@@ -600,7 +600,9 @@ module afft_tb;
     bit  busy_known;
     int  overflow_checks;
     bit  overflow_known;
+    bit  expect_overflow;
     int  overflow_change_cycle;
+    int  overflow_clear_cycle;
     logic [31:0] ctrl_shadow;
 
     function automatic void flags_changed();
@@ -608,7 +610,31 @@ module afft_tb;
     endfunction
 
     function automatic bit expected_irq();
-        return (expect_done && ctrl_shadow[8]) || (expect_error && ctrl_shadow[9]);
+        return (expect_done && ctrl_shadow[8]) || ((expect_error || expect_overflow) && ctrl_shadow[9]);
+    endfunction
+
+    // While OVERFLOW is unknown and IE_ERROR is set, irq is known only when another term holds it high
+    function automatic bit irq_known();
+        return overflow_known || !ctrl_shadow[9] || expect_error || (expect_done && ctrl_shadow[8]);
+    endfunction
+
+    // OVERFLOW is sticky, so a 1 read after the last W1C of it holds until the next one. A 0 holds only while
+    // no gate is in the block to clamp.
+    function automatic void learn_overflow(bit value, int handshake_cycle);
+        if (handshake_cycle < overflow_change_cycle + 4 ||
+            (overflow_clear_cycle >= 0 && handshake_cycle < overflow_clear_cycle + 4))
+            return;
+        if (value && !(overflow_known && expect_overflow)) begin
+            overflow_known        = 1'b1;
+            expect_overflow       = 1'b1;
+            overflow_change_cycle = handshake_cycle;
+            flags_changed();
+        end else if (!value && !overflow_known && busy_known && busy_gates == 0 &&
+                     busy_change_cycle < handshake_cycle - SETTLE_CYCLES) begin
+            overflow_known        = 1'b1;
+            expect_overflow       = 1'b0;
+            overflow_change_cycle = handshake_cycle;
+        end
     endfunction
 
     // ========================================================================
@@ -892,6 +918,12 @@ module afft_tb;
                 expect_done = 1'b0;
             if (data[2])
                 expect_error = 1'b0;
+            if (data[4]) begin
+                overflow_known        = busy_known && busy_gates == 0;
+                expect_overflow       = 1'b0;
+                overflow_change_cycle = clk_cycle;
+                overflow_clear_cycle  = clk_cycle;
+            end
             flags_changed();
         end
     endfunction
@@ -921,12 +953,14 @@ module afft_tb;
             fail($sformatf("STATUS read 0x%08h: reserved bits [31:5] are not 0", data));
         if (!status_model_on)
             return;
-        // Only run overflow knows which cells clamp, so elsewhere OVERFLOW is known to be 0 only until a gate starts
+        // Only runs overflow and interrupt know which cells clamp. Elsewhere OVERFLOW is known to be 0 until a gate
+        // starts, and to be 1 from a read of 1 until it is cleared.
         if (overflow_known && overflow_change_cycle < handshake_cycle - SETTLE_CYCLES) begin
             overflow_checks++;
-            if (data[4] !== 1'b0)
-                fail("STATUS.OVERFLOW reads 1, though no gate has started since reset");
+            if (data[4] !== expect_overflow)
+                fail($sformatf("STATUS.OVERFLOW reads %0b, expected %0b", data[4], expect_overflow));
         end
+        learn_overflow(data[4], handshake_cycle);
         if (flag_change_cycle < handshake_cycle - SETTLE_CYCLES) begin
             flag_checks++;
             if (data[1] !== expect_done)
@@ -1235,7 +1269,8 @@ module afft_tb;
                 if (pred_gate_start[index]) begin
                     busy_gates++;
                     busy_change_cycle = clk_cycle;
-                    overflow_known    = 1'b0;
+                    if (!expect_overflow)
+                        overflow_known = 1'b0;
                 end
             end
             if (index >= 0 && pred_error[index]) begin
@@ -1542,10 +1577,11 @@ module afft_tb;
                 last_irq_fall = clk_cycle - 1;
             irq_sample = irq;
         end
-        if (register_up && irq_model_on && status_model_on && core_up &&
+        if (register_up && irq_model_on && status_model_on && core_up && irq_known() &&
             clk_cycle - flag_change_cycle > SETTLE_CYCLES && irq !== expected_irq())
-            fail($sformatf("irq is %b; DONE %0b ERROR %0b IE_DONE %0b IE_ERROR %0b give %0b", irq, expect_done,
-                           expect_error, ctrl_shadow[8], ctrl_shadow[9], expected_irq()));
+            fail($sformatf("irq is %b; DONE %0b ERROR %0b OVERFLOW %0b IE_DONE %0b IE_ERROR %0b give %0b", irq,
+                           expect_done, expect_error, expect_overflow, ctrl_shadow[8], ctrl_shadow[9],
+                           expected_irq()));
     end
 
     // ========================================================================
@@ -1669,7 +1705,9 @@ module afft_tb;
         busy_known          = 1'b1;
         overflow_checks     = 0;
         overflow_known      = 1'b1;
+        expect_overflow     = 1'b0;
         overflow_change_cycle = 0;
+        overflow_clear_cycle  = -1;
         for (int i = 0; i < MAX_FRAMES; i++) begin
             pending_kept[i]      = 1'b0;
             enable_pause[i]      = 1'b0;
@@ -1776,7 +1814,7 @@ module afft_tb;
                        out_index - out_segment_base, out_mismatches));
         if (status_model_on && busy_known && status[0] !== 1'b0 && busy_gates == 0)
             fail("STATUS.BUSY is 1 after every accepted gate has left");
-        if (irq !== expected_irq() && status_model_on)
+        if (irq !== expected_irq() && irq_known() && status_model_on)
             fail($sformatf("irq %b at the end, expected %b", irq, expected_irq()));
         note($sformatf("%0d register writes and %0d reads; STATUS reads checked for DONE and ERROR %0d, PENDING %0d, BUSY %0d, OVERFLOW %0d times",
                        write_count, read_count, flag_checks, pending_checks, busy_checks, overflow_checks));
@@ -1860,6 +1898,7 @@ module afft_tb;
             seen        = is_error ? error_events : done_events;
             event_cycle = is_error ? last_error_cycle : last_done_cycle;
             other_high  = is_error ? expect_done && ctrl_shadow[8] : expect_error && ctrl_shadow[9];
+            other_high |= ctrl_shadow[9] && (expect_overflow || !overflow_known);
             repeat (SETTLE_CYCLES + 4) @(posedge clk);
             if (ctrl_shadow[is_error ? 9 : 8]) begin
                 if (irq !== 1'b1 || (!other_high && last_irq_rise < event_cycle))
@@ -1880,7 +1919,7 @@ module afft_tb;
             if ((is_error ? error_events : done_events) == seen) begin
                 if ((status & bit_mask) != 0)
                     fail($sformatf("W1C did not clear STATUS.%s", name));
-                if (irq !== expected_irq())
+                if (irq !== expected_irq() && irq_known())
                     fail($sformatf("irq is %b after %s was cleared, expected %b", irq, name, expected_irq()));
             end
         end
@@ -1940,8 +1979,9 @@ module afft_tb;
         register_read(STATUS_ADDR, status);
         if (status[2:1] !== 2'b00)
             fail($sformatf("DONE and ERROR read %b after one W1C of both", status[2:1]));
-        if (irq !== 1'b0)
-            fail("irq stays high after DONE and ERROR were cleared");
+        if (irq !== (status[4] && ctrl_shadow[9]))
+            fail($sformatf("irq is %b after DONE and ERROR were cleared, with OVERFLOW %b and IE_ERROR %b", irq,
+                           status[4], ctrl_shadow[9]));
     endtask
 
     // Every later frame's set goes in after a scratch set was committed, and scratch values follow its commit
@@ -2042,6 +2082,7 @@ module afft_tb;
         busy_change_cycle     = settle_cycle;
         flag_change_cycle     = settle_cycle;
         overflow_known        = 1'b1;
+        expect_overflow       = 1'b0;
         overflow_change_cycle = settle_cycle;
     endfunction
 
@@ -2821,7 +2862,7 @@ module afft_tb;
         register_check(STATUS_ADDR);
         repeat (SETTLE_CYCLES + 4) @(posedge clk);
         if (irq !== 1'b0)
-            fail("irq is high with DONE and ERROR clear");
+            fail("irq is high with DONE, ERROR and OVERFLOW clear");
         register_write(CTRL_ADDR, 32'h0);
         for (int i = 0; i < 32; i++)
             register_check(12'(4 * i));
@@ -3040,6 +3081,8 @@ module afft_tb;
         int          fall_before;
         int          accepted_before;
         bit          ok;
+        logic [31:0] status;
+        int          read_handshake;
 
         name     = flag == R4_DONE ? "DONE" : "ERROR";
         bit_mask = flag == R4_DONE ? STATUS_DONE : STATUS_ERROR;
@@ -3051,8 +3094,10 @@ module afft_tb;
         if (step < 2) begin
             axil_write(STATUS_ADDR, bit_mask, 4'hF, ORDER_TOGETHER, 0, 0, ok);
             repeat (8) @(posedge clk);
-            if (irq !== 1'b0)
-                fail($sformatf("irq is high with only IE_%s set and %s cleared", name, name));
+            axil_read(STATUS_ADDR, 0, status, ok, read_handshake);
+            if (irq !== (flag == R4_ERROR && status[4]))
+                fail($sformatf("irq is %b with only IE_%s set, %s cleared and OVERFLOW %b", irq, name, name,
+                               status[4]));
             target = clk_cycle + 6;
             if (is_axil_edge(target) != (step == 0))
                 target++;
@@ -3212,8 +3257,9 @@ module afft_tb;
         register_read(STATUS_ADDR, status);
         if (status[2:1] !== 2'b00)
             fail($sformatf("DONE and ERROR read %b after one W1C of both", status[2:1]));
-        if (irq !== 1'b0)
-            fail("irq is high after DONE and ERROR were cleared");
+        if (irq !== (status[4] && ctrl_shadow[9]))
+            fail($sformatf("irq is %b after DONE and ERROR were cleared, with OVERFLOW %b and IE_ERROR %b", irq,
+                           status[4], ctrl_shadow[9]));
 
         ready_mode = READY_ALWAYS;
         wait_output_end(watchdog_limit);
@@ -3241,6 +3287,7 @@ module afft_tb;
     int overflow_low;       // edges from the last beat to a read handshake that still reads 0
     int overflow_high;      // and that reads 1
     int overflow_latency;   // edges from the last beat to the edge at which the set acts
+    int overflow_meeting_handshake;
 
     task automatic overflow_expect(input bit value, input string when);
         logic [31:0] status;
@@ -3427,7 +3474,8 @@ module afft_tb;
         while (clk_cycle < raise)
             @(posedge axil_clk);
         axil_write(STATUS_ADDR, STATUS_OVERFLOW, 4'hF, ORDER_TOGETHER, 0, 0, ok);
-        handshake = write_handshake_cycle;
+        handshake                  = write_handshake_cycle;
+        overflow_meeting_handshake = handshake;
         overflow_wait_set();
         actual = in_accept_cycle[overflow_beat] + overflow_latency - (handshake + overflow_clear);
         note($sformatf("OVERFLOW %0s before, set at edge %0d, W1C handshake at %0d: set %0d clk cycles after the clear's first",
@@ -3447,17 +3495,296 @@ module afft_tb;
         overflow_expect(1'b1, "after a frame that clamps");
     endtask
 
-    // Register reset alone, then core reset alone, each with a read in the first cycle after it
-    task automatic overflow_resets();
+    // ------------------------------------------------------------------------
+    // Overflow interrupt
+    // ------------------------------------------------------------------------
+
+    // Steps of run interrupt, one clamping load each. Steps 3 and 4 add a beat without tuser after the clamping
+    // gate for a stream error, and steps 5 to 7 leave OVERFLOW set for the next.
+    localparam int IRQ_RISE_EVEN    = 0;
+    localparam int IRQ_MASKED       = 1;
+    localparam int IRQ_DONE_ONLY    = 2;
+    localparam int IRQ_ERROR_FIRST  = 3;
+    localparam int IRQ_ERROR_HOLDS  = 4;
+    localparam int IRQ_RISE_ODD     = 5;
+    localparam int IRQ_MEET_KEPT    = 6;
+    localparam int IRQ_MEET_SECOND  = 7;
+    localparam int INTERRUPT_STEPS  = 8;
+
+    localparam logic [31:0] STATUS_FLAGS = STATUS_DONE | STATUS_ERROR | STATUS_OVERFLOW;
+
+    int interrupt_junk [INTERRUPT_STEPS];
+
+    function automatic bit interrupt_needs_error(int step);
+        return step == IRQ_ERROR_FIRST || step == IRQ_ERROR_HOLDS;
+    endfunction
+
+    function automatic string interrupt_step_name(int step);
+        case (step)
+            IRQ_RISE_EVEN:   return "rise on an axil_clk edge";
+            IRQ_MASKED:      return "no enable";
+            IRQ_DONE_ONLY:   return "IE_DONE alone";
+            IRQ_ERROR_FIRST: return "ERROR cleared first";
+            IRQ_ERROR_HOLDS: return "OVERFLOW cleared under ERROR";
+            IRQ_RISE_ODD:    return "rise between axil_clk edges";
+            IRQ_MEET_KEPT:   return "W1C meets the set";
+            default:         return "set in the clear's second cycle";
+        endcase
+    endfunction
+
+    // A flag or enable that changes at clk edge k reaches the irq register at the first axil_clk edge after k
+    function automatic int axil_edge_after(int edge_number);
+        return edge_number + (is_axil_edge(edge_number) ? 2 : 1);
+    endfunction
+
+    function automatic void irq_marks_clear();
+        last_irq_rise = -1;
+        last_irq_fall = -1;
+    endfunction
+
+    // The level is checked too, unless irq has changed back since
+    function automatic void irq_expect_edge(bit rising, int expected, string when);
+        int seen;
+        int back;
+        seen = rising ? last_irq_rise : last_irq_fall;
+        back = rising ? last_irq_fall : last_irq_rise;
+        if (seen < 0)
+            fail($sformatf("irq did not %s %s, expected at edge %0d", rising ? "rise" : "fall", when, expected));
+        else if (seen != expected || (back <= seen && irq !== rising))
+            fail($sformatf("irq %s at edge %0d %s and is %b, expected at edge %0d", rising ? "rose" : "fell", seen,
+                           when, irq, expected));
+        else
+            note($sformatf("irq %s at edge %0d %s", rising ? "rose" : "fell", seen, when));
+    endfunction
+
+    // irq has not left value since the marks were cleared
+    function automatic void irq_expect_steady(bit value, string when);
+        if (irq !== value || (value ? last_irq_fall : last_irq_rise) >= 0)
+            fail($sformatf("irq is %b %s, last rise at edge %0d and fall at %0d; it must stay %b", irq, when,
+                           last_irq_rise, last_irq_fall, value));
+    endfunction
+
+    task automatic interrupt_status(input logic [31:0] expected, input string when);
+        logic [31:0] status;
+        bit          ok;
+        int          handshake;
+        axil_read(STATUS_ADDR, 0, status, ok, handshake);
+        if (!ok || (status & STATUS_FLAGS) !== expected)
+            fail($sformatf("STATUS reads 0x%08h %s; DONE, ERROR and OVERFLOW must read %b, %b and %b", status, when,
+                           expected[1], expected[2], expected[4]));
+    endtask
+
+    task automatic interrupt_ctrl(input logic [31:0] enables, output int handshake);
+        bit ok;
+        irq_marks_clear();
+        axil_write(CTRL_ADDR, CTRL_ENABLE | enables, 4'hF, ORDER_TOGETHER, 0, 0, ok);
+        handshake = write_handshake_cycle;
+        repeat (SETTLE_CYCLES) @(posedge clk);
+    endtask
+
+    task automatic interrupt_w1c(input logic [31:0] bits, output int handshake);
+        irq_marks_clear();
+        overflow_w1c(bits, 4'hF);
+        handshake = write_handshake_cycle;
+        repeat (SETTLE_CYCLES) @(posedge clk);
+        if ((bits & STATUS_OVERFLOW) != 0)
+            overflow_state = 1'b0;
+    endtask
+
+    // The step's enables, with DONE and ERROR cleared and OVERFLOW cleared or kept, once the clean frame has left
+    task automatic interrupt_setup(input logic [31:0] enables, input bit keep_overflow);
+        int handshake;
+        interrupt_ctrl(enables, handshake);
+        interrupt_w1c(keep_overflow ? STATUS_DONE | STATUS_ERROR : STATUS_FLAGS, handshake);
+        interrupt_status(overflow_state ? STATUS_OVERFLOW : 32'h0, "before the clamp");
+        if (irq !== (overflow_state && enables[9]))
+            fail($sformatf("irq is %b before the clamp, with OVERFLOW %b, DONE and ERROR clear and CTRL 0x%08h", irq,
+                           overflow_state, ctrl_shadow));
+    endtask
+
+    // Presents the held last beat so that the set acts on an axil_clk edge (parity 0), between two (1) or at
+    // either (-1), and returns the edge of the set
+    task automatic interrupt_clamp(input int parity, output int set_edge);
+        int target;
+        target = clk_cycle + 8;
+        if (parity >= 0 && is_axil_edge(target + overflow_latency) != (parity == 0))
+            target++;
+        schedule_go_edge = target - 1;
+        overflow_wait_set();
+        set_edge = in_accept_cycle[overflow_beat] + overflow_latency;
+        if (in_accept_cycle[overflow_beat] != target)
+            fail($sformatf("last beat of the clamping gate accepted at edge %0d, planned %0d",
+                           in_accept_cycle[overflow_beat], target));
+        overflow_state = 1'b1;
+    endtask
+
+    task automatic interrupt_wait_done(input int segment, output int done_edge);
+        int last;
+        last = segment_out_base[segment] + segment_out_count[segment] - 1;
+        while (out_index <= last)
+            @(posedge clk);
+        done_edge = out_accept_cycle[last];
+        repeat (SETTLE_CYCLES) @(posedge clk);
+    endtask
+
+    // OVERFLOW alone under IE_ERROR, then optionally a W1C of it with ERROR clear
+    task automatic interrupt_rise(input int segment, input int parity, input bit leave_set);
+        int set_edge;
+        int handshake;
+        overflow_wait_ready(segment);
+        interrupt_setup(CTRL_IE_ERROR, 1'b0);
+        irq_marks_clear();
+        interrupt_clamp(parity, set_edge);
+        irq_expect_edge(1'b1, axil_edge_after(set_edge), $sformatf("after OVERFLOW was set at edge %0d under IE_ERROR",
+                                                                   set_edge));
+        interrupt_status(STATUS_OVERFLOW, "after a clamp under IE_ERROR");
+        if (leave_set)
+            return;
+        interrupt_w1c(STATUS_OVERFLOW, handshake);
+        irq_expect_edge(1'b0, axil_edge_after(handshake + 1),
+                        $sformatf("after a W1C of OVERFLOW at edge %0d with ERROR clear", handshake));
+        interrupt_status(32'h0, "after a W1C of OVERFLOW");
+    endtask
+
+    // No interrupt enabled through the clamp and the frame done, then IE_ERROR set and cleared
+    task automatic interrupt_masked(input int segment);
+        int set_edge;
+        int done_edge;
+        int handshake;
+        overflow_wait_ready(segment);
+        interrupt_setup(32'h0, 1'b0);
+        irq_marks_clear();
+        interrupt_clamp(-1, set_edge);
+        interrupt_status(STATUS_OVERFLOW, "after a clamp with IE_DONE and IE_ERROR clear");
+        interrupt_wait_done(segment, done_edge);
+        irq_expect_steady(1'b0, "after OVERFLOW and then DONE were set with IE_DONE and IE_ERROR clear");
+        interrupt_status(STATUS_DONE | STATUS_OVERFLOW, "after the clamping frame with no interrupt enabled");
+        interrupt_ctrl(CTRL_IE_ERROR, handshake);
+        irq_expect_edge(1'b1, axil_edge_after(handshake),
+                        $sformatf("after IE_ERROR was set at edge %0d with OVERFLOW set", handshake));
+        interrupt_ctrl(32'h0, handshake);
+        irq_expect_edge(1'b0, axil_edge_after(handshake), $sformatf("after IE_ERROR was cleared at edge %0d", handshake));
+    endtask
+
+    // IE_DONE alone: the clamp leaves irq low, the frame done raises it, and a W1C of OVERFLOW leaves it high
+    task automatic interrupt_done_only(input int segment);
+        int set_edge;
+        int done_edge;
+        int handshake;
+        overflow_wait_ready(segment);
+        interrupt_setup(CTRL_IE_DONE, 1'b0);
+        irq_marks_clear();
+        interrupt_clamp(-1, set_edge);
+        irq_expect_steady(1'b0, "after a clamp with IE_DONE set and IE_ERROR clear");
+        interrupt_wait_done(segment, done_edge);
+        if (irq !== 1'b1 || last_irq_rise <= done_edge || last_irq_fall >= 0)
+            fail($sformatf("irq is %b after the frame done at edge %0d under IE_DONE, last rise at edge %0d", irq,
+                           done_edge, last_irq_rise));
+        else
+            note($sformatf("frame done at edge %0d, irq rose at edge %0d under IE_DONE", done_edge, last_irq_rise));
+        interrupt_status(STATUS_DONE | STATUS_OVERFLOW, "after the clamping frame under IE_DONE");
+        interrupt_w1c(STATUS_OVERFLOW, handshake);
+        irq_expect_steady(1'b1, "after a W1C of OVERFLOW alone, with DONE and IE_DONE set");
+        interrupt_status(STATUS_DONE, "after a W1C of OVERFLOW");
+        interrupt_w1c(STATUS_DONE, handshake);
+        irq_expect_edge(1'b0, axil_edge_after(handshake + 1), $sformatf("after a W1C of DONE at edge %0d", handshake));
+    endtask
+
+    // A stream error just after the clamping gate's last beat, so that ERROR and OVERFLOW are both set under
+    // IE_ERROR, and a W1C of each in turn
+    task automatic interrupt_with_error(input int segment, input int step, input bit overflow_first);
+        int          set_edge;
+        int          error_edge;
+        int          handshake;
+        logic [31:0] first;
+        logic [31:0] second;
+        string       first_name;
+        string       second_name;
+        overflow_wait_ready(segment);
+        interrupt_setup(CTRL_IE_ERROR, 1'b0);
+        irq_marks_clear();
+        interrupt_clamp(-1, set_edge);
+        error_edge = in_accept_cycle[interrupt_junk[step]];
+        if (error_edge < 0 || error_edge >= set_edge)
+            fail($sformatf("the beat without tuser was accepted at edge %0d, not before the set at edge %0d", error_edge,
+                           set_edge));
+        if (irq !== 1'b1 || last_irq_rise <= error_edge || last_irq_fall >= 0)
+            fail($sformatf("irq is %b after a stream error at edge %0d and OVERFLOW set at edge %0d, last rise at edge %0d and fall at %0d",
+                           irq, error_edge, set_edge, last_irq_rise, last_irq_fall));
+        interrupt_status(STATUS_ERROR | STATUS_OVERFLOW, "after a stream error and a clamp");
+
+        first       = overflow_first ? STATUS_OVERFLOW : STATUS_ERROR;
+        second      = overflow_first ? STATUS_ERROR : STATUS_OVERFLOW;
+        first_name  = overflow_first ? "OVERFLOW" : "ERROR";
+        second_name = overflow_first ? "ERROR" : "OVERFLOW";
+        interrupt_w1c(first, handshake);
+        irq_expect_steady(1'b1, $sformatf("after a W1C of %s alone, with %s and IE_ERROR set", first_name,
+                                          second_name));
+        interrupt_status(second, $sformatf("after a W1C of %s", first_name));
+        interrupt_w1c(second, handshake);
+        irq_expect_edge(1'b0, axil_edge_after(handshake + 1),
+                        $sformatf("after a W1C of %s at edge %0d with %s clear", second_name, handshake, first_name));
+        interrupt_status(32'h0, "after both W1C");
+    endtask
+
+    // A W1C of OVERFLOW, set before under IE_ERROR, meets the next set. The clear acts at the first clk edge
+    // after the handshake, and the flag drops only when the set comes later.
+    task automatic interrupt_meeting(input int segment, input int delta);
+        int handshake;
+        int clear_edge;
+        int set_edge;
+        irq_marks_clear();
+        overflow_meeting(segment, delta, 1'b1);
+        handshake  = overflow_meeting_handshake;
+        clear_edge = handshake + 1;
+        set_edge   = in_accept_cycle[overflow_beat] + overflow_latency;
+        if (set_edge == clear_edge) begin
+            irq_expect_steady(1'b1, $sformatf("after a W1C of OVERFLOW at edge %0d met its set at edge %0d",
+                                              handshake, set_edge));
+        end else if (set_edge > clear_edge && axil_edge_after(clear_edge) <= set_edge) begin
+            irq_expect_edge(1'b0, axil_edge_after(clear_edge),
+                            $sformatf("after a W1C of OVERFLOW at edge %0d, before the set at edge %0d", handshake,
+                                      set_edge));
+            irq_expect_edge(1'b1, axil_edge_after(set_edge), $sformatf("after the set at edge %0d", set_edge));
+        end else begin
+            fail($sformatf("the meeting put the set at edge %0d and the clear at %0d, a case this step does not plan",
+                           set_edge, clear_edge));
+        end
+    endtask
+
+    task automatic interrupt_step(input int segment, input int step);
+        case (step)
+            IRQ_RISE_EVEN:   interrupt_rise(segment, 0, 1'b0);
+            IRQ_MASKED:      interrupt_masked(segment);
+            IRQ_DONE_ONLY:   interrupt_done_only(segment);
+            IRQ_ERROR_FIRST: interrupt_with_error(segment, step, 1'b0);
+            IRQ_ERROR_HOLDS: interrupt_with_error(segment, step, 1'b1);
+            IRQ_RISE_ODD:    interrupt_rise(segment, 1, 1'b1);
+            IRQ_MEET_KEPT:   interrupt_meeting(segment, 0);
+            default:         interrupt_meeting(segment, 1);
+        endcase
+    endtask
+
+    // Register reset alone, then core reset alone, each with a read in the first cycle after it. Run interrupt
+    // enters each with irq high from OVERFLOW under IE_ERROR.
+    task automatic overflow_resets(input bit with_interrupt);
         logic [31:0] status;
         bit          ok;
         int          handshake;
+        int          pin_edge;
 
         phase = "overflow register reset";
+        if (with_interrupt && irq !== 1'b1)
+            fail("irq is low before the register reset, with OVERFLOW and IE_ERROR set");
         @(posedge axil_clk);
+        pin_edge = clk_cycle;
         drive_point();
         axil_rst_n = 1'b0;
+        irq_marks_clear();
         repeat (8) @(posedge axil_clk);
+        if (with_interrupt)
+            irq_expect_edge(1'b0, pin_edge + 2 * REGISTER_RESET_ACT_EDGES, $sformatf("after axil_rst_n fell after edge %0d", pin_edge));
+        irq_marks_clear();
         shadow_reset();
         drive_point();
         axil_rst_n = 1'b1;
@@ -3469,18 +3796,40 @@ module afft_tb;
             note("OVERFLOW kept through a register reset");
         axil_read(ID_ADDR, 0, status, ok, handshake);
         check_read(ID_ADDR, status, handshake);
+        note($sformatf("ID reads 0x%08h", status));
+
+        // OVERFLOW is kept and IE_ERROR is reset, so irq stays low until IE_ERROR is set again
+        if (with_interrupt) begin
+            axil_read(CTRL_ADDR, 0, status, ok, handshake);
+            check_read(CTRL_ADDR, status, handshake);
+            repeat (SETTLE_CYCLES) @(posedge clk);
+            irq_expect_steady(1'b0, "after the register reset, with OVERFLOW kept and IE_ERROR reset");
+            interrupt_ctrl(CTRL_IE_ERROR, handshake);
+            irq_expect_edge(1'b1, axil_edge_after(handshake),
+                            "when IE_ERROR was set again with OVERFLOW kept through the register reset");
+        end
 
         phase = "overflow core reset";
         @(posedge clk);
+        pin_edge = clk_cycle;
         drive_point();
         rst_n = 1'b0;
         input_epoch++;
+        irq_marks_clear();
         while (core_low_edges <= RESET_EDGES + 2)
             @(posedge clk);
+        if (with_interrupt)
+            irq_expect_edge(1'b0, axil_edge_after(pin_edge + 2),
+                            $sformatf("after rst_n fell after edge %0d and cleared OVERFLOW", pin_edge));
+        irq_marks_clear();
         axil_read(STATUS_ADDR, 0, status, ok, handshake);
         check_read(STATUS_ADDR, status, handshake);
         if (status[4] !== 1'b0 || status[2:1] !== 2'b00)
             fail($sformatf("STATUS reads 0x%08h during a core reset, OVERFLOW, DONE and ERROR must be 0", status));
+        if (with_interrupt) begin
+            axil_read(CTRL_ADDR, 0, status, ok, handshake);
+            check_read(CTRL_ADDR, status, handshake);
+        end
         @(posedge axil_clk);
         drive_point();
         rst_n = 1'b1;
@@ -3490,27 +3839,41 @@ module afft_tb;
             fail($sformatf("STATUS reads 0x%08h in the first cycle after a core reset, OVERFLOW must be 0", status));
         else
             note("OVERFLOW cleared by a core reset");
+        if (with_interrupt) begin
+            repeat (SETTLE_CYCLES + 4) @(posedge clk);
+            irq_expect_steady(1'b0, "during and after the core reset, with IE_ERROR kept and the flags cleared");
+        end
     endtask
 
-    task automatic test_overflow();
+    // Run interrupt adds its steps after the loads of run overflow, which find the timing that the steps use
+    task automatic test_overflow(input bit with_interrupt);
         int first_segment;
         int segment;
         int meeting;
         int frame_end;
+        int loads;
+        int step;
 
         // Each load is a clean frame and a frame whose cell 0 clamps once, and one configuration serves every frame
         first_segment = segment_count;
-        for (int k = 0; k < OVERFLOW_LOADS; k++)
+        loads         = OVERFLOW_LOADS + (with_interrupt ? INTERRUPT_STEPS : 0);
+        for (int k = 0; k < loads; k++) begin
             if (load_case("overflow") < 0)
                 return;
-        if (frame_total != 2 * OVERFLOW_LOADS) begin
+            if (k >= OVERFLOW_LOADS)
+                interrupt_junk[k - OVERFLOW_LOADS] = interrupt_needs_error(k - OVERFLOW_LOADS) ? append_junk_beat() : -1;
+        end
+        if (frame_total != 2 * loads) begin
             fail("this test needs an overflow case of two frames");
             return;
         end
         plan_stream(first_segment, segment_count);
         if (error_count > 0)
             return;
-        for (int k = 0; k < OVERFLOW_LOADS; k++) begin
+        for (int k = OVERFLOW_LOADS; k < loads; k++)
+            if (interrupt_junk[k - OVERFLOW_LOADS] >= 0 && !pred_error[interrupt_junk[k - OVERFLOW_LOADS]])
+                fail("the beat without tuser after a clamping frame does not raise a stream error");
+        for (int k = 0; k < loads; k++) begin
             segment = first_segment + k;
             scheduled_beat[segment_in_base[segment] + segment_in_count[segment] - 1] = 1'b1;
         end
@@ -3542,13 +3905,20 @@ module afft_tb;
 
         meeting          = 0;
         overflow_latency = -1;
-        for (int k = 1; k < OVERFLOW_LOADS; k++) begin
+        for (int k = 1; k < loads; k++) begin
             segment = first_segment + k;
             if (overflow_latency < 0 && overflow_high - overflow_low == 1) begin
                 overflow_latency = overflow_low;
                 note($sformatf("OVERFLOW set %0d edges after the last beat of a clamping gate", overflow_latency));
             end
-            if (overflow_latency < 0) begin
+            if (k >= OVERFLOW_LOADS) begin
+                step  = k - OVERFLOW_LOADS;
+                phase = $sformatf("interrupt %s", interrupt_step_name(step));
+                if (overflow_latency < 0)
+                    fail("the loads of run overflow did not find the edge at which OVERFLOW is set");
+                else
+                    interrupt_step(segment, step);
+            end else if (overflow_latency < 0) begin
                 phase = $sformatf("overflow calibration %0d", k);
                 overflow_search(segment);
             end else if (meeting < OVERFLOW_MEETINGS) begin
@@ -3567,7 +3937,7 @@ module afft_tb;
         phase = "overflow drain";
         wait_output_end(watchdog_limit);
         axil_acquire();
-        overflow_resets();
+        overflow_resets(with_interrupt);
         axil_release();
         final_checks();
     endtask
@@ -3607,7 +3977,8 @@ module afft_tb;
             "r3_r9":        test_r3_r9();
             "r4_events":    test_r4_events();
             "rounding":     test_rounding();
-            "overflow":     test_overflow();
+            "overflow":     test_overflow(1'b0);
+            "interrupt":    test_overflow(1'b1);
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
