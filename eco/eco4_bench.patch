diff --git a/tb/README.rst b/tb/README.rst
index 96e71cd..b0c565b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,7 +46,7 @@ The following protocol and status checks run throughout.
 * ``s_axis_tready`` and ``m_axis_tvalid`` are low during a core reset, and the AXI4-Lite ready and valid outputs and
   ``irq`` during a register reset, from the edge after the reset takes effect (Section 5).
 * Every read of a read-write register returns what the bench last wrote, masked to its fields. Unmapped addresses
-  and the reserved bits [31:5] of ``STATUS`` read 0, and ``ID`` reads 0x4146_0102.
+  and the reserved bits [31:6] of ``STATUS`` read 0, and ``ID`` reads 0x4146_0103.
 * ``STATUS`` DONE, ERROR, PENDING and BUSY, and ``irq``, follow the events that the bench expects, once no event
   has come for 16 ``clk`` cycles. ``irq`` is expected as ``(DONE and IE_DONE) or ((ERROR or OVERFLOW) and
   IE_ERROR)``. While OVERFLOW is unknown and IE_ERROR is set, ``irq`` is checked only where DONE or ERROR holds it
@@ -60,12 +60,17 @@ The following protocol and status checks run throughout.
   starts. The vectors do not say which cells clamp, so elsewhere the flag is known only from a STATUS read. Because
   it is sticky, a read of 1 holds until a W1C of it, and a read of 0 holds while no gate is in the block. Only runs
   overflow and interrupt follow the flag through every clamp.
+* ``STATUS.FRAMING`` is checked at every STATUS read of every run, also where a run leaves the other flags to its own
+  checks. The input rules mark each stream error whose beat has ``tlast`` against its position (datasheet, Section
+  9.2, first case), whatever its ``tuser``. The bench sets its flag when such a beat is accepted, clears it on a W1C
+  of ERROR and on a core reset, and keeps it through a register reset. A read is checked once the flag has not changed
+  for 16 ``clk`` cycles.
 
 3. Run List
 ===========
 
-The twelve runs are listed in the following table, with the review finding or late change that a run's case was
-written for. The sign-off takes at most twelve runs.
+The twelve runs of the design description are listed in the following table, with the review finding or late
+change that a run's case was written for.
 
 ============== ============================== =======
 Name           Plusargs                       Finding
@@ -75,17 +80,17 @@ workload       ``+test=workload``
 reset_core     ``+test=reset_core +seed=5``
 reset_axil     ``+test=reset_axil +seed=6``
 registers      ``+test=registers +seed=7``
-stream_error   ``+test=stream_error``
 r1_frames      ``+test=r1_frames``            R1
 r2_commit      ``+test=r2_commit +seed=9``    R2
 r3_r9          ``+test=r3_r9``                R3, R9
 r4_events      ``+test=r4_events +seed=11``   R4
 rounding       ``+test=rounding``             ECO 1
 interrupt      ``+test=interrupt``            ECO 2, 3
+framing        ``+test=framing``              ECO 4
 ============== ============================== =======
 
-Run overflow stays in the bench but is not in the list, because run interrupt repeats it in full before its own
-steps.
+Runs overflow and stream_error stay in the bench but are not in the list, because run interrupt repeats run
+overflow in full before its own steps, and run framing repeats run stream_error in full before its own.
 
 Run reset_start (``+test=reset_start``) is not in the list, because the sign-off takes at most twelve runs. It runs
 in the stand-alone build of Section 5 as the others do.
@@ -94,7 +99,8 @@ in the stand-alone build of Section 5 as the others do.
 ---------
 
 Case smoke at full rate with no stalls, and the status at the end of the run. This test is the default when no
-``+test`` is given. It is not in the run list, because stream_error and r4_events run case smoke at full rate as well.
+``+test`` is given. It is not in the run list, because runs framing (in its repeat of stream_error) and r4_events
+run case smoke at full rate as well.
 
 3.2 random
 ----------
@@ -261,7 +267,54 @@ IE_ERROR kept and the flags reading 0. ``ID`` is read after the register reset.
 
 The run fails on a design that raises ``irq`` from DONE and ERROR only (revisions 1.0 and 1.1).
 
