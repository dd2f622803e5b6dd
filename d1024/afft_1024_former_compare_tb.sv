// ----------------------------------------------------------------------------
// afft_1024_former_compare_tb.sv    Former output compared with the stepping's
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// One side's input slice and phase corrector, as a source of write requests in the input's order with the
// input's flow control. The sequence of gates, samples, gaps and drops is a function of the seed, the reset
// epoch and the position in the stream, so that two sources that wait differently still send the same samples.
module afft_1024_former_compare_source (
    input  logic         clk,
    input  logic         rst_n,
    input  int           seed,
    input  int           epoch,
    input  int           gate_limit,
    input  logic         write_half_free,
    input  logic         copy_taken,
    input  logic [383:0] committed_map,
    input  logic [6:0]   committed_scale,
    output logic         wr_valid,
    output logic [31:0]  wr_sample,
    output logic [4:0]   wr_channel,
    output logic [6:0]   wr_bin,
    output logic         wr_gate_end,
    output logic         wr_frame_first,
    output logic         wr_frame_last,
    output logic         wr_drop,
    output logic [383:0] copy_map,
    output logic [6:0]   copy_scale,
    output logic         idle,
    output int           epoch_gates,
    output int           gates_started,
    output int           gates_dropped,
    output int           wait_cycles
);

    // Cycles of the beat register, the sample register and the phase corrector
    localparam int DELAY = 8;

    typedef struct packed {
        logic        valid;
        logic [31:0] sample;
        logic [4:0]  channel;
        logic [6:0]  bin;
        logic        gate_end;
        logic        frame_first;
        logic        frame_last;
        logic        drop;
    } request_t;

    request_t delay_line [DELAY];
    request_t request;
    int       frame;
    int       gate;
    int       beat;
    int       lane;
    int       gap;
    logic     pending;
    int       pending_frame;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    function automatic int unsigned mix(int unsigned value);
        value = value ^ (value >> 16);
        value = value * 32'h7feb352d;
        value = value ^ (value >> 15);
        value = value * 32'h846ca68b;
        return value ^ (value >> 16);
    endfunction

    function automatic int unsigned draw(int unsigned kind, int unsigned first, int unsigned second = 0,
                                         int unsigned third = 0, int unsigned fourth = 0);
        return mix(mix(mix(mix(mix(mix(seed) ^ epoch) ^ kind) ^ first) ^ second) ^ third) ^ fourth;
    endfunction

    function automatic int gates_in_frame(int frame_number);
        return 1 + int'(draw(1, frame_number) % 3);
    endfunction

    // One gate in eight is dropped at a beat after its first
    function automatic int drop_beat(int frame_number, int gate_number);
        return (draw(2, frame_number, gate_number) % 8 == 0) ? 1 + int'(draw(3, frame_number, gate_number) % 1023) : -1;
    endfunction

    // Dense gates, gates with short gaps and gates with long ones
    function automatic int gap_before(int frame_number, int gate_number, int beat_number);
        int unsigned kind = draw(4, frame_number, gate_number) % 3;
        int unsigned roll = draw(5, frame_number, gate_number, beat_number);
        if (kind == 1)
            return (roll % 8 == 0) ? 1 + int'((roll >> 8) % 3) : 0;
        if (kind == 2)
            return (roll % 64 == 0) ? 1 + int'((roll >> 8) % 200) : 0;
        return 0;
    endfunction

    // Amplitude by gate and cell, with a few samples at full range, so that the headroom varies
    function automatic logic [31:0] sample_of(int frame_number, int gate_number, int channel, int doppler);
        int unsigned value = draw(6, frame_number, gate_number, channel, doppler);
        int          bits  = (draw(7, frame_number, gate_number, channel, doppler) % 64 == 0)
                           ? 16 : 1 + int'(draw(8, frame_number, gate_number, doppler) % 16);
        logic signed [15:0] real_part = $signed(value[15:0]) >>> (16 - bits);
        logic signed [15:0] imag_part = $signed(value[31:16]) >>> (16 - bits);
        return {imag_part, real_part};
    endfunction

    function automatic logic [383:0] map_of(int frame_number);
        logic [383:0] map;
        for (int a = 0; a < 64; a++) begin
            int unsigned roll = draw(9, frame_number, a);
            map[6 * a +: 6] = {(roll % 8) != 0, 5'(roll >> 8)};
        end
        return map;
    endfunction

    function automatic logic [6:0] scale_of(int frame_number);
        return 7'(draw(10, frame_number));
    endfunction

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    // The input asks for write_half_free before the first beat of a gate and waits for the former to take the
    // copy of the last frame before it starts a new one. A drop abandons the rest of the frame, and the copy with
    // it when the gate is the frame's first.
    task automatic step();
        request = '0;

        if (pending && copy_taken)
            pending = 1'b0;

        if (lane > 0) begin
            request.valid   = 1'b1;
            request.sample  = sample_of(frame, gate, beat / 32, 4 * (beat % 32) + lane);
            request.channel = 5'(beat / 32);
            request.bin     = 7'(4 * (beat % 32) + lane);
            if (lane == 3 && beat == 1023) begin
                request.gate_end    = 1'b1;
                request.frame_first = (gate == 0);
                request.frame_last  = (gate == gates_in_frame(frame) - 1);
            end
            lane = (lane + 1) % 4;
            if (lane == 0) begin
                beat = (beat + 1) % 1024;
                if (beat == 0) begin
                    gate++;
                    if (gate == gates_in_frame(frame)) begin
                        frame++;
                        gate = 0;
                    end
                end
                gap = gap_before(frame, gate, beat);
            end
        end else if (gap > 0) begin
            gap--;
        end else if (beat == 0 && (!write_half_free || (gate == 0 && pending))) begin
            wait_cycles++;
        end else if (beat != 0 || epoch_gates < gate_limit) begin
            if (beat == 0) begin
                epoch_gates++;
                gates_started++;
                if (gate == 0) begin
                    pending       = 1'b1;
                    pending_frame = frame;
                end
            end

            if (beat == drop_beat(frame, gate)) begin
                request.drop = 1'b1;
                gates_dropped++;
                if (gate == 0)
                    pending = 1'b0;
                frame++;
                gate = 0;
                beat = 0;
                gap  = gap_before(frame, gate, beat);
            end else begin
                request.valid   = 1'b1;
                request.sample  = sample_of(frame, gate, beat / 32, 4 * (beat % 32));
                request.channel = 5'(beat / 32);
                request.bin     = 7'(4 * (beat % 32));
                lane            = 1;
            end
        end

        for (int i = DELAY - 1; i > 0; i--)
            delay_line[i] = delay_line[i - 1];
        delay_line[0] = request;
    endtask

    // A reset that falls while the step waits for its delay is seen by level
    always @(posedge clk or negedge rst_n) begin
        if (rst_n)
            #1;
        if (!rst_n) begin
            for (int i = 0; i < DELAY; i++)
                delay_line[i] = '0;
            frame       = 0;
            gate        = 0;
            beat        = 0;
            lane        = 0;
            gap         = 0;
            pending     = 1'b0;
            epoch_gates = 0;
        end else begin
            step();
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always_comb begin
        wr_valid       = delay_line[DELAY - 1].valid;
        wr_sample      = delay_line[DELAY - 1].sample;
        wr_channel     = delay_line[DELAY - 1].channel;
        wr_bin         = delay_line[DELAY - 1].bin;
        wr_gate_end    = delay_line[DELAY - 1].gate_end;
        wr_frame_first = delay_line[DELAY - 1].frame_first;
        wr_frame_last  = delay_line[DELAY - 1].frame_last;
        wr_drop        = delay_line[DELAY - 1].drop;
    end

    // The copy follows the committed set until a frame starts, and holds that frame's set until the former takes it
    always_comb begin
        copy_map   = pending ? map_of(pending_frame) : committed_map;
        copy_scale = pending ? scale_of(pending_frame) : committed_scale;
    end

    always_comb begin
        idle = (lane == 0) && (beat == 0) && (epoch_gates >= gate_limit);
        for (int i = 0; i < DELAY; i++)
            idle = idle && !delay_line[i].valid && !delay_line[i].drop;
    end

endmodule

// Both pairs, each on a source of its own
module afft_1024_former_compare_tb;

    typedef struct packed {
        logic [127:0] data;
        logic         first;
        logic [5:0]   shift;
        logic [6:0]   exponent;
        logic         frame_first;
        logic         frame_last;
    } beat_t;

    typedef struct packed {
        logic         wr_valid;
        logic [31:0]  wr_sample;
        logic [4:0]   wr_channel;
        logic [6:0]   wr_bin;
        logic         wr_gate_end;
        logic         wr_frame_first;
        logic         wr_frame_last;
        logic         wr_drop;
        logic [383:0] copy_map;
        logic [6:0]   copy_scale;
        logic         write_half_free;
        logic         copy_taken;
        logic         read_busy;
        logic         former_busy;
        logic         fft_in_valid;
        beat_t        beat;
        logic         source_idle;
    } side_t;

    logic         clk        = 1'b0;
    logic         rst_n      = 1'b0;
    logic         engine_run;
    logic         fft_in_ready;
    logic [383:0] committed_map;
    logic [6:0]   committed_scale;
    int           seed       = 1;
    int           cycles     = 600000;
    int           epoch      = 0;
    int           gate_limit = 32'h7fffffff;
    side_t        stepping;
    side_t        derivative;

    // ------------------------------------------------------------------------
    // Stepping's corner turn and former
    // ------------------------------------------------------------------------

    logic         stepping_stage_free;
    logic         stepping_ct_valid;
    logic [255:0] stepping_ct_data;
    logic         stepping_ct_first;
    logic         stepping_ct_last;
    logic [6:0]   stepping_ct_cell;
    logic         stepping_ct_frame_first;
    logic         stepping_ct_frame_last;
    int           stepping_epoch_gates;
    int           stepping_started;
    int           stepping_dropped;
    int           stepping_waits;

    afft_1024_former_compare_source u_stepping_source (
        .clk (clk), .rst_n (rst_n), .seed (seed), .epoch (epoch), .gate_limit (gate_limit),
        .write_half_free (stepping.write_half_free), .copy_taken (stepping.copy_taken),
        .committed_map (committed_map), .committed_scale (committed_scale),
        .wr_valid (stepping.wr_valid), .wr_sample (stepping.wr_sample), .wr_channel (stepping.wr_channel),
        .wr_bin (stepping.wr_bin), .wr_gate_end (stepping.wr_gate_end), .wr_frame_first (stepping.wr_frame_first),
        .wr_frame_last (stepping.wr_frame_last), .wr_drop (stepping.wr_drop), .copy_map (stepping.copy_map),
        .copy_scale (stepping.copy_scale), .idle (stepping.source_idle), .epoch_gates (stepping_epoch_gates),
        .gates_started (stepping_started),
        .gates_dropped (stepping_dropped), .wait_cycles (stepping_waits)
    );

    afft_corner_turn_stepping u_stepping_corner_turn (
        .clk (clk), .rst_n (rst_n), .engine_run (engine_run), .scan_en (1'b0),
        .wr_valid (stepping.wr_valid), .wr_sample (stepping.wr_sample), .wr_channel (stepping.wr_channel),
        .wr_bin (stepping.wr_bin), .wr_gate_end (stepping.wr_gate_end), .wr_frame_first (stepping.wr_frame_first),
        .wr_frame_last (stepping.wr_frame_last), .wr_drop (stepping.wr_drop),
        .write_half_free (stepping.write_half_free), .stage_free (stepping_stage_free),
        .ct_valid (stepping_ct_valid), .ct_data (stepping_ct_data), .ct_first (stepping_ct_first),
        .ct_last (stepping_ct_last), .ct_cell (stepping_ct_cell), .ct_frame_first (stepping_ct_frame_first),
        .ct_frame_last (stepping_ct_frame_last), .read_busy (stepping.read_busy)
    );

    afft_array_former_stepping u_stepping_former (
        .clk (clk), .rst_n (rst_n), .engine_run (engine_run), .scan_en (1'b0),
        .ct_valid (stepping_ct_valid), .ct_data (stepping_ct_data), .ct_first (stepping_ct_first),
        .ct_last (stepping_ct_last), .ct_cell (stepping_ct_cell), .ct_frame_first (stepping_ct_frame_first),
        .ct_frame_last (stepping_ct_frame_last), .stage_free (stepping_stage_free),
        .copy_map (stepping.copy_map), .copy_scale (stepping.copy_scale), .copy_taken (stepping.copy_taken),
        .fft_in_valid (stepping.fft_in_valid), .fft_in_data (stepping.beat.data),
        .fft_in_first (stepping.beat.first), .fft_in_shift (stepping.beat.shift),
        .fft_in_exponent (stepping.beat.exponent), .fft_in_frame_first (stepping.beat.frame_first),
        .fft_in_frame_last (stepping.beat.frame_last), .fft_in_ready (fft_in_ready),
        .former_busy (stepping.former_busy)
    );

    // ------------------------------------------------------------------------
    // Derivative's corner turn and former
    // ------------------------------------------------------------------------

    logic         derivative_stage_free;
    logic         derivative_ct_valid;
    logic [127:0] derivative_ct_data;
    logic         derivative_ct_first;
    logic         derivative_ct_last;
    logic [6:0]   derivative_ct_cell;
    logic         derivative_ct_frame_first;
    logic         derivative_ct_frame_last;
    int           derivative_epoch_gates;
    int           derivative_started;
    int           derivative_dropped;
    int           derivative_waits;

    afft_1024_former_compare_source u_derivative_source (
        .clk (clk), .rst_n (rst_n), .seed (seed), .epoch (epoch), .gate_limit (gate_limit),
        .write_half_free (derivative.write_half_free), .copy_taken (derivative.copy_taken),
        .committed_map (committed_map), .committed_scale (committed_scale),
        .wr_valid (derivative.wr_valid), .wr_sample (derivative.wr_sample), .wr_channel (derivative.wr_channel),
        .wr_bin (derivative.wr_bin), .wr_gate_end (derivative.wr_gate_end),
        .wr_frame_first (derivative.wr_frame_first), .wr_frame_last (derivative.wr_frame_last),
        .wr_drop (derivative.wr_drop), .copy_map (derivative.copy_map), .copy_scale (derivative.copy_scale),
        .idle (derivative.source_idle), .epoch_gates (derivative_epoch_gates),
        .gates_started (derivative_started), .gates_dropped (derivative_dropped),
        .wait_cycles (derivative_waits)
    );

    afft_corner_turn u_derivative_corner_turn (
        .clk (clk), .rst_n (rst_n), .engine_run (engine_run), .scan_en (1'b0),
        .wr_valid (derivative.wr_valid), .wr_sample (derivative.wr_sample), .wr_channel (derivative.wr_channel),
        .wr_bin (derivative.wr_bin), .wr_gate_end (derivative.wr_gate_end),
        .wr_frame_first (derivative.wr_frame_first), .wr_frame_last (derivative.wr_frame_last),
        .wr_drop (derivative.wr_drop), .write_half_free (derivative.write_half_free),
        .stage_free (derivative_stage_free), .ct_valid (derivative_ct_valid), .ct_data (derivative_ct_data),
        .ct_first (derivative_ct_first), .ct_last (derivative_ct_last), .ct_cell (derivative_ct_cell),
        .ct_frame_first (derivative_ct_frame_first), .ct_frame_last (derivative_ct_frame_last),
        .read_busy (derivative.read_busy)
    );

    afft_array_former u_derivative_former (
        .clk (clk), .rst_n (rst_n), .engine_run (engine_run), .scan_en (1'b0),
        .ct_valid (derivative_ct_valid), .ct_data (derivative_ct_data), .ct_first (derivative_ct_first),
        .ct_last (derivative_ct_last), .ct_cell (derivative_ct_cell),
        .ct_frame_first (derivative_ct_frame_first), .ct_frame_last (derivative_ct_frame_last),
        .stage_free (derivative_stage_free), .copy_map (derivative.copy_map),
        .copy_scale (derivative.copy_scale), .copy_taken (derivative.copy_taken),
        .fft_in_valid (derivative.fft_in_valid), .fft_in_data (derivative.beat.data),
        .fft_in_first (derivative.beat.first), .fft_in_shift (derivative.beat.shift),
        .fft_in_exponent (derivative.beat.exponent), .fft_in_frame_first (derivative.beat.frame_first),
        .fft_in_frame_last (derivative.beat.frame_last), .fft_in_ready (fft_in_ready),
        .former_busy (derivative.former_busy)
    );

    always #4 clk = ~clk;

    // ------------------------------------------------------------------------
    // Engine, FFT and register file
    // ------------------------------------------------------------------------

    int cycle       = 0;
    int freezes     = 0;
    int freeze_left = 0;
    int busy_left   = 0;
    int commits     = 0;
    bit draining    = 1'b0;

    // Freezes of the engine, FFT busy stretches that hold a cell's first beat, and commits of random sets
    always @(posedge clk) begin
        #1;
        cycle++;

        if (freeze_left > 0) begin
            freeze_left--;
        end else if (!draining && ($urandom % 400) == 0) begin
            freeze_left = 1 + $urandom % 40;
            freezes++;
        end
        engine_run = (freeze_left == 0);

        if (busy_left > 0) begin
            busy_left--;
        end else if (($urandom % 40) == 0) begin
            busy_left = 1 + $urandom % 120;
        end
        fft_in_ready = (busy_left == 0) && (($urandom % 4) != 0);

        if (($urandom % 2000) == 0) begin
            commits++;
            for (int word = 0; word < 12; word++)
                committed_map[32 * word +: 32] = $urandom;
            committed_scale = $urandom;
        end
    end

    // ------------------------------------------------------------------------
    // Beats compared in order
    // ------------------------------------------------------------------------

    beat_t stepping_queue [$];
    beat_t derivative_queue [$];
    int    stepping_cycles [$];
    int    derivative_cycles [$];
    int    mismatches            = 0;
    int    beats                 = 0;
    int    cells                 = 0;
    int    scaled_cells          = 0;
    int    epoch_cells           = 0;
    int    cell_beat             = 0;
    int    lag_least             = 0;
    int    lag_most              = 0;
    int    lag_count             = 0;
    int    stepping_last_first   = -1;
    int    derivative_last_first = -1;
    int    stepping_period       = 0;
    int    derivative_period     = 0;

    function automatic string fields(beat_t want, beat_t got);
        string text = "";
        if (got.data !== want.data)
            text = {text, $sformatf(" data %h against %h", got.data, want.data)};
        if (got.first !== want.first)
            text = {text, $sformatf(" first %b against %b", got.first, want.first)};
        if (got.shift !== want.shift)
            text = {text, $sformatf(" shift %h against %h", got.shift, want.shift)};
        if (got.exponent !== want.exponent)
            text = {text, $sformatf(" exponent %h against %h", got.exponent, want.exponent)};
        if (got.frame_first !== want.frame_first)
            text = {text, $sformatf(" frame_first %b against %b", got.frame_first, want.frame_first)};
        if (got.frame_last !== want.frame_last)
            text = {text, $sformatf(" frame_last %b against %b", got.frame_last, want.frame_last)};
        return text;
    endfunction

    // Least cycles between the first beats of two cells in a row
    function automatic int least_period(int least, int last_first);
        if (last_first < 0)
            return least;
        if (least == 0 || cycle - last_first < least)
            return cycle - last_first;
        return least;
    endfunction

    // A beat leaves the former at the next edge when the engine runs and, on a cell's first beat, the FFT is ready
    always @(negedge clk) begin
        beat_t want;
        beat_t got;
        int    lag;

        if (rst_n && engine_run) begin
            if (stepping.fft_in_valid && (!stepping.beat.first || fft_in_ready)) begin
                stepping_queue.push_back(stepping.beat);
                stepping_cycles.push_back(cycle);
                if (stepping.beat.first) begin
                    stepping_period     = least_period(stepping_period, stepping_last_first);
                    stepping_last_first = cycle;
                end
            end
            if (derivative.fft_in_valid && (!derivative.beat.first || fft_in_ready)) begin
                derivative_queue.push_back(derivative.beat);
                derivative_cycles.push_back(cycle);
                if (derivative.beat.first) begin
                    derivative_period     = least_period(derivative_period, derivative_last_first);
                    derivative_last_first = cycle;
                end
            end
        end

        while (stepping_queue.size() > 0 && derivative_queue.size() > 0) begin
            want = stepping_queue.pop_front();
            got  = derivative_queue.pop_front();
            lag  = derivative_cycles.pop_front() - stepping_cycles.pop_front();
            cell_beat = want.first ? 0 : cell_beat + 1;
            if (want.first) begin
                cells++;
                epoch_cells++;
                if (want.exponent != 7'($countones(want.shift)))
                    scaled_cells++;
                if (lag_count == 0 || lag < lag_least)
                    lag_least = lag;
                if (lag_count == 0 || lag > lag_most)
                    lag_most = lag;
                lag_count++;
            end
            if (got !== want) begin
                mismatches++;
                if (mismatches <= 5)
                    $display("former compare: epoch %0d cell %0d (gate %0d cell %0d) beat %0d differs:%s", epoch,
                             epoch_cells - 1, (epoch_cells - 1) / 128, (epoch_cells - 1) % 128, cell_beat,
                             fields(want, got));
            end
            beats++;
        end
    end

    // ------------------------------------------------------------------------
    // Resets and run
    // ------------------------------------------------------------------------

    int resets     = 0;
    int lost_beats = 0;
    int reset_cycles [2];

    // Beats that one side delivered before a reset and the other did not are dropped with the queues
    task automatic reset_both(int hold);
        #($urandom % 3);
        rst_n = 1'b0;
        resets++;
        epoch++;
        lost_beats += stepping_queue.size() + derivative_queue.size();
        stepping_queue.delete();
        derivative_queue.delete();
        stepping_cycles.delete();
        derivative_cycles.delete();
        epoch_cells           = 0;
        stepping_last_first   = -1;
        derivative_last_first = -1;
        repeat (hold) @(posedge clk);
        #2;
        rst_n = 1'b1;
    endtask

    // The reset ends 2 ns after an edge, so that both sources see it end in the same cycle
    initial begin
        int    settle = 0;
        int    limit  = 0;
        bit    drained;
        string missing = "";

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($urandom(seed));
        engine_run      = 1'b1;
        fft_in_ready    = 1'b1;
        committed_map   = '0;
        committed_scale = 7'h3f;
        reset_cycles[0] = cycles / 5 + $urandom % (cycles / 4);
        reset_cycles[1] = cycles / 2 + $urandom % (cycles / 4);

        repeat (4) @(posedge clk);
        #2;
        rst_n = 1'b1;

        for (int r = 0; r < 2; r++) begin
            while (cycle < reset_cycles[r])
                @(posedge clk);
            #1;
            reset_both(1 + $urandom % 8);
        end
        while (cycle < cycles)
            @(posedge clk);

        // Both sides finish the gates that either has started, then run until idle
        draining   = 1'b1;
        gate_limit = stepping_epoch_gates > derivative_epoch_gates ? stepping_epoch_gates : derivative_epoch_gates;
        drained    = 1'b0;
        while (limit < 60000 && !drained) begin
            @(negedge clk);
            limit++;
            if (stepping.source_idle && derivative.source_idle && !stepping.read_busy && !derivative.read_busy &&
                !stepping.former_busy && !derivative.former_busy && !stepping.fft_in_valid &&
                !derivative.fft_in_valid)
                settle++;
            else
                settle = 0;
            drained = (settle >= 64);
        end

        // A run that did not reach every case fails as well
        if (!drained)
            missing = {missing, ", not idle after the drain"};
        if (stepping_queue.size() != 0 || derivative_queue.size() != 0)
            missing = {missing, ", beats left unmatched"};
        if (stepping_epoch_gates != derivative_epoch_gates)
            missing = {missing, ", gates started differ"};
        if (cells < 1024)
            missing = {missing, ", fewer than 1024 cells"};
        if (resets != 2)
            missing = {missing, ", resets missing"};
        if (stepping_dropped == 0 || freezes == 0 || commits == 0)
            missing = {missing, ", no drop, freeze or commit"};
        if (scaled_cells == 0)
            missing = {missing, ", no cell shifted by its headroom"};
        if (stepping_waits == 0 || derivative_waits == 0)
            missing = {missing, ", no wait for a free half"};

        $display("former compare: seed %0d, %0d cycles, %0d gates, %0d dropped, %0d resets, %0d freezes, %0d commits",
                 seed, cycle, stepping_started, stepping_dropped, resets, freezes, commits);
        $display("former compare: input waits %0d cycles on the stepping, %0d on the derivative",
                 stepping_waits, derivative_waits);
        $display("former compare: least cell period %0d cycles on the stepping, %0d on the derivative",
                 stepping_period, derivative_period);
        $display("former compare: cell lag %0d to %0d cycles, %0d beats lost to resets, %0d and %0d left over",
                 lag_least, lag_most, lost_beats, stepping_queue.size(), derivative_queue.size());
        $display("former compare: %0d cells shifted by their headroom", scaled_cells);
        if (mismatches == 0 && missing == "") begin
            $display("former compare PASS (cells %0d, beats %0d)", cells, beats);
            $finish;
        end else begin
            $display("former compare FAIL (seed %0d, %0d beats differ%s, cells %0d, beats %0d)", seed, mismatches,
                     missing, cells, beats);
            $fatal(1, "former compare failed");
        end
    end

endmodule
