// ----------------------------------------------------------------------------
// afft_lp_input_compare_tb.sv    Input slice compared with ECO 3's
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module afft_lp_input_compare_tb;

    typedef struct packed {
        logic         s_axis_tready;
        logic [383:0] copy_map;
        logic [6:0]   copy_scale;
        logic         copy_event;
        logic         copy_generation;
        logic         stream_error;
        logic         input_busy;
        logic         sample_valid;
        logic [31:0]  sample;
        logic [4:0]   sample_channel;
        logic [6:0]   sample_bin;
        logic         gate_end;
        logic         gate_frame_first;
        logic         gate_frame_last;
        logic         gate_drop;
    } outputs_t;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [127:0] s_axis_tdata;
    logic         s_axis_tvalid;
    logic         s_axis_tlast;
    logic [0:0]   s_axis_tuser;
    logic         cfg_enable;
    logic [383:0] cfg_map;
    logic [6:0]   cfg_scale;
    logic [7:0]   cfg_gates_m1;
    logic         cfg_generation;
    logic         copy_taken;
    logic         write_half_free;
    outputs_t     stepping;
    outputs_t     released;

    // ------------------------------------------------------------------------
    // Both slices on one stimulus
    // ------------------------------------------------------------------------

    afft_input u_stepping (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .s_axis_tdata (s_axis_tdata), .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (stepping.s_axis_tready),
        .s_axis_tlast (s_axis_tlast), .s_axis_tuser (s_axis_tuser),
        .cfg_enable (cfg_enable), .cfg_map (cfg_map), .cfg_scale (cfg_scale), .cfg_gates_m1 (cfg_gates_m1),
        .cfg_generation (cfg_generation), .copy_map (stepping.copy_map), .copy_scale (stepping.copy_scale),
        .copy_event (stepping.copy_event), .copy_generation (stepping.copy_generation), .copy_taken (copy_taken),
        .stream_error (stepping.stream_error), .input_busy (stepping.input_busy), .write_half_free (write_half_free),
        .sample_valid (stepping.sample_valid), .sample (stepping.sample), .sample_channel (stepping.sample_channel),
        .sample_bin (stepping.sample_bin), .gate_end (stepping.gate_end), .gate_frame_first (stepping.gate_frame_first),
        .gate_frame_last (stepping.gate_frame_last), .gate_drop (stepping.gate_drop)
    );

    afft_input_released u_released (
        .clk (clk), .rst_n (rst_n),
        .s_axis_tdata (s_axis_tdata), .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (released.s_axis_tready),
        .s_axis_tlast (s_axis_tlast), .s_axis_tuser (s_axis_tuser),
        .cfg_enable (cfg_enable), .cfg_map (cfg_map), .cfg_scale (cfg_scale), .cfg_gates_m1 (cfg_gates_m1),
        .cfg_generation (cfg_generation), .copy_map (released.copy_map), .copy_scale (released.copy_scale),
        .copy_event (released.copy_event), .copy_generation (released.copy_generation), .copy_taken (copy_taken),
        .stream_error (released.stream_error), .input_busy (released.input_busy), .write_half_free (write_half_free),
        .sample_valid (released.sample_valid), .sample (released.sample), .sample_channel (released.sample_channel),
        .sample_bin (released.sample_bin), .gate_end (released.gate_end), .gate_frame_first (released.gate_frame_first),
        .gate_frame_last (released.gate_frame_last), .gate_drop (released.gate_drop)
    );

    always #4 clk = ~clk;

    int  cycle      = 0;
    int  mismatches = 0;
    int  commits    = 0;
    int  resets     = 0;
    int  copies     = 0;
    int  reset_hold = 0;
    int  enable_in  = 0;
    int  take_in    = -1;
    int  beat       = 0;
    int  gate       = 0;
    int  cycles     = 400000;
    int  seed       = 1;
    bit  axil_edge  = 1'b0;

    // ------------------------------------------------------------------------
    // Stimulus, just after each rising edge
    // ------------------------------------------------------------------------

    // Legal framing with a rare wrong first-beat flag, a former that takes each copy some cycles after its event,
    // and a register file that changes only at axil_clk edges: commits of random sets, and register resets that
    // clear the generation and the enable until software enables the block again
    always @(posedge clk) begin
        #1;
        cycle++;
        axil_edge = ~axil_edge;
        if (cycle == 5)
            rst_n = 1'b1;

        if (s_axis_tvalid && stepping.s_axis_tready) begin
            beat = (beat + 1) % 64;
            if (beat == 0)
                gate = (gate + 1) % (int'(u_released.copy_gates_m1) + 1);
        end
        s_axis_tvalid = ($urandom % 4) != 0;
        s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
        s_axis_tuser  = (beat == 0 && gate == 0);
        s_axis_tlast  = (beat == 63);
        if (($urandom % 5000) == 0)
            s_axis_tuser = ~s_axis_tuser;
        write_half_free = ($urandom % 8) != 0;

        copy_taken = 1'b0;
        if (released.copy_event) begin
            take_in = $urandom % 40;
            copies++;
        end
        if (take_in == 0)
            copy_taken = 1'b1;
        if (take_in >= 0)
            take_in--;

        if (axil_edge) begin
            if (reset_hold > 0) begin
                reset_hold--;
                if (reset_hold == 0)
                    enable_in = 2 + $urandom % 3000;
            end else if (enable_in > 0) begin
                enable_in--;
                if (enable_in == 0)
                    cfg_enable = 1'b1;
            end else if (($urandom % 1500) == 0) begin
                resets++;
                cfg_enable     = 1'b0;
                cfg_generation = 1'b0;
                cfg_map        = '0;
                cfg_scale      = 7'h3f;
                cfg_gates_m1   = 8'h00;
                reset_hold     = 2 + $urandom % 4;
            end else if (($urandom % 700) == 0) begin
                commits++;
                for (int word = 0; word < 12; word++)
                    cfg_map[32*word +: 32] = $urandom;
                cfg_scale      = $urandom;
                cfg_gates_m1   = $urandom % 3;
                cfg_generation = ~cfg_generation;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Every output compared in every cycle
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (rst_n && stepping !== released) begin
            mismatches++;
            if (mismatches <= 5)
                $display("input compare: cycle %0d differs (copy_map %s, copy_scale %h against %h)", cycle,
                         stepping.copy_map === released.copy_map ? "equal" : "differs",
                         stepping.copy_scale, released.copy_scale);
        end
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($urandom(seed));
        s_axis_tvalid   = 1'b0;
        s_axis_tdata    = '0;
        s_axis_tuser    = '0;
        s_axis_tlast    = 1'b0;
        cfg_enable      = 1'b1;
        cfg_map         = '1;
        cfg_scale       = 7'h3f;
        cfg_gates_m1    = 8'h00;
        cfg_generation  = 1'b0;
        copy_taken      = 1'b0;
        write_half_free = 1'b1;
        repeat (cycles) @(posedge clk);
        $display("input compare %s: seed %0d, %0d cycles, %0d commits, %0d register resets, %0d copies, %0d cycles differ",
                 mismatches == 0 && commits > 0 && resets > 0 && copies > 0 ? "PASS" : "FAIL",
                 seed, cycle, commits, resets, copies, mismatches);
        $finish;
    end

endmodule