-3.16 reset_start
+3.16 framing
+------------
+
+Run framing first repeats run stream_error in full, and then covers ``STATUS.FRAMING`` (bit 5), the cause of a
+stream error, and ``ID`` 0x4146_0103 of the interface document, Section 4.2. FRAMING must be set with ERROR by a
+beat whose ``tlast`` is against its position, whatever its ``tuser``, never by a beat discarded while the input
+hunts, and it must clear with ERROR under the rule of Section 5 of that document.
+
+A core reset alone is placed between the two parts. Case stream_error leaves OVERFLOW set, and with IE_ERROR that
+would hold ``irq`` high through the timing steps below, which need its rise. The reset also returns the input to
+hunting, as the plan of the framing stream assumes.
+
+The stream is built in the bench from cases smoke and workload. A frame cut at beat n holds the case's first n beats
+and its first configuration, then beat n with the ``tuser`` and ``tlast`` of the table below. The gates completed
+before the cut give the case's first output beats, and the frame has no frame done. The beat of each case is held
+until the case before has been read back and, after an error, ERROR has been cleared by a W1C, which must clear
+FRAMING as well. The cases are listed in stream order in the following table.
+
+==== ============================================================== ===== =======
+Case Beat that is checked                                           ERROR FRAMING
+==== ============================================================== ===== =======
+1    No ``tuser`` where a frame start is expected, after smoke      1     0
+2    ``tuser`` on beat 500 of smoke                                 1     0
+3    ``tuser`` on beat 0 of the second gate of workload             1     0
+4    ``tlast`` without ``tuser`` while the input hunts              0     0
+5    ``tlast`` on beat 300 of smoke                                 1     1
+6    No ``tlast`` on beat 1,023 of smoke                            1     1
+7    ``tuser`` and ``tlast`` on beat 700 of smoke                   1     1
+8    ``tlast`` without ``tuser`` where a frame start is expected,   1     1
+     after smoke
+==== ============================================================== ===== =======
+
+After case 5, a write of 1 to bit 5 alone and a W1C of ERROR without the strobe of byte 0 must leave both flags at 1.
+
+Five frame starts that carry ``tlast`` follow, each a framing error of the hunting input, for the steps of run
+r4_events (Section 3.12) on ERROR. Errors on an ``axil_clk`` edge and between two give the edge of the set from the
+delay of ``irq``, and a W1C of ERROR then meets a set in the clear's first ``clk`` cycle (both flags kept), in the
+``clk`` cycle before it (both cleared) and in its second ``clk`` cycle (both kept). FRAMING must read as ERROR after
+every step. With both flags set, ``axil_rst_n`` alone must keep them, read in the first cycle after the release, and
+``rst_n`` alone must clear them, read during the core reset and in the first cycle after it.
+
+``make eco4-framing`` runs the run on the revision's RTL, where it must pass, and on the RTL of afft_1024, which reads
+0 in bit 5 and 0x4146_0102 in ``ID``, where it must fail. ``make eco4-framing-mutants`` runs it on five copies of the
+revision's RTL with one change each, all of which must fail: FRAMING never set, set on every stream error, cleared
+for the whole clear strobe instead of its first ``clk`` cycle, set only when the beat's ``tuser`` is right, and set
+on a beat discarded while hunting.
+
+3.17 reset_start
 ----------------
 
 A frame start meets a register reset, for the rule of the datasheet, Section 10.2, that no new frame starts after the
@@ -308,9 +361,9 @@ The rows of the interface document's table of requests that meet are provoked by
 Requests                                        Runs
 =============================================== ==================================
 Read and write of one register in one cycle     registers
-Write-one-to-clear and a set of one flag        r4_events
+Write-one-to-clear and a set of one flag        r4_events, framing
 Write-one-to-clear and a saturation             interrupt
-Write-one-to-clear of several flags together    r4_events, stream_error, interrupt
+Write-one-to-clear of several flags together    r4_events, interrupt, framing
 Write-one-to-clear of ``OVERFLOW`` alone        interrupt
 Commit and a frame start in one ``clk`` cycle   r2_commit
 Two commits before a frame start                r1_frames, registers, r2_commit
@@ -320,7 +373,7 @@ Commit and write of ENABLE in one transfer      r2_commit, registers, every run
 ``rst_n`` and a beat on either stream           reset_core
 ``rst_n`` and a commit                          reset_core
 ``CTRL.ENABLE`` cleared during a frame          stalls
-Stream error on any beat                        stream_error, r4_events
+Stream error on any beat                        r4_events, framing
 =============================================== ==================================
 
 5. Conventions
diff --git a/tb/afft_tb.sv b/tb/afft_tb.sv
index 712400d..b671a43 100644
--- a/tb/afft_tb.sv
+++ b/tb/afft_tb.sv
@@ -27,8 +27,9 @@ module afft_tb;
     localparam logic [31:0] STATUS_ERROR    = 32'h0000_0004;
     localparam logic [31:0] STATUS_PENDING  = 32'h0000_0008;
     localparam logic [31:0] STATUS_OVERFLOW = 32'h0000_0010;
+    localparam logic [31:0] STATUS_FRAMING  = 32'h0000_0020;
 
-    localparam logic [31:0] ID_VALUE        = 32'h4146_0102;
+    localparam logic [31:0] ID_VALUE        = 32'h4146_0103;
 
     // ========================================================================
     // Stream geometry and vector layout
@@ -459,6 +460,7 @@ module afft_tb;
     bit pred_error       [MAX_IN_BEATS];
     bit pred_gate_start  [MAX_IN_BEATS];
     bit pred_gate_drop   [MAX_IN_BEATS];
+    bit pred_framing     [MAX_IN_BEATS];   // the error's beat has tlast against its position
 
     // Per frame
     int frame_start_beat [MAX_FRAMES];
@@ -507,9 +509,11 @@ module afft_tb;
             pred_error[i]      = 1'b0;
             pred_gate_start[i] = 1'b0;
             pred_gate_drop[i]  = 1'b0;
+            pred_framing[i]    = 1'b0;
             if (pred_state == HUNT && !user)
                 continue;
             if (starts != user || tlast != (pred_beat == BEATS_PER_GATE - 1)) begin
+                pred_framing[i] = tlast != (pred_beat == BEATS_PER_GATE - 1);
                 predict_error(i);
                 continue;
             end
@@ -603,12 +607,20 @@ module afft_tb;
     bit  expect_overflow;
     int  overflow_change_cycle;
     int  overflow_clear_cycle;
+    int  framing_checks;
+    bit  expect_framing;
+    int  framing_change_cycle;
     logic [31:0] ctrl_shadow;
 
     function automatic void flags_changed();
         flag_change_cycle = clk_cycle;
     endfunction
 
+    function automatic void framing_changed(bit value, int change_cycle);
+        expect_framing       = value;
+        framing_change_cycle = change_cycle;
+    endfunction
+
     function automatic bit expected_irq();
         return (expect_done && ctrl_shadow[8]) || ((expect_error || expect_overflow) && ctrl_shadow[9]);
     endfunction
@@ -924,6 +936,8 @@ module afft_tb;
                 overflow_change_cycle = clk_cycle;
                 overflow_clear_cycle  = clk_cycle;
             end
+            if (data[2])
+                framing_changed(1'b0, clk_cycle);
             flags_changed();
         end
     endfunction
@@ -949,8 +963,14 @@ module afft_tb;
                 fail($sformatf("ID read 0x%08h, expected 0x%08h", data, ID_VALUE));
             return;
         end
-        if (data[31:5] !== 27'h0)
-            fail($sformatf("STATUS read 0x%08h: reserved bits [31:5] are not 0", data));
+        if (data[31:6] !== 26'h0)
+            fail($sformatf("STATUS read 0x%08h: reserved bits [31:6] are not 0", data));
+        // FRAMING is known in every run, including those that leave the rest of STATUS to their own checks
+        if (framing_change_cycle < handshake_cycle - SETTLE_CYCLES) begin
+            framing_checks++;
+            if (data[5] !== expect_framing)
+                fail($sformatf("STATUS.FRAMING reads %0b, expected %0b", data[5], expect_framing));
+        end
         if (!status_model_on)
             return;
         // Only runs overflow and interrupt know which cells clamp. Elsewhere OVERFLOW is known to be 0 until a gate
@@ -1281,6 +1301,8 @@ module afft_tb;
                 expect_error     = 1'b1;
                 last_error_cycle = clk_cycle;
                 error_events++;
+                if (pred_framing[index])
+                    framing_changed(1'b1, clk_cycle);
                 flags_changed();
             end
         end
@@ -1708,6 +1730,9 @@ module afft_tb;
         expect_overflow     = 1'b0;
         overflow_change_cycle = 0;
         overflow_clear_cycle  = -1;
+        framing_checks      = 0;
+        expect_framing      = 1'b0;
+        framing_change_cycle = 0;
         for (int i = 0; i < MAX_FRAMES; i++) begin
             pending_kept[i]      = 1'b0;
             enable_pause[i]      = 1'b0;
@@ -1723,6 +1748,7 @@ module afft_tb;
             pred_error[i]      = 1'b0;
             pred_gate_start[i] = 1'b0;
             pred_gate_drop[i]  = 1'b0;
+            pred_framing[i]    = 1'b0;
         end
         for (int i = 0; i < MAX_IN_BEATS; i++)
             in_accept_cycle[i] = -1;
@@ -1818,6 +1844,7 @@ module afft_tb;
             fail($sformatf("irq %b at the end, expected %b", irq, expected_irq()));
         note($sformatf("%0d register writes and %0d reads; STATUS reads checked for DONE and ERROR %0d, PENDING %0d, BUSY %0d, OVERFLOW %0d times",
                        write_count, read_count, flag_checks, pending_checks, busy_checks, overflow_checks));
+        note($sformatf("STATUS reads checked for FRAMING %0d times", framing_checks));
     endtask
 
     // ========================================================================
@@ -2084,6 +2111,7 @@ module afft_tb;
         overflow_known        = 1'b1;
         expect_overflow       = 1'b0;
         overflow_change_cycle = settle_cycle;
+        framing_changed(1'b0, settle_cycle);
     endfunction
 
     task automatic test_reset_core();
@@ -3815,6 +3843,7 @@ module afft_tb;
         drive_point();
         rst_n = 1'b0;
         input_epoch++;
+        framing_changed(1'b0, clk_cycle + RESET_EDGES);
         irq_marks_clear();
         while (core_low_edges <= RESET_EDGES + 2)
             @(posedge clk);
@@ -3942,6 +3971,340 @@ module afft_tb;
         final_checks();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Framing cause
+    // ------------------------------------------------------------------------
+
+    // Cases of run framing in stream order, each released from a held beat and checked alone, with ERROR and
+    // FRAMING after the case's beat
+    localparam int FRAMING_CASES = 8;
+    localparam bit FRAMING_ERROR [FRAMING_CASES] = '{1, 1, 1, 0, 1, 1, 1, 1};
+    localparam bit FRAMING_CAUSE [FRAMING_CASES] = '{0, 0, 0, 0, 1, 1, 1, 1};
+
+    // Steps of run r4_events on framing errors, with both flags after each
+    localparam int FRAMING_STEPS = 5;
+    localparam bit FRAMING_STEP_KEPT [FRAMING_STEPS] = '{0, 1, 1, 0, 1};
+
+    int framing_held  [FRAMING_CASES];
+    int framing_event [FRAMING_CASES];
+    int framing_meet  [FRAMING_STEPS];
+
+    function automatic string framing_case_name(int number);
+        case (number)
+            0:       return "tuser missing at a frame start";
+            1:       return "tuser in the middle of a gate";
+            2:       return "tuser on beat 0 of the second gate";
+            3:       return "tlast while hunting";
+            4:       return "tlast early";
+            5:       return "tlast missing on beat 1,023";
+            6:       return "tuser and tlast in the middle of a gate";
+            default: return "tuser missing and tlast at a frame start";
+        endcase
+    endfunction
+
+    function automatic string framing_step_name(int step);
+        case (step)
+            0:       return "calibration on an axil_clk edge";
+            1:       return "calibration between axil_clk edges";
+            2:       return "set in the clear's first clk cycle";
+            3:       return "set in the clk cycle before the clear";
+            default: return "set in the clear's second clk cycle";
+        endcase
+    endfunction
+
+    function automatic int append_loose_beat(bit user, bit last);
+        int index;
+        index = append_junk_beat();
+        in_mem[index][129] = user;
+        in_mem[index][128] = last;
+        return index;
+    endfunction
+
+    // A frame with the source segment's first configuration and its beats up to cut, where beat cut takes the
+    // given tuser and tlast. The gates completed before the cut give the source's first output beats. Returns
+    // the new segment.
+    function automatic int append_cut_frame(int source, int cut, bit user, bit last);
+        int segment;
+        int kept;
+        kept = cut / BEATS_PER_GATE;
+        if (segment_count == MAX_SEGMENTS || frame_total == MAX_FRAMES || in_total + cut + 2 > MAX_IN_BEATS ||
+            out_total + kept * OUT_BEATS_PER_GATE > MAX_OUT_BEATS || cut >= segment_in_count[source]) begin
+            fail($sformatf("%s cut at beat %0d does not fit the bench's arrays", segment_name[source], cut));
+            return -1;
+        end
+        segment                      = segment_count;
+        segment_name[segment]        = $sformatf("%s cut at beat %0d", segment_name[source], cut);
+        segment_in_base[segment]     = in_total;
+        segment_in_count[segment]    = cut + 1;
+        segment_out_base[segment]    = out_total;
+        segment_out_count[segment]   = kept * OUT_BEATS_PER_GATE;
+        segment_frame_base[segment]  = frame_total;
+        segment_frame_count[segment] = 1;
+        segment_gates[segment]       = kept + 1;
+        segment_count++;
+
+        for (int w = 0; w < CONFIG_WORDS; w++)
+            config_mem[frame_total * CONFIG_WORDS + w] = config_word(segment_frame_base[source], w);
+        frame_total++;
+        for (int i = 0; i <= cut; i++)
+            in_mem[in_total + i] = in_mem[segment_in_base[source] + i];
+        in_mem[in_total + cut][129] = user;
+        in_mem[in_total + cut][128] = last;
+        in_total += cut + 1;
+        for (int i = 0; i < segment_out_count[segment]; i++)
+            out_mem[out_total + i] = out_mem[segment_out_base[source] + i];
+        out_total += segment_out_count[segment];
+        return segment;
+    endfunction
+
+    // Reads STATUS through the model's check and holds ERROR and FRAMING to the given values
+    task automatic framing_expect(input bit error, input bit framing, input string when);
+        logic [31:0] status;
+        register_read(STATUS_ADDR, status);
+        if (status[2] !== error || status[5] !== framing)
+            fail($sformatf("STATUS reads 0x%08h %s; ERROR and FRAMING must read %b and %b", status, when, error,
+                           framing));
+    endtask
+
+    // Sets the held beat going once the driver waits at it, and returns when the case's beat has been accepted
+    task automatic framing_release(input int number);
+        while (schedule_wait_index != framing_held[number])
+            @(posedge clk);
+        schedule_go_edge = clk_cycle + 2;
+        while (in_accept_cycle[framing_event[number]] < 0)
+            @(posedge clk);
+        note($sformatf("%s: beat accepted at edge %0d", framing_case_name(number),
+                       in_accept_cycle[framing_event[number]]));
+        repeat (SETTLE_CYCLES + 4) @(posedge clk);
+    endtask
+
+    // Waits until the input stands ready in front of the held beat, as run r4_events does before a step
+    task automatic framing_wait_ready(input int held);
+        int ready_edges;
+        ready_edges = 0;
+        while (ready_edges < 6) begin
+            @(posedge clk);
+            if (schedule_wait_index == held && s_axis_tready && !s_axis_tvalid)
+                ready_edges++;
+            else
+                ready_edges = 0;
+        end
+    endtask
+
+    // Register reset alone keeps FRAMING and core reset alone clears it, each with a STATUS read in the first
+    // cycle after it
+    task automatic framing_resets();
+        logic [31:0] status;
+        bit          ok;
+        int          handshake;
+
+        axil_acquire();
+        phase = "framing register reset";
+        @(posedge axil_clk);
+        drive_point();
+        axil_rst_n = 1'b0;
+        repeat (8) @(posedge axil_clk);
+        shadow_reset();
+        expect_pending       = 1'b0;
+        pending_known        = 1'b1;
+        pending_change_cycle = clk_cycle;
+        flags_changed();
+        drive_point();
+        axil_rst_n = 1'b1;
+        axil_read(STATUS_ADDR, 0, status, ok, handshake);
+        check_read(STATUS_ADDR, status, handshake);
+        if (!ok || status[5] !== 1'b1 || status[2] !== 1'b1)
+            fail($sformatf("STATUS reads 0x%08h in the first cycle after a register reset, ERROR and FRAMING must stay 1",
+                           status));
+        else
+            note("ERROR and FRAMING kept through a register reset");
+
+        phase = "framing core reset";
+        @(posedge clk);
+        drive_point();
+        rst_n = 1'b0;
+        input_epoch++;
+        expect_done       = 1'b0;
+        expect_error      = 1'b0;
+        busy_gates        = 0;
+        busy_change_cycle = clk_cycle + RESET_EDGES;
+        flag_change_cycle = clk_cycle + RESET_EDGES;
+        framing_changed(1'b0, clk_cycle + RESET_EDGES);
+        while (core_low_edges <= RESET_EDGES + 2)
+            @(posedge clk);
+        axil_read(STATUS_ADDR, 0, status, ok, handshake);
+        check_read(STATUS_ADDR, status, handshake);
+        if (!ok || status[5] !== 1'b0 || status[2] !== 1'b0)
+            fail($sformatf("STATUS reads 0x%08h during a core reset, ERROR and FRAMING must be 0", status));
+        @(posedge axil_clk);
+        drive_point();
+        rst_n = 1'b1;
+        axil_read(STATUS_ADDR, 0, status, ok, handshake);
+        check_read(STATUS_ADDR, status, handshake);
+        if (!ok || status[5] !== 1'b0)
+            fail($sformatf("STATUS reads 0x%08h in the first cycle after a core reset, FRAMING must be 0", status));
+        else
+            note("FRAMING cleared by a core reset");
+        axil_release();
+    endtask
+
+    // Run framing repeats run stream_error first. Case stream_error can leave OVERFLOW set, which under IE_ERROR
+    // holds irq high through the timing steps, so a core reset clears it and returns the input to hunting.
+    task automatic framing_start_reset();
+        phase = "framing start reset";
+        @(posedge clk);
+        drive_point();
+        rst_n = 1'b0;
+        input_epoch++;
+        writer_epoch++;
+        expect_done           = 1'b0;
+        expect_error          = 1'b0;
+        busy_gates            = 0;
+        busy_change_cycle     = clk_cycle + RESET_EDGES;
+        flag_change_cycle     = clk_cycle + RESET_EDGES;
+        overflow_known        = 1'b1;
+        expect_overflow       = 1'b0;
+        overflow_change_cycle = clk_cycle + RESET_EDGES;
+        framing_changed(1'b0, clk_cycle + RESET_EDGES);
+        while (core_low_edges <= RESET_EDGES + 2)
+            @(posedge clk);
+        @(posedge axil_clk);
+        drive_point();
+        rst_n = 1'b1;
+        while (!core_up)
+            @(posedge clk);
+    endtask
+
+    task automatic test_framing();
+        int smoke;
+        int workload;
+        int first_segment;
+        int segment;
+        int errors_before;
+        bit kept;
+
+        // Sources of the cut frames, which are not streamed themselves
+        smoke    = load_case("smoke");
+        workload = load_case("workload");
+        if (smoke < 0 || workload < 0)
+            return;
+
+        // The stream, with the beat of each case that is held until the case before has been checked
+        first_segment = segment_count;
+        if (load_case("smoke") < 0)
+            return;
+        framing_held[0]  = append_junk_beat();
+        framing_event[0] = framing_held[0];
+
+        segment = append_cut_frame(smoke, 500, 1'b1, 1'b0);
+        if (segment < 0)
+            return;
+        framing_held[1]  = segment_in_base[segment];
+        framing_event[1] = segment_in_base[segment] + 500;
+
+        segment = append_cut_frame(workload, BEATS_PER_GATE, 1'b1, 1'b0);
+        if (segment < 0)
+            return;
+        framing_held[2]  = segment_in_base[segment];
+        framing_event[2] = segment_in_base[segment] + BEATS_PER_GATE;
+
+        framing_held[3]  = append_loose_beat(1'b0, 1'b1);
+        framing_event[3] = framing_held[3];
+
+        segment = append_cut_frame(smoke, 300, 1'b0, 1'b1);
+        if (segment < 0)
+            return;
+        framing_held[4]  = segment_in_base[segment];
+        framing_event[4] = segment_in_base[segment] + 300;
+
+        segment = append_cut_frame(smoke, BEATS_PER_GATE - 1, 1'b0, 1'b0);
+        if (segment < 0)
+            return;
+        framing_held[5]  = segment_in_base[segment];
+        framing_event[5] = segment_in_base[segment] + BEATS_PER_GATE - 1;
+
+        segment = append_cut_frame(smoke, 700, 1'b1, 1'b1);
+        if (segment < 0)
+            return;
+        framing_held[6]  = segment_in_base[segment];
+        framing_event[6] = segment_in_base[segment] + 700;
+
+        segment = load_case("smoke");
+        if (segment < 0)
+            return;
+        framing_held[7]  = segment_in_base[segment];
+        framing_event[7] = append_loose_beat(1'b0, 1'b1);
+
+        // A frame start that carries tlast, a framing error of its own wherever it comes
+        for (int step = 0; step < FRAMING_STEPS; step++)
+            framing_meet[step] = append_loose_beat(1'b1, 1'b1);
+
+        // Only a failure of the plan stops the run, so that a wrong ID still lets the cases run
+        errors_before = error_count;
+        plan_stream(first_segment, segment_count);
+        for (int k = 0; k < FRAMING_CASES; k++) begin
+            scheduled_beat[framing_held[k]] = 1'b1;
+            if (pred_error[framing_event[k]] !== FRAMING_ERROR[k] ||
+                pred_framing[framing_event[k]] !== FRAMING_CAUSE[k])
+                fail($sformatf("the input rules give %s a stream error %0b with the framing cause %0b",
+                               framing_case_name(k), pred_error[framing_event[k]], pred_framing[framing_event[k]]));
+        end
+        for (int step = 0; step < FRAMING_STEPS; step++) begin
+            scheduled_beat[framing_meet[step]] = 1'b1;
+            if (!pred_error[framing_meet[step]] || !pred_framing[framing_meet[step]])
+                fail("under the input rules a frame start with tlast does not give a stream error with the framing cause");
+        end
+        if (error_count > errors_before)
+            return;
+        watchdog_limit += 40000;
+
+        // Cases one at a time
+        phase = "framing stream";
+        start_stream(segment_in_base[first_segment], in_total, segment_frame_base[first_segment], frame_total,
+                     segment_out_base[first_segment], out_total);
+        for (int k = 0; k < FRAMING_CASES; k++) begin
+            phase = $sformatf("framing %s", framing_case_name(k));
+            framing_release(k);
+            framing_expect(FRAMING_ERROR[k], FRAMING_CAUSE[k], $sformatf("after %s", framing_case_name(k)));
+            if (k == 4) begin
+                register_write(STATUS_ADDR, STATUS_FRAMING);
+                repeat (SETTLE_CYCLES + 4) @(posedge clk);
+                framing_expect(1'b1, 1'b1, "after a write of 1 to FRAMING alone");
+                register_write(STATUS_ADDR, STATUS_ERROR, 4'b1110);
+                repeat (SETTLE_CYCLES + 4) @(posedge clk);
+                framing_expect(1'b1, 1'b1, "after a W1C of ERROR without the strobe of byte 0");
+            end
+            if (FRAMING_ERROR[k]) begin
+                register_write(STATUS_ADDR, STATUS_ERROR);
+                repeat (SETTLE_CYCLES + 4) @(posedge clk);
+                framing_expect(1'b0, 1'b0, $sformatf("after a W1C of ERROR that followed %s", framing_case_name(k)));
+            end
+        end
+
+        // The timing of run r4_events: the flag's latency from the delay of irq, then a W1C against a set in
+        // the clk cycle before the clear, in its first and in its second. The bench's flags take the outcome
+        // of each step afterwards, because the order of set and clear in the model follows the handshakes.
+        irq_model_on = 1'b0;
+        for (int step = 0; step < FRAMING_STEPS; step++) begin
+            phase = $sformatf("framing %s", framing_step_name(step));
+            framing_wait_ready(framing_meet[step]);
+            r4_step(R4_ERROR, step, framing_meet[step]);
+            kept = FRAMING_STEP_KEPT[step];
+            expect_error = kept;
+            framing_changed(kept, clk_cycle);
+            flags_changed();
+            repeat (SETTLE_CYCLES + 4) @(posedge clk);
+            framing_expect(kept, kept, $sformatf("after step %0d, %s", step, framing_step_name(step)));
+        end
+        irq_model_on = 1'b1;
+
+        // Resets with both flags set
+        phase = "framing drain";
+        wait_output_end(watchdog_limit);
+        framing_resets();
+        final_checks();
+    endtask
+
     // ========================================================================
     // Main sequence
     // ========================================================================
@@ -3979,6 +4342,20 @@ module afft_tb;
             "rounding":     test_rounding();
             "overflow":     test_overflow(1'b0);
             "interrupt":    test_overflow(1'b1);
+            "framing":      begin
+                // The lock is taken before the part's own processes are stopped, so that none is stopped in the
+                // middle of a transfer and leaves the lock held
+                fork
+                    begin
+                        test_stream_error();
+                        axil_acquire();
+                        disable fork;
+                        axil_release();
+                    end
+                join
+                framing_start_reset();
+                test_framing();
+            end
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
