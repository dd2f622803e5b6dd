// ----------------------------------------------------------------------------
// afft_tb.sv    Self-checking top-level testbench of afft
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module afft_tb;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:0] CTRL_ADDR    = 12'h000;
    localparam logic [11:0] GATES_ADDR   = 12'h004;
    localparam logic [11:0] SCALE_ADDR   = 12'h008;
    localparam logic [11:0] STATUS_ADDR  = 12'h00C;
    localparam logic [11:0] ID_ADDR      = 12'h010;
    localparam logic [11:0] MAP_ADDR     = 12'h040;

    localparam logic [31:0] CTRL_ENABLE    = 32'h0000_0001;
    localparam logic [31:0] CTRL_COMMIT    = 32'h0000_0002;
    localparam logic [31:0] CTRL_IE_DONE   = 32'h0000_0100;
    localparam logic [31:0] CTRL_IE_ERROR  = 32'h0000_0200;

    localparam logic [31:0] STATUS_BUSY    = 32'h0000_0001;
    localparam logic [31:0] STATUS_DONE    = 32'h0000_0002;
    localparam logic [31:0] STATUS_ERROR   = 32'h0000_0004;
    localparam logic [31:0] STATUS_PENDING = 32'h0000_0008;

    localparam logic [31:0] ID_VALUE       = 32'h4146_0100;

    // ========================================================================
    // Stream geometry and vector layout
    // ========================================================================

    localparam int BEATS_PER_GATE     = 1024;
    localparam int BEATS_PER_CELL     = 16;
    localparam int CELLS_PER_GATE     = 128;
    localparam int OUT_BEATS_PER_GATE = BEATS_PER_CELL * CELLS_PER_GATE;
    localparam int CONFIG_WORDS       = 20;

    // ========================================================================
    // Register properties
    // ========================================================================

    function automatic int register_index(logic [11:0] address);
        return int'(address[11:2]);
    endfunction

    function automatic bit is_map(logic [11:0] address);
        int index;
        index = register_index(address);
        return index >= 16 && index <= 31;
    endfunction

    function automatic bit is_mapped(logic [11:0] address);
        return register_index(address) <= 4 || is_map(address);
    endfunction

    function automatic bit is_read_write(logic [11:0] address);
        int index;
        index = register_index(address);
        return index <= 2 || is_map(address);
    endfunction

    // Bits of a read-write register that hold what software wrote
    function automatic logic [31:0] stored_mask(logic [11:0] address);
        case (register_index(address))
            0:       return 32'h0000_0301;
            1:       return 32'h0000_00FF;
            2:       return 32'h0000_013F;
            default: return is_map(address) ? 32'h9F9F_9F9F : 32'h0000_0000;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(logic [11:0] address);
        int          word;
        logic [31:0] value;
        case (register_index(address))
            0:       return 32'h0000_0000;
            1:       return 32'h0000_00FF;
            2:       return 32'h0000_003F;
            3:       return 32'h0000_0000;
            4:       return ID_VALUE;
            default: begin
                if (!is_map(address))
                    return 32'h0000_0000;
                word  = register_index(address) - 16;
                value = 32'h0;
                if (word < 8) begin
                    for (int j = 0; j < 4; j++)
                        value[8*j +: 8] = 8'h80 | 8'(4*word + j);
                end
                return value;
            end
        endcase
    endfunction

    function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    function automatic string register_name(logic [11:0] address);
        case (register_index(address))
            0:       return "CTRL";
            1:       return "GATES";
            2:       return "SCALE";
            3:       return "STATUS";
            4:       return "ID";
            default: begin
                if (is_map(address))
                    return $sformatf("MAP%0d", register_index(address) - 16);
                return $sformatf("0x%03h", address);
            end
        endcase
    endfunction

    // ========================================================================
    // Limits
    // ========================================================================

    localparam int MAX_IN_BEATS  = 1 << 17;
    localparam int MAX_OUT_BEATS = 1 << 17;
    localparam int MAX_FRAMES    = 512;
    localparam int MAX_SEGMENTS  = 16;
    localparam int MAX_CELLS     = MAX_OUT_BEATS / BEATS_PER_CELL;

    // Clock edges allowed for the start or end of a reset to reach the outputs and flags, one more than the
    // synchronizer's two
    localparam int RESET_EDGES     = 3;

    // Edges that see a reset pin low before the outputs must read low. The core reset takes effect at the second
    // clk edge after the pin falls and the register reset at the third axil_clk edge, where the synchronizer's
    // output clears the output flops, so the next edge samples them low.
    localparam int CORE_RESET_ACT_EDGES     = 2;
    localparam int REGISTER_RESET_ACT_EDGES = 3;

    // Clock edges allowed between an event and its effect on a flag, irq or a status read
    localparam int SETTLE_CYCLES   = 16;

    // Time after a clock edge at which the bench drives the design's inputs
    localparam realtime DRIVE_DELAY = 1.0;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         clk;
    logic         axil_clk;
    logic         rst_n;
    logic         axil_rst_n;

    logic [127:0] s_axis_tdata;
    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic         s_axis_tlast;
    logic [0:0]   s_axis_tuser;

    logic [127:0] m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tready;
    logic         m_axis_tlast;
    logic [7:0]   m_axis_tuser;

    logic [11:0]  s_axil_awaddr;
    logic         s_axil_awvalid;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_wvalid;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_arvalid;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready;
    logic         irq;

    logic         scan_en;
    logic         scan_mode;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    afft dut (
        .clk            (clk),
        .axil_clk       (axil_clk),
        .rst_n          (rst_n),
        .axil_rst_n     (axil_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Run control and reporting
    // ========================================================================

    string  test_name;
    string  case_dir;
    int     seed;
    real    period_ns;
    real    half_period;
    int     clk_cycle;
    int     error_count;
    string  first_error;
    int     watchdog_limit;
    string  phase;
    logic [63:0] random_state;

    function automatic void fail(string message);
        error_count++;
        if (error_count == 1)
            first_error = message;
        if (error_count <= 40)
            $display("ERROR: [cycle %0d, %s] %s", clk_cycle, phase, message);
    endfunction

    function automatic void note(string message);
        $display("NOTE: [cycle %0d] %s", clk_cycle, message);
    endfunction

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s, first: %s", error_count, test_name, first_error);
        end
        $finish;
    endtask

    task automatic fatal(string message);
        fail(message);
        finish_run();
    endtask

    // xorshift64, so that a seed gives the same run on every simulator
    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    // Both clocks change in one process, so that every axil_clk rising edge is also a clk rising edge
    initial begin : clock_generator
        clk       = 1'b0;
        axil_clk  = 1'b0;
        clk_cycle = -1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.333;
        half_period = period_ns / 2.0;
        forever begin
            #(half_period);
            clk_cycle = clk_cycle + 1;
            clk       = 1'b1;
            axil_clk  = ~axil_clk;
            #(half_period);
            clk       = 1'b0;
        end
    end

    // axil_clk rises on the even clk edges
    function automatic bit is_axil_edge(int edge_number);
        return edge_number % 2 == 0;
    endfunction

    // ========================================================================
    // Vectors
    // ========================================================================

    logic [131:0] in_mem      [MAX_IN_BEATS];
    logic [139:0] out_mem     [MAX_OUT_BEATS];
    logic [31:0]  config_mem  [MAX_FRAMES * CONFIG_WORDS];
    logic [31:0]  meta_mem    [16];

    int    in_total;
    int    out_total;
    int    frame_total;

    int    segment_count;
    string segment_name        [MAX_SEGMENTS];
    int    segment_in_base     [MAX_SEGMENTS];
    int    segment_in_count    [MAX_SEGMENTS];
    int    segment_out_base    [MAX_SEGMENTS];
    int    segment_out_count   [MAX_SEGMENTS];
    int    segment_frame_base  [MAX_SEGMENTS];
    int    segment_frame_count [MAX_SEGMENTS];
    int    segment_gates       [MAX_SEGMENTS];

    function automatic bit file_exists(string name);
        int handle;
        handle = $fopen(name, "r");
        if (handle == 0)
            return 0;
        $fclose(handle);
        return 1;
    endfunction

    // Appends a case to the streams and returns its segment number
    function automatic int load_case(string name);
        string base;
        int    segment;
        int    in_count;
        int    out_count;
        int    frame_count;
        int    gate_count;

        base = {case_dir, "/", name};
        foreach (meta_mem[i])
            meta_mem[i] = 32'hFFFF_FFFF;
        if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".in.hex"}) ||
            !file_exists({base, ".out.hex"}) || !file_exists({base, ".cfg.hex"})) begin
            fail($sformatf("vector files of case %s are missing in %s", name, case_dir));
            return -1;
        end
        $readmemh({base, ".meta.hex"}, meta_mem);
        in_count    = int'(meta_mem[0]);
        out_count   = int'(meta_mem[1]);
        frame_count = int'(meta_mem[2]);
        gate_count  = int'(meta_mem[3]);
        if (meta_mem[0] === 32'hFFFF_FFFF || meta_mem[3] === 32'hFFFF_FFFF) begin
            fail($sformatf("%s.meta.hex has fewer than four words", name));
            return -1;
        end
        if (in_total + in_count + 1 > MAX_IN_BEATS || out_total + out_count > MAX_OUT_BEATS ||
            frame_total + frame_count > MAX_FRAMES || segment_count == MAX_SEGMENTS) begin
            fail($sformatf("case %s does not fit the bench's arrays", name));
            return -1;
        end

        // Sentinels show a file that is shorter than its meta words say
        for (int i = 0; i <= in_count && in_total + i < MAX_IN_BEATS; i++)
            in_mem[in_total + i] = {132{1'b1}};
        for (int i = 0; i < out_count; i++)
            out_mem[out_total + i] = {140{1'b1}};
        for (int i = 0; i < frame_count * CONFIG_WORDS; i++)
            config_mem[frame_total * CONFIG_WORDS + i] = 32'hFFFF_FFFF;

        $readmemh({base, ".in.hex"}, in_mem, in_total, in_total + in_count - 1);
        $readmemh({base, ".out.hex"}, out_mem, out_total, out_total + out_count - 1);
        if (frame_count > 0)
            $readmemh({base, ".cfg.hex"}, config_mem, frame_total * CONFIG_WORDS,
                      (frame_total + frame_count) * CONFIG_WORDS - 1);

        for (int i = 0; i < in_count; i++) begin
            if (in_mem[in_total + i][131:130] !== 2'b00) begin
                fail($sformatf("%s.in.hex: line %0d is missing or malformed", name, i));
                return -1;
            end
        end
        for (int i = 0; i < out_count; i++) begin
            if (out_mem[out_total + i][139:137] !== 3'b000) begin
                fail($sformatf("%s.out.hex: line %0d is missing or malformed", name, i));
                return -1;
            end
        end
        for (int f = 0; f < frame_count; f++) begin
            if (config_mem[(frame_total + f) * CONFIG_WORDS + 19] !== 32'h0) begin
                fail($sformatf("%s.cfg.hex: configuration %0d is missing or its reserved word is not 0", name, f));
                return -1;
            end
        end

        segment                      = segment_count;
        segment_name[segment]        = name;
        segment_in_base[segment]     = in_total;
        segment_in_count[segment]    = in_count;
        segment_out_base[segment]    = out_total;
        segment_out_count[segment]   = out_count;
        segment_frame_base[segment]  = frame_total;
        segment_frame_count[segment] = frame_count;
        segment_gates[segment]       = gate_count;
        segment_count++;
        in_total    += in_count;
        out_total   += out_count;
        frame_total += frame_count;
        note($sformatf("case %s: %0d input beats, %0d output beats, %0d frames, %0d gates",
                       name, in_count, out_count, frame_count, gate_count));
        return segment;
    endfunction

    // A beat with tuser and tlast low, which a hunting input discards and an input that expects a frame start
    // takes as a stream error
    function automatic int append_junk_beat();
        int index;
        index = in_total;
        in_mem[index] = {2'b00, 1'b0, 1'b0, 32'hBAD0_0000 | 32'(index), 96'h5A5A_5A5A_A5A5_A5A5_0F0F_0F0F};
        in_total++;
        return index;
    endfunction

    // A frame whose first gate ends in a stream error after the given number of beats, taken from a segment's
    // start. It has its own copy of the segment's first configuration and leaves no output.
    function automatic void append_partial_frame(int segment, int beats);
        for (int w = 0; w < CONFIG_WORDS; w++)
            config_mem[frame_total * CONFIG_WORDS + w] = config_mem[segment_frame_base[segment] * CONFIG_WORDS + w];
        frame_total++;
        for (int i = 0; i <= beats; i++) begin
            in_mem[in_total] = in_mem[segment_in_base[segment] + i];
            if (i == beats)
                in_mem[in_total][129] = 1'b1;
            in_total++;
        end
    endfunction

    function automatic logic [31:0] config_word(int frame, int word);
        return config_mem[frame * CONFIG_WORDS + word];
    endfunction

    // ========================================================================
    // Input rules of the datasheet, Section 9, applied to the vectors
    // ========================================================================

    // Per input beat
    int pred_frame       [MAX_IN_BEATS];   // frame that the beat starts, else -1
    bit pred_error       [MAX_IN_BEATS];
    bit pred_gate_start  [MAX_IN_BEATS];
    bit pred_gate_drop   [MAX_IN_BEATS];

    // Per frame
    int frame_start_beat [MAX_FRAMES];
    int frame_gates      [MAX_FRAMES];
    int frame_gates_kept [MAX_FRAMES];

    // Per expected output beat
    bit out_done_at      [MAX_OUT_BEATS];
    bit out_gate_end     [MAX_OUT_BEATS];

    localparam int HUNT        = 0;
    localparam int EXPECT      = 1;
    localparam int INSIDE      = 2;

    int pred_state;
    int pred_beat;
    int pred_gate;
    int pred_current;
    int pred_frames;

    function automatic void predict_restart(int frame_base);
        pred_state   = HUNT;
        pred_beat    = 0;
        pred_gate    = 0;
        pred_current = -1;
        pred_frames  = frame_base;
    endfunction

    function automatic void predict_error(int index);
        pred_error[index] = 1'b1;
        if (pred_beat > 0)
            pred_gate_drop[index] = 1'b1;
        pred_beat  = 0;
        pred_state = HUNT;
    endfunction

    function automatic void predict_beats(int first, int last);
        bit user;
        bit tlast;
        bit starts;
        for (int i = first; i < last; i++) begin
            user               = in_mem[i][129];
            tlast              = in_mem[i][128];
            starts             = pred_state != INSIDE;
            pred_frame[i]      = -1;
            pred_error[i]      = 1'b0;
            pred_gate_start[i] = 1'b0;
            pred_gate_drop[i]  = 1'b0;
            if (pred_state == HUNT && !user)
                continue;
            if (starts != user || tlast != (pred_beat == BEATS_PER_GATE - 1)) begin
                predict_error(i);
                continue;
            end
            if (starts) begin
                if (pred_frames >= frame_total) begin
                    fail($sformatf("input beat %0d starts frame %0d, which has no configuration", i, pred_frames));
                    return;
                end
                pred_frame[i]                 = pred_frames;
                pred_current                  = pred_frames;
                frame_start_beat[pred_frames] = i;
                frame_gates[pred_frames]      = int'(config_word(pred_frames, 1) & 32'hFF) + 1;
                frame_gates_kept[pred_frames] = 0;
                pred_frames++;
                pred_gate  = 0;
                pred_beat  = 0;
                pred_state = INSIDE;
            end
            if (pred_beat == 0)
                pred_gate_start[i] = 1'b1;
            pred_beat++;
            if (pred_beat == BEATS_PER_GATE) begin
                frame_gates_kept[pred_current]++;
                pred_beat = 0;
                pred_gate++;
                if (pred_gate == frame_gates[pred_current])
                    pred_state = EXPECT;
            end
        end
    endfunction

    // Lays out the expected output of frames [first_frame, last_frame) from out_base and checks the vectors'
    // frame markers and cell count against it
    function automatic void plan_output(int first_frame, int last_frame, int out_base, int out_count, string name);
        int  index;
        int  mismatches;
        bit  complete;
        bit  expect_first;
        bit  expect_last;
        index      = out_base;
        mismatches = 0;
        for (int f = first_frame; f < last_frame; f++) begin
            complete = frame_gates_kept[f] == frame_gates[f];
            for (int g = 0; g < frame_gates_kept[f]; g++) begin
                for (int beat = 0; beat < OUT_BEATS_PER_GATE; beat++) begin
                    if (index >= out_base + out_count) begin
                        fail($sformatf("%s: the input rules give more output beats than the %0d in the vectors",
                                       name, out_count));
                        return;
                    end
                    expect_first        = g == 0 && beat < BEATS_PER_CELL;
                    expect_last         = beat % BEATS_PER_CELL == BEATS_PER_CELL - 1;
                    out_gate_end[index] = beat == OUT_BEATS_PER_GATE - 1;
                    out_done_at[index]  = complete && g == frame_gates[f] - 1 && beat == OUT_BEATS_PER_GATE - 1;
                    if ((out_mem[index][135] !== expect_first || out_mem[index][136] !== expect_last) &&
                        mismatches < 4) begin
                        fail($sformatf("%s: expected output beat %0d has tlast %0b and frame marker %0b, the input rules give %0b and %0b",
                                       name, index - out_base, out_mem[index][136], out_mem[index][135],
                                       expect_last, expect_first));
                        mismatches++;
                    end
                    index++;
                end
            end
        end
        if (index != out_base + out_count)
            fail($sformatf("%s: the input rules give %0d output beats, the vectors hold %0d",
                           name, index - out_base, out_count));
    endfunction

    // ========================================================================
    // Status expectations
    // ========================================================================

    int  flag_checks;
    int  pending_checks;
    int  busy_checks;
    bit  expect_done;
    bit  expect_error;
    bit  expect_pending;
    bit  pending_known;
    bit  status_model_on;
    bit  irq_model_on;
    int  flag_change_cycle;
    int  pending_change_cycle;
    int  busy_change_cycle;
    int  busy_gates;
    bit  busy_known;
    logic [31:0] ctrl_shadow;

    function automatic void flags_changed();
        flag_change_cycle = clk_cycle;
    endfunction

    function automatic bit expected_irq();
        return (expect_done && ctrl_shadow[8]) || (expect_error && ctrl_shadow[9]);
    endfunction

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    localparam int ORDER_TOGETHER = 0;
    localparam int ORDER_AW_FIRST = 1;
    localparam int ORDER_W_FIRST  = 2;

    bit          axil_lock;
    bit          axil_random;
    logic [31:0] register_shadow [32];
    int          write_raise_cycle;
    int          write_handshake_cycle;
    int          read_handshake_cycle;
    int          write_count;
    int          read_count;

    task automatic axil_acquire();
        while (axil_lock)
            @(posedge axil_clk);
        axil_lock = 1'b1;
    endtask

    function automatic void axil_release();
        axil_lock = 1'b0;
    endfunction

    // Pins are sampled at a clock edge and driven DRIVE_DELAY after it. Verilator runs a nonblocking assignment
    // of initial-block code as a blocking one, so a pin driven at the edge itself would race the design's flops.
    task automatic drive_point();
        #(DRIVE_DELAY);
    endtask

    task automatic axil_idle();
        drive_point();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
    endtask

    // Raises its valids just after the current edge. ok is 0 when a register reset ended the transfer.
    task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int order, input int lag, input int ready_delay, output bit ok);
        bit address_done;
        bit data_done;
        bit address_taken;
        bit data_taken;
        bit response_taken;
        int edges;
        int wait_edges;

        ok                = 1'b0;
        address_done      = 1'b0;
        data_done         = 1'b0;
        edges             = 0;
        write_raise_cycle = clk_cycle;
        drive_point();
        if (order != ORDER_W_FIRST) begin
            s_axil_awaddr  = address;
            s_axil_awvalid = 1'b1;
        end
        if (order != ORDER_AW_FIRST) begin
            s_axil_wdata  = data;
            s_axil_wstrb  = strobe;
            s_axil_wvalid = 1'b1;
        end
        s_axil_bready = ready_delay == 0;

        while (!(address_done && data_done)) begin
            @(posedge axil_clk);
            if (!axil_rst_n) begin
                axil_idle();
                return;
            end
            edges++;
            address_taken = s_axil_awvalid && s_axil_awready;
            data_taken    = s_axil_wvalid && s_axil_wready;
            if (address_taken || data_taken)
                write_handshake_cycle = clk_cycle;
            drive_point();
            if (address_taken) begin
                address_done   = 1'b1;
                s_axil_awvalid = 1'b0;
            end
            if (data_taken) begin
                data_done     = 1'b1;
                s_axil_wvalid = 1'b0;
            end
            if (edges == lag && order == ORDER_AW_FIRST) begin
                s_axil_wdata  = data;
                s_axil_wstrb  = strobe;
                s_axil_wvalid = 1'b1;
            end
            if (edges == lag && order == ORDER_W_FIRST) begin
                s_axil_awaddr  = address;
                s_axil_awvalid = 1'b1;
            end
            if (edges > lag + 64) begin
                fail($sformatf("AXI4-Lite write to %s: no address or data handshake", register_name(address)));
                axil_idle();
                return;
            end
        end
        note_write(address, data, strobe);

        wait_edges = 0;
        forever begin
            if (wait_edges == ready_delay)
                s_axil_bready = 1'b1;
            @(posedge axil_clk);
            if (!axil_rst_n) begin
                axil_idle();
                return;
            end
            response_taken = s_axil_bvalid && s_axil_bready;
            drive_point();
            if (response_taken) begin
                s_axil_bready = 1'b0;
                break;
            end
            wait_edges++;
            if (wait_edges > ready_delay + 64) begin
                fail($sformatf("AXI4-Lite write to %s: no write response", register_name(address)));
                axil_idle();
                return;
            end
        end
        write_count++;
        ok = 1'b1;
    endtask

    task automatic read_transfer(input logic [11:0] address, input int ready_delay, output logic [31:0] data,
                                 output bit ok, output int handshake_cycle);
        bit address_done;
        bit address_taken;
        bit data_taken;
        int edges;

        ok              = 1'b0;
        data            = 32'h0;
        handshake_cycle = -1;
        address_done    = 1'b0;
        edges           = 0;
        drive_point();
        s_axil_araddr  = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = ready_delay == 0;
        forever begin
            @(posedge axil_clk);
            if (!axil_rst_n) begin
                axil_idle();
                return;
            end
            edges++;
            data_taken    = s_axil_rvalid && s_axil_rready;
            address_taken = s_axil_arvalid && s_axil_arready;
            if (data_taken)
                data = s_axil_rdata;
            if (address_taken) begin
                handshake_cycle      = clk_cycle;
                read_handshake_cycle = clk_cycle;
            end
            drive_point();
            if (data_taken) begin
                s_axil_rready = 1'b0;
                break;
            end
            if (address_taken) begin
                address_done   = 1'b1;
                s_axil_arvalid = 1'b0;
                edges          = 0;
            end
            if (address_done && edges == ready_delay)
                s_axil_rready = 1'b1;
            if (edges > ready_delay + 64) begin
                fail($sformatf("AXI4-Lite read of %s: no %s", register_name(address),
                               address_done ? "read data" : "address handshake"));
                axil_idle();
                return;
            end
        end
        read_count++;
        ok = 1'b1;
    endtask

    // One process per channel runs the transfers, because Verilator copies a task into every caller. A request
    // starts its transfer in the time step in which it is made.
    bit          write_request;
    logic [11:0] write_request_address;
    logic [31:0] write_request_data;
    logic [3:0]  write_request_strobe;
    int          write_request_order;
    int          write_request_lag;
    int          write_request_delay;
    bit          write_request_ok;
    bit          read_request;
    logic [11:0] read_request_address;
    int          read_request_delay;
    logic [31:0] read_request_data;
    bit          read_request_ok;
    int          read_request_handshake;
    bit          read_request_check;

    initial begin : write_server
        bit ok;
        write_request = 1'b0;
        forever begin
            wait (write_request);
            write_transfer(write_request_address, write_request_data, write_request_strobe, write_request_order,
                           write_request_lag, write_request_delay, ok);
            write_request_ok = ok;
            write_request    = 1'b0;
        end
    end

    initial begin : read_server
        bit          ok;
        logic [31:0] data;
        int          handshake;
        read_request = 1'b0;
        forever begin
            wait (read_request);
            read_transfer(read_request_address, read_request_delay, data, ok, handshake);
            read_request_data      = data;
            read_request_ok        = ok;
            read_request_handshake = handshake;
            if (ok && read_request_check)
                check_read(read_request_address, data, handshake);
            read_request           = 1'b0;
        end
    end

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int order, input int lag, input int ready_delay, output bit ok);
        write_request_address = address;
        write_request_data    = data;
        write_request_strobe  = strobe;
        write_request_order   = order;
        write_request_lag     = lag;
        write_request_delay   = ready_delay;
        write_request         = 1'b1;
        wait (!write_request);
        ok = write_request_ok;
    endtask

    task automatic axil_read(input logic [11:0] address, input int ready_delay, output logic [31:0] data,
                             output bit ok, output int handshake_cycle);
        read_request_address = address;
        read_request_delay   = ready_delay;
        read_request_check   = 1'b0;
        read_request         = 1'b1;
        wait (!read_request);
        data            = read_request_data;
        ok              = read_request_ok;
        handshake_cycle = read_request_handshake;
    endtask

    // Bookkeeping of a write at its address and data handshake
    function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        logic [31:0] mask;
        int          index;
        index = register_index(address);
        mask  = stored_mask(address) & strobe_mask(strobe);
        if (is_read_write(address))
            register_shadow[index] = (register_shadow[index] & ~mask) | (data & mask);
        if (index == 0) begin
            ctrl_shadow = register_shadow[0];
            flags_changed();
            if (strobe[0] && data[1]) begin
                expect_pending       = 1'b1;
                pending_known        = 1'b1;
                pending_change_cycle = clk_cycle;
            end
        end
        if (index == 3 && strobe[0]) begin
            if (data[1])
                expect_done = 1'b0;
            if (data[2])
                expect_error = 1'b0;
            flags_changed();
        end
    endfunction

    // Checks a read against what the documents and the bench's writes say it returns
    function automatic void check_read(logic [11:0] address, logic [31:0] data, int handshake_cycle);
        int          index;
        logic [31:0] expected;
        index = register_index(address);
        if (!is_mapped(address)) begin
            if (data !== 32'h0)
                fail($sformatf("read of unmapped address 0x%03h returned 0x%08h, not 0", address, data));
            return;
        end
        if (is_read_write(address)) begin
            expected = register_shadow[index];
            if (data !== expected)
                fail($sformatf("read of %s returned 0x%08h, expected 0x%08h", register_name(address), data, expected));
            return;
        end
        if (index == 4) begin
            if (data !== ID_VALUE)
                fail($sformatf("ID read 0x%08h, expected 0x%08h", data, ID_VALUE));
            return;
        end
        if (data[31:4] !== 28'h0)
            fail($sformatf("STATUS read 0x%08h: reserved bits [31:4] are not 0", data));
        if (!status_model_on)
            return;
        if (flag_change_cycle < handshake_cycle - SETTLE_CYCLES) begin
            flag_checks++;
            if (data[1] !== expect_done)
                fail($sformatf("STATUS.DONE reads %0b, expected %0b", data[1], expect_done));
            if (data[2] !== expect_error)
                fail($sformatf("STATUS.ERROR reads %0b, expected %0b", data[2], expect_error));
        end
        if (pending_known && pending_change_cycle < handshake_cycle - SETTLE_CYCLES) begin
            pending_checks++;
            if (data[3] !== expect_pending)
                fail($sformatf("STATUS.PENDING reads %0b, expected %0b", data[3], expect_pending));
        end
        if (busy_known && busy_change_cycle < handshake_cycle - SETTLE_CYCLES) begin
            busy_checks++;
            if (data[0] !== (busy_gates > 0))
                fail($sformatf("STATUS.BUSY reads %0b, expected %0b (%0d gates in the block)", data[0], busy_gates > 0,
                               busy_gates));
        end
    endfunction

    function automatic void random_transfer_shape(output int order, output int lag, output int ready_delay);
        order       = ORDER_TOGETHER;
        lag         = 0;
        ready_delay = 0;
        if (!axil_random)
            return;
        order       = random_range(0, 2);
        lag         = order == ORDER_TOGETHER ? 0 : random_range(1, 3);
        ready_delay = random_range(0, 3) == 0 ? random_range(1, 3) : 0;
    endfunction

    // The caller holds the lock
    task automatic locked_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
        int order;
        int lag;
        int ready_delay;
        bit ok;
        random_transfer_shape(order, lag, ready_delay);
        axil_write(address, data, strobe, order, lag, ready_delay, ok);
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe = 4'hF);
        axil_acquire();
        locked_write(address, data, strobe);
        axil_release();
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data);
        int order;
        int lag;
        int ready_delay;
        axil_acquire();
        random_transfer_shape(order, lag, ready_delay);
        read_request_address = address;
        read_request_delay   = ready_delay;
        read_request_check   = 1'b1;
        read_request         = 1'b1;
        wait (!read_request);
        data = read_request_data;
        axil_release();
    endtask

    task automatic register_check(input logic [11:0] address);
        logic [31:0] data;
        register_read(address, data);
    endtask

    function automatic void shadow_reset();
        for (int i = 0; i < 32; i++)
            register_shadow[i] = reset_value(12'(4 * i));
        ctrl_shadow = register_shadow[0];
    endfunction

    // ========================================================================
    // Configuration writer
    // ========================================================================

    int  committed_count;          // configurations committed, counted by frame
    int  frames_started;           // frame starts that the input accepted
    int  writer_epoch;
    bit  writer_busy;
    bit  pending_kept     [MAX_FRAMES];   // a later commit stays pending across this frame's start
    bit  enable_pause     [MAX_FRAMES];   // commit this frame with ENABLE low and hold its first beat
    bit  double_commit    [MAX_FRAMES];   // commit a scratch set first, and write scratch values after the commit
    int  frame_start_cycle[MAX_FRAMES];

    // The whole set goes in one locked sequence, so that no other transfer, nor a register reset test, splits it
    task automatic program_config(input int frame, input logic [31:0] ctrl_clear);
        logic [31:0] ctrl;
        axil_acquire();
        locked_write(GATES_ADDR, config_word(frame, 1));
        locked_write(SCALE_ADDR, config_word(frame, 2));
        for (int w = 0; w < 16; w++)
            locked_write(MAP_ADDR + 12'(4 * w), config_word(frame, 3 + w));
        ctrl = (config_word(frame, 0) & ~ctrl_clear) | CTRL_COMMIT;
        locked_write(CTRL_ADDR, ctrl);
        axil_release();
    endtask

    // Values that no case uses for its frames: positions off, automatic scaling and a single gate
    task automatic program_scratch(input bit commit);
        axil_acquire();
        locked_write(GATES_ADDR, 32'h0000_0000);
        locked_write(SCALE_ADDR, 32'h0000_0100);
        for (int w = 0; w < 16; w += 5)
            locked_write(MAP_ADDR + 12'(4 * w), 32'h1F1F_1F1F);
        if (commit)
            locked_write(CTRL_ADDR, ctrl_shadow | CTRL_COMMIT);
        axil_release();
    endtask

    task automatic wait_pending(input bit value, input int frame, input int epoch);
        logic [31:0] status;
        int          reads;
        reads = 0;
        if (value) begin
            register_read(STATUS_ADDR, status);
            if (status[3] !== 1'b1)
                fail($sformatf("STATUS.PENDING is 0 after the start of frame %0d, though a later commit waits", frame));
            return;
        end
        forever begin
            register_read(STATUS_ADDR, status);
            if (writer_epoch != epoch)
                return;
            if (status[3] == value)
                return;
            reads++;
            if (reads == 4000) begin
                fail($sformatf("STATUS.PENDING stays %0b after the start of frame %0d", !value, frame));
                return;
            end
        end
    endtask

    task automatic config_writer(input int first_frame, input int last_frame, input int epoch);
        writer_busy = 1'b1;
        for (int f = first_frame; f < last_frame; f++) begin
            if (f > first_frame) begin
                while (frames_started < f) begin
                    @(posedge axil_clk);
                    if (writer_epoch != epoch) begin
                        writer_busy = 1'b0;
                        return;
                    end
                end
                wait_pending(pending_kept[f - 1], f - 1, epoch);
                if (writer_epoch != epoch) begin
                    writer_busy = 1'b0;
                    return;
                end
            end
            if (double_commit[f])
                program_scratch(1'b1);
            program_config(f, enable_pause[f] ? CTRL_ENABLE : 32'h0);
            if (double_commit[f])
                program_scratch(1'b0);
            committed_count = f + 1;
            if (enable_pause[f])
                release_enable_pause(f, epoch);
        end
        writer_busy = 1'b0;
    endtask

    // Holds the frame's first beat presented with ENABLE low for a while, then sets ENABLE
    task automatic release_enable_pause(input int frame, input int epoch);
        int waited;
        waited = 0;
        while (waited < 300) begin
            @(posedge clk);
            if (writer_epoch != epoch)
                return;
            if (s_axis_tvalid && in_present_index == frame_start_beat[frame])
                waited++;
        end
        if (frames_started > frame)
            fail($sformatf("frame %0d started while CTRL.ENABLE was 0", frame));
        note($sformatf("first beat of frame %0d held 300 cycles with ENABLE low", frame));
        register_write(CTRL_ADDR, config_word(frame, 0));
    endtask

    // ========================================================================
    // Input driver
    // ========================================================================

    localparam int GAPS_NONE   = 0;
    localparam int GAPS_RANDOM = 1;

    int  input_gaps;
    int  input_epoch;
    int  in_present_index;
    bit  scheduled_beat  [MAX_IN_BEATS];
    int  schedule_wait_index;
    int  schedule_go_edge;
    bit  driver_busy;

    function automatic int input_gap();
        int pick;
        if (input_gaps == GAPS_NONE)
            return 0;
        pick = random_range(0, 99);
        if (pick < 50)
            return 0;
        if (pick < 80)
            return random_range(1, 6);
        if (pick < 96)
            return random_range(7, 40);
        return random_range(41, 300);
    endfunction

    function automatic void present_beat(int index);
        s_axis_tdata     = in_mem[index][127:0];
        s_axis_tlast     = in_mem[index][128];
        s_axis_tuser     = in_mem[index][129];
        s_axis_tvalid    = 1'b1;
        in_present_index = index;
    endfunction

    task automatic driver_step(input int epoch, inout bit aborted);
        @(posedge clk);
        drive_point();
        if (input_epoch != epoch)
            aborted = 1'b1;
    endtask

    task automatic drive_input(input int first, input int last, input int epoch);
        int gap;
        bit taken;
        bit aborted;
        driver_busy = 1'b1;
        aborted     = 1'b0;
        driver_step(epoch, aborted);
        for (int i = first; i < last && !aborted; i++) begin
            gap = input_gap();
            if (gap > 0 || (pred_frame[i] >= 0 && committed_count <= pred_frame[i]) || scheduled_beat[i])
                s_axis_tvalid = 1'b0;
            repeat (gap) begin
                if (!aborted)
                    driver_step(epoch, aborted);
            end
            while (!aborted && pred_frame[i] >= 0 && committed_count <= pred_frame[i])
                driver_step(epoch, aborted);
            if (!aborted && scheduled_beat[i]) begin
                schedule_wait_index = i;
                while (!aborted && clk_cycle != schedule_go_edge)
                    driver_step(epoch, aborted);
                schedule_wait_index = -1;
                schedule_go_edge    = -1;
            end
            if (aborted)
                break;
            present_beat(i);
            do begin
                @(posedge clk);
                taken = s_axis_tready;
                drive_point();
                if (input_epoch != epoch)
                    aborted = 1'b1;
            end while (!taken && !aborted);
        end
        s_axis_tvalid = 1'b0;
        driver_busy   = 1'b0;
    endtask

    // ========================================================================
    // Input monitor
    // ========================================================================

    int in_accepted;
    int in_accept_cycle  [MAX_IN_BEATS];
    int out_accept_cycle [MAX_OUT_BEATS];
    int last_in_accept_cycle;
    int last_error_cycle;
    int error_events;
    int last_tready_rise;
    int last_tready_fall;
    bit tready_sample;

    always @(posedge clk) begin : input_monitor
        int index;
        if (s_axis_tready !== tready_sample) begin
            if (s_axis_tready === 1'b1)
                last_tready_rise = clk_cycle - 1;
            else
                last_tready_fall = clk_cycle - 1;
            tready_sample = s_axis_tready;
        end
        if (s_axis_tvalid && s_axis_tready && started) begin
            if (last_in_accept_cycle >= 0 && clk_cycle - last_in_accept_cycle < 4)
                fail($sformatf("input accepted beats %0d cycles apart; the datasheet allows one every four cycles",
                               clk_cycle - last_in_accept_cycle));
            last_in_accept_cycle = clk_cycle;
            in_accepted++;
            index = in_present_index;
            if (index >= 0)
                in_accept_cycle[index] = clk_cycle;
            if (index >= 0) begin
                if (pred_frame[index] >= 0) begin
                    frames_started                        = pred_frame[index] + 1;
                    frame_start_cycle[pred_frame[index]]  = clk_cycle;
                    expect_pending                        = 1'b0;
                    pending_change_cycle                  = clk_cycle;
                end
                if (pred_gate_start[index]) begin
                    busy_gates++;
                    busy_change_cycle = clk_cycle;
                end
            end
            if (index >= 0 && pred_error[index]) begin
                if (pred_gate_drop[index]) begin
                    busy_gates--;
                    busy_change_cycle = clk_cycle;
                end
                expect_error     = 1'b1;
                last_error_cycle = clk_cycle;
                error_events++;
                flags_changed();
            end
        end
    end

    // ========================================================================
    // Output monitor and m_axis_tready
    // ========================================================================

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_HOLD   = 2;

    int  out_index;
    int  out_limit;
    int  out_segment_base;
    int  out_mismatches;
    int  out_extra;
    int  ready_mode;
    int  ready_percent;
    int  ready_phase_left;
    int  hold_index;
    int  hold_release_edge;
    int  last_done_cycle;
    int  done_events;
    int  last_out_cycle;
    int  cell_first_cycle [MAX_CELLS];
    int  cells_seen;

    function automatic string beat_position(int index);
        int offset;
        offset = index - out_segment_base;
        return $sformatf("cell %0d beat %0d", offset / BEATS_PER_CELL, offset % BEATS_PER_CELL);
    endfunction

    function automatic void compare_beat(int index);
        logic [139:0] expected;
        expected = out_mem[index];
        if (m_axis_tdata === expected[127:0] && m_axis_tuser === expected[135:128] && m_axis_tlast === expected[136])
            return;
        out_mismatches++;
        if (out_mismatches <= 12) begin
            fail($sformatf("output %s (beat %0d of the run): got tdata %032h tuser %02h tlast %0b, expected tdata %032h tuser %02h tlast %0b",
                           beat_position(index), index, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                           expected[127:0], expected[135:128], expected[136]));
        end
    endfunction

    function automatic bit next_ready();
        if (ready_mode == READY_HOLD) begin
            if (out_index == hold_index)
                return clk_cycle + 1 >= hold_release_edge && hold_release_edge >= 0;
            return 1'b1;
        end
        if (ready_mode == READY_RANDOM) begin
            if (ready_phase_left == 0) begin
                case (random_range(0, 5))
                    0:       ready_percent = 100;
                    1:       ready_percent = 75;
                    2:       ready_percent = 50;
                    3:       ready_percent = 25;
                    4:       ready_percent = 5;
                    default: ready_percent = 0;
                endcase
                ready_phase_left = ready_percent == 0 ? random_range(20, 400) : random_range(20, 600);
            end
            ready_phase_left--;
            return random_range(0, 99) < ready_percent;
        end
        return 1'b1;
    endfunction

    always @(posedge clk) begin : output_monitor
        if (m_axis_tvalid === 1'b1 && m_axis_tready && started) begin
            if (out_index >= out_limit) begin
                out_extra++;
                if (out_extra <= 4)
                    fail($sformatf("output beat beyond the %0d expected: tdata %032h tuser %02h tlast %0b",
                                   out_limit - out_segment_base, m_axis_tdata, m_axis_tuser, m_axis_tlast));
            end else begin
                compare_beat(out_index);
                out_accept_cycle[out_index] = clk_cycle;
                if ((out_index - out_segment_base) % BEATS_PER_CELL == 0 && cells_seen < MAX_CELLS) begin
                    cell_first_cycle[cells_seen] = clk_cycle;
                    cells_seen++;
                end
                if (out_gate_end[out_index]) begin
                    busy_gates--;
                    busy_change_cycle = clk_cycle;
                end
                if (out_done_at[out_index]) begin
                    expect_done     = 1'b1;
                    last_done_cycle = clk_cycle;
                    done_events++;
                    flags_changed();
                end
                out_index++;
                last_out_cycle = clk_cycle;
            end
        end
        m_axis_tready <= next_ready();
    end

    // ========================================================================
    // Protocol and reset checks
    // ========================================================================

    int  core_low_edges;
    int  core_high_edges;
    int  register_low_edges;
    int  register_high_edges;
    bit  core_up;
    bit  register_up;
    bit  started;

    // Edge counts of the reset pins as the design's synchronizers see them, and the outputs during a reset. The
    // count and the check share one process, so that the check starts at a known edge.
    always @(posedge clk) begin : core_reset_watch
        if (!rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
        end else begin
            core_high_edges++;
            core_low_edges = 0;
        end
        core_up = started && core_high_edges > RESET_EDGES;
        if (started && core_low_edges > CORE_RESET_ACT_EDGES) begin
            if (s_axis_tready !== 1'b0)
                fail($sformatf("s_axis_tready is not low at edge %0d of a core reset", core_low_edges));
            if (m_axis_tvalid !== 1'b0)
                fail($sformatf("m_axis_tvalid is not low at edge %0d of a core reset", core_low_edges));
        end
    end

    always @(posedge axil_clk) begin : register_reset_watch
        if (!axil_rst_n) begin
            register_low_edges++;
            register_high_edges = 0;
        end else begin
            register_high_edges++;
            register_low_edges = 0;
        end
        register_up = started && register_high_edges > RESET_EDGES;
        if (started && register_low_edges > REGISTER_RESET_ACT_EDGES) begin
            if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq} !== 6'b0)
                fail($sformatf("at edge %0d of a register reset awready %b wready %b bvalid %b arready %b rvalid %b irq %b, all must be low",
                               register_low_edges, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                               s_axil_rvalid, irq));
        end
    end

    // Unknown values on control outputs
    always @(posedge clk) begin : unknown_stream_outputs
        if (core_up) begin
            if ($isunknown({s_axis_tready, m_axis_tvalid}))
                fail($sformatf("unknown s_axis_tready %b or m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
            if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tuser, m_axis_tdata}))
                fail("unknown m_axis tlast, tuser or tdata on a valid beat");
        end
    end

    always @(posedge axil_clk) begin : unknown_register_outputs
        if (register_up) begin
            if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
                fail("unknown AXI4-Lite ready, valid or irq");
            if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
                fail("unknown bresp");
            if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
                fail("unknown rresp or rdata");
        end
    end

    // m_axis valid held until accepted, beat stable while it waits
    property m_axis_hold;
        @(posedge clk) disable iff (!core_up)
        (m_axis_tvalid && !m_axis_tready) |=> m_axis_tvalid;
    endproperty

    property m_axis_stable;
        @(posedge clk) disable iff (!core_up)
        (m_axis_tvalid && !m_axis_tready) |=> ($stable(m_axis_tdata) && $stable(m_axis_tlast) && $stable(m_axis_tuser));
    endproperty

    m_axis_hold_check:   assert property (m_axis_hold)
                         else fail("m_axis_tvalid fell before the beat was accepted");
    m_axis_stable_check: assert property (m_axis_stable)
                         else fail("m_axis beat changed while it waited for tready");

    // AXI4-Lite handshakes and responses
    int write_outstanding;
    int read_outstanding;
    int write_waiting;

    always @(posedge axil_clk) begin : axil_protocol
        if (register_up) begin
            if (s_axil_bvalid && s_axil_bresp !== 2'b00)
                fail($sformatf("write response %b is not OKAY", s_axil_bresp));
            if (s_axil_rvalid && s_axil_rresp !== 2'b00)
                fail($sformatf("read response %b is not OKAY", s_axil_rresp));
            if (s_axil_awready !== s_axil_wready)
                fail("awready and wready do not rise together");
            if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
                fail("awready rose before both the write address and data were valid");
            if (s_axil_arready && !s_axil_arvalid)
                fail("arready rose without a read address");
            if (s_axil_bvalid && write_outstanding == 0)
                fail("write response without a write");
            if (s_axil_rvalid && read_outstanding == 0)
                fail("read data without a read");
            if (write_outstanding == 1 && !s_axil_bvalid)
                fail("write response did not follow in the cycle after the handshake");
            if (read_outstanding == 1 && !s_axil_rvalid)
                fail("read data did not follow in the cycle after the handshake");
            if (s_axil_awready && s_axil_bvalid)
                fail("write accepted while a write response waits");
            if (s_axil_arready && s_axil_rvalid)
                fail("read accepted while read data wait");
            if (s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid && write_outstanding == 0)
                write_waiting++;
            else
                write_waiting = 0;
            if (write_waiting > 1)
                fail("awready and wready did not rise one axil_clk cycle after the write address and data were valid");
        end else begin
            write_waiting = 0;
        end
        if (started && axil_rst_n) begin
            if (s_axil_bvalid && s_axil_bready)
                write_outstanding = 0;
            else if (write_outstanding > 0)
                write_outstanding = 2;
            if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)
                write_outstanding = 1;
            if (s_axil_rvalid && s_axil_rready)
                read_outstanding = 0;
            else if (read_outstanding > 0)
                read_outstanding = 2;
            if (s_axil_arvalid && s_axil_arready)
                read_outstanding = 1;
        end else begin
            write_outstanding = 0;
            read_outstanding  = 0;
        end
    end

    property bvalid_hold;
        @(posedge axil_clk) disable iff (!register_up || !axil_rst_n)
        (s_axil_bvalid && !s_axil_bready) |=> (s_axil_bvalid && $stable(s_axil_bresp));
    endproperty

    property rvalid_hold;
        @(posedge axil_clk) disable iff (!register_up || !axil_rst_n)
        (s_axil_rvalid && !s_axil_rready) |=> (s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp));
    endproperty

    bvalid_hold_check: assert property (bvalid_hold) else fail("bvalid or bresp changed before bready");
    rvalid_hold_check: assert property (rvalid_hold) else fail("rvalid, rdata or rresp changed before rready");

    // Outputs on axil_clk change only at axil_clk rising edges
    logic [5:0] register_outputs_odd;

    always @(posedge clk) begin : register_output_timing
        if (started) begin
            if (is_axil_edge(clk_cycle)) begin
                if (register_outputs_odd !== {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                                              s_axil_rvalid, irq})
                    fail("an AXI4-Lite output or irq changed at a clk edge where axil_clk does not rise");
            end else begin
                register_outputs_odd = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                                        irq};
            end
        end
    end

    // irq against the flags that the bench expects, once both have settled
    int last_irq_rise;
    int last_irq_fall;
    bit irq_sample;

    always @(posedge clk) begin : irq_monitor
        if (irq !== irq_sample) begin
            if (irq === 1'b1)
                last_irq_rise = clk_cycle - 1;
            else
                last_irq_fall = clk_cycle - 1;
            irq_sample = irq;
        end
        if (register_up && irq_model_on && status_model_on && core_up &&
            clk_cycle - flag_change_cycle > SETTLE_CYCLES && irq !== expected_irq())
            fail($sformatf("irq is %b; DONE %0b ERROR %0b IE_DONE %0b IE_ERROR %0b give %0b", irq, expect_done,
                           expect_error, ctrl_shadow[8], ctrl_shadow[9], expected_irq()));
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin : watchdog
        @(posedge clk);
        forever begin
            @(posedge clk);
            if (clk_cycle > watchdog_limit)
                fatal($sformatf("watchdog: %0d cycles passed; %0d of %0d output beats, %0d input beats accepted",
                                clk_cycle, out_index - out_segment_base, out_limit - out_segment_base, in_accepted));
            if (error_count > 100)
                fatal("too many errors");
        end
    end

    // ========================================================================
    // Run steps
    // ========================================================================

    task automatic init_signals();
        rst_n               = 1'b0;
        axil_rst_n          = 1'b0;
        s_axis_tdata        = '0;
        s_axis_tvalid       = 1'b0;
        s_axis_tlast        = 1'b0;
        s_axis_tuser        = 1'b0;
        m_axis_tready       = 1'b0;
        s_axil_awaddr       = '0;
        s_axil_awvalid      = 1'b0;
        s_axil_wdata        = '0;
        s_axil_wstrb        = '0;
        s_axil_wvalid       = 1'b0;
        s_axil_bready       = 1'b0;
        s_axil_araddr       = '0;
        s_axil_arvalid      = 1'b0;
        s_axil_rready       = 1'b0;
        scan_en             = 1'b0;
        scan_mode           = 1'b0;
        scan_in             = '0;

        error_count         = 0;
        first_error         = "";
        phase               = "start";
        watchdog_limit      = 40000;
        in_total            = 0;
        out_total           = 0;
        frame_total         = 0;
        segment_count       = 0;
        axil_lock           = 1'b0;
        axil_random         = 1'b0;
        write_count         = 0;
        read_count          = 0;
        write_raise_cycle   = -1;
        write_handshake_cycle = -1;
        read_handshake_cycle  = -1;
        committed_count     = 0;
        frames_started      = 0;
        writer_epoch        = 0;
        writer_busy         = 1'b0;
        input_gaps          = GAPS_NONE;
        input_epoch         = 0;
        in_present_index    = -1;
        schedule_wait_index = -1;
        schedule_go_edge    = -1;
        driver_busy         = 1'b0;
        in_accepted         = 0;
        last_in_accept_cycle = -1;
        last_error_cycle    = -1;
        error_events        = 0;
        last_tready_rise    = -1;
        last_tready_fall    = -1;
        tready_sample       = 1'b0;
        out_index           = 0;
        out_limit           = 0;
        out_segment_base    = 0;
        out_mismatches      = 0;
        out_extra           = 0;
        ready_mode          = READY_ALWAYS;
        ready_percent       = 100;
        ready_phase_left    = 0;
        hold_index          = -1;
        hold_release_edge   = -1;
        last_done_cycle     = -1;
        done_events         = 0;
        last_out_cycle      = -1;
        cells_seen          = 0;
        core_low_edges      = 0;
        core_high_edges     = 0;
        register_low_edges  = 0;
        register_high_edges = 0;
        core_up             = 1'b0;
        register_up         = 1'b0;
        started             = 1'b0;
        write_outstanding   = 0;
        read_outstanding    = 0;
        write_waiting       = 0;
        register_outputs_odd = '0;
        last_irq_rise       = -1;
        last_irq_fall       = -1;
        irq_sample          = 1'b0;
        flag_checks         = 0;
        pending_checks      = 0;
        busy_checks         = 0;
        expect_done         = 1'b0;
        expect_error        = 1'b0;
        expect_pending      = 1'b0;
        pending_known       = 1'b1;
        status_model_on     = 1'b1;
        irq_model_on        = 1'b1;
        flag_change_cycle   = 0;
        pending_change_cycle = 0;
        busy_change_cycle   = 0;
        busy_gates          = 0;
        busy_known          = 1'b1;
        for (int i = 0; i < MAX_FRAMES; i++) begin
            pending_kept[i]      = 1'b0;
            enable_pause[i]      = 1'b0;
            double_commit[i]     = 1'b0;
            frame_start_cycle[i] = -1;
            frame_start_beat[i]  = -1;
            frame_gates[i]       = 0;
            frame_gates_kept[i]  = 0;
        end
        for (int i = 0; i < MAX_IN_BEATS; i++) begin
            scheduled_beat[i]  = 1'b0;
            pred_frame[i]      = -1;
            pred_error[i]      = 1'b0;
            pred_gate_start[i] = 1'b0;
            pred_gate_drop[i]  = 1'b0;
        end
        for (int i = 0; i < MAX_IN_BEATS; i++)
            in_accept_cycle[i] = -1;
        for (int i = 0; i < MAX_OUT_BEATS; i++) begin
            out_accept_cycle[i] = -1;
            out_done_at[i]  = 1'b0;
            out_gate_end[i] = 1'b0;
        end
        shadow_reset();
    endtask

    task automatic initial_reset();
        repeat (8) @(posedge axil_clk);
        started = 1'b1;
        repeat (8) @(posedge axil_clk);
        drive_point();
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
        repeat (4) @(posedge axil_clk);
    endtask

    // Plans one stream of segments that runs without a core reset between them
    task automatic plan_stream(input int first_segment, input int last_segment);
        int first_frame;
        int last_frame;
        int gates;
        predict_restart(segment_frame_base[first_segment]);
        predict_beats(segment_in_base[first_segment],
                      last_segment == segment_count ? in_total : segment_in_base[last_segment]);
        for (int s = first_segment; s < last_segment; s++) begin
            if (pred_frames < segment_frame_base[s] + segment_frame_count[s])
                fail($sformatf("%s: the input rules start %0d frames, the vectors configure %0d", segment_name[s],
                               pred_frames - segment_frame_base[s], segment_frame_count[s]));
            plan_output(segment_frame_base[s], segment_frame_base[s] + segment_frame_count[s],
                        segment_out_base[s], segment_out_count[s], segment_name[s]);
        end
        gates = 0;
        for (int s = first_segment; s < last_segment; s++)
            gates += segment_gates[s];
        watchdog_limit += 20000 + 16000 * gates;
    endtask

    task automatic start_stream(input int first_beat, input int last_beat, input int first_frame,
                                input int last_frame, input int out_first, input int out_last);
        out_segment_base = out_first;
        out_index        = out_first;
        out_limit        = out_last;
        fork
            config_writer(first_frame, last_frame, writer_epoch);
            drive_input(first_beat, last_beat, input_epoch);
            status_poller();
        join_none
    endtask

    // STATUS and one register read back every few hundred cycles while the stream runs
    task automatic status_poller();
        logic [31:0] value;
        while (out_index < out_limit || driver_busy) begin
            repeat (random_range(200, 800)) @(posedge clk);
            register_read(STATUS_ADDR, value);
            register_check(12'(4 * (random_range(0, 1) == 0 ? random_range(0, 4) : random_range(16, 31))));
        end
    endtask

    task automatic wait_output_end(input int timeout_cycles);
        int start;
        start = clk_cycle;
        while (out_index < out_limit) begin
            @(posedge clk);
            if (clk_cycle - start > timeout_cycles) begin
                fail($sformatf("only %0d of %0d expected output beats arrived", out_index - out_segment_base,
                               out_limit - out_segment_base));
                return;
            end
        end
        // Anything that still leaves is extra
        repeat (800) @(posedge clk);
    endtask

    // Status at the end of a run
    task automatic final_checks();
        logic [31:0] status;
        phase = "final checks";
        while (writer_busy || driver_busy)
            @(posedge clk);
        repeat (40) @(posedge clk);
        register_read(STATUS_ADDR, status);
        note($sformatf("final STATUS 0x%08h, irq %b, %0d output beats, %0d mismatches", status, irq,
                       out_index - out_segment_base, out_mismatches));
        if (status_model_on && busy_known && status[0] !== 1'b0 && busy_gates == 0)
            fail("STATUS.BUSY is 1 after every accepted gate has left");
        if (irq !== expected_irq() && status_model_on)
            fail($sformatf("irq %b at the end, expected %b", irq, expected_irq()));
        note($sformatf("%0d register writes and %0d reads; STATUS reads checked for DONE and ERROR %0d, PENDING %0d, BUSY %0d times",
                       write_count, read_count, flag_checks, pending_checks, busy_checks));
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // Cases run back to back with the stall pattern set. "+partial" adds a frame whose first gate is dropped,
    // built from the case before it.
    task automatic run_cases(input string names[$]);
        int first_segment;
        int segment;
        first_segment = segment_count;
        foreach (names[i]) begin
            if (names[i] == "+partial") begin
                append_partial_frame(segment_count - 1, 6);
                continue;
            end
            segment = load_case(names[i]);
            if (segment < 0)
                return;
        end
        plan_stream(first_segment, segment_count);
        if (error_count > 0)
            return;
        if (input_gaps != GAPS_NONE || ready_mode != READY_ALWAYS)
            watchdog_limit += 40000 * (segment_count - first_segment) + in_total * 30;
        phase = "stream";
        start_stream(segment_in_base[first_segment], in_total, segment_frame_base[first_segment], frame_total,
                     segment_out_base[first_segment], out_total);
        wait_output_end(watchdog_limit);
        final_checks();
    endtask

    task automatic test_smoke();
        run_cases('{"smoke"});
    endtask

    task automatic test_random();
        axil_random = 1'b1;
        run_cases('{"random"});
    endtask

    task automatic test_stalls();
        axil_random = 1'b1;
        input_gaps  = GAPS_RANDOM;
        ready_mode  = READY_RANDOM;
        for (int f = 0; f < MAX_FRAMES; f++)
            enable_pause[f] = f == 1;
        run_cases('{"random"});
    endtask

    // At each frame done, or stream error, irq rises and the flag reads 1. A W1C without the strobe of byte 0
    // leaves it, and a W1C clears it and irq. Events that come while one is handled are taken with it, and the
    // watch ends after max_events.
    task automatic flag_watch(input bit is_error, input int max_events);
        int          seen;
        int          event_cycle;
        logic [31:0] status;
        logic [31:0] bit_mask;
        bit          other_high;
        string       name;
        name     = is_error ? "ERROR" : "DONE";
        bit_mask = is_error ? STATUS_ERROR : STATUS_DONE;
        seen     = 0;
        while (out_limit == 0)
            @(posedge clk);
        while (seen < max_events) begin
            while ((is_error ? error_events : done_events) == seen) begin
                if (out_index >= out_limit && !driver_busy)
                    return;
                @(posedge clk);
            end
            seen        = is_error ? error_events : done_events;
            event_cycle = is_error ? last_error_cycle : last_done_cycle;
            other_high  = is_error ? expect_done && ctrl_shadow[8] : expect_error && ctrl_shadow[9];
            repeat (SETTLE_CYCLES + 4) @(posedge clk);
            if (ctrl_shadow[is_error ? 9 : 8]) begin
                if (irq !== 1'b1 || (!other_high && last_irq_rise < event_cycle))
                    fail($sformatf("irq did not rise after the %s event at cycle %0d", name, event_cycle));
                else
                    note($sformatf("%s event at cycle %0d, irq rose after edge %0d", name, event_cycle, last_irq_rise));
            end
            register_read(STATUS_ADDR, status);
            if ((status & bit_mask) == 0)
                fail($sformatf("STATUS.%s is not 1 after its event", name));
            register_write(STATUS_ADDR, bit_mask, 4'b1110);
            register_read(STATUS_ADDR, status);
            if ((status & bit_mask) == 0)
                fail($sformatf("a write of %s without the strobe of byte 0 cleared it", name));
            register_write(STATUS_ADDR, bit_mask | STATUS_PENDING | STATUS_BUSY);
            repeat (SETTLE_CYCLES + 4) @(posedge clk);
            register_read(STATUS_ADDR, status);
            if ((is_error ? error_events : done_events) == seen) begin
                if ((status & bit_mask) != 0)
                    fail($sformatf("W1C did not clear STATUS.%s", name));
                if (irq !== expected_irq())
                    fail($sformatf("irq is %b after %s was cleared, expected %b", irq, name, expected_irq()));
            end
        end
    endtask

    task automatic test_workload();
        int first_segment;
        int cycles;
        int cells;
        int figure;
        first_segment = segment_count;
        if (load_case("workload") < 0)
            return;
        plan_stream(first_segment, segment_count);
        if (error_count > 0)
            return;
        phase = "workload";
        start_stream(segment_in_base[first_segment], in_total, segment_frame_base[first_segment], frame_total,
                     segment_out_base[first_segment], out_total);
        fork
            flag_watch(1'b0, MAX_FRAMES);
        join_none
        wait_output_end(watchdog_limit);
        if (done_events == 0)
            fail("the workload produced no frame done");
        final_checks();
        cells = cells_seen;
        if (cells < 2) begin
            fail("too few cells to measure the cell time");
            return;
        end
        cycles = cell_first_cycle[cells - 1] - cell_first_cycle[0];
        figure = (2 * cycles + (cells - 1)) / (2 * (cells - 1));
        note($sformatf("%0d cells, %0d cycles from the first beat of the first cell to that of the last",
                       cells, cycles));
        $display("FIGURE cell_cycles %0d", figure);
        if (figure > 96)
            fail($sformatf("sustained cell time %0d cycles exceeds the specification's 96", figure));
    endtask

    task automatic test_stream_error();
        logic [31:0] status;
        fork
            flag_watch(1'b1, 1);
        join_none
        run_cases('{"stream_error", "smoke", "+partial", "smoke"});
        note($sformatf("%0d stream errors", error_events));
        if (error_events == 0)
            fail("the case gave no stream error");
        // W1C of DONE and ERROR in one write, both set
        repeat (SETTLE_CYCLES) @(posedge clk);
        register_read(STATUS_ADDR, status);
        if (status[2:1] !== {expect_error, expect_done})
            fail($sformatf("DONE and ERROR read %b at the end, expected %b", status[2:1], {expect_error, expect_done}));
        register_write(STATUS_ADDR, STATUS_DONE | STATUS_ERROR);
        repeat (SETTLE_CYCLES + 4) @(posedge clk);
        register_read(STATUS_ADDR, status);
        if (status[2:1] !== 2'b00)
            fail($sformatf("DONE and ERROR read %b after one W1C of both", status[2:1]));
        if (irq !== 1'b0)
            fail("irq stays high after DONE and ERROR were cleared");
    endtask

    // Every later frame's set goes in after a scratch set was committed, and scratch values follow its commit
    task automatic test_r1_frames();
        for (int f = 1; f < MAX_FRAMES; f++)
            double_commit[f] = 1'b1;
        run_cases('{"r1_frames"});
    endtask

    task automatic test_r3_r9();
        run_cases('{"r3_fullscale", "r9_phase"});
    endtask

    // ------------------------------------------------------------------------
    // Core reset in the middle of traffic
    // ------------------------------------------------------------------------

    // The core reset clears the flags and empties the block
    function automatic void core_reset_expect(int settle_cycle);
        expect_done       = 1'b0;
        expect_error      = 1'b0;
        busy_gates        = 0;
        busy_change_cycle = settle_cycle;
        flag_change_cycle = settle_cycle;
    endfunction

    task automatic test_reset_core();
        int          segment_a;
        int          segment_b;
        int          frame_b;
        int          cut;
        int          cut_cell;
        int          reset_cycles;
        bit          taken;
        logic [31:0] value;

        segment_a = load_case("reset_a");
        segment_b = load_case("reset_b");
        if (segment_a < 0 || segment_b < 0)
            return;
        plan_stream(segment_a, segment_a + 1);
        plan_stream(segment_b, segment_b + 1);
        if (error_count > 0)
            return;
        frame_b = segment_frame_base[segment_b];

        phase = "reset_a";
        start_stream(segment_in_base[segment_a], segment_in_base[segment_a] + segment_in_count[segment_a],
                     segment_frame_base[segment_a], frame_b, segment_out_base[segment_a],
                     segment_out_base[segment_a] + segment_out_count[segment_a]);

        // Reset in the middle of a cell once a few cells have left
        cut_cell = segment_out_count[segment_a] / BEATS_PER_CELL > 8 ? 6 : 1;
        while (out_index < segment_out_base[segment_a] + cut_cell * BEATS_PER_CELL + 7)
            @(posedge clk);
        drive_point();
        rst_n = 1'b0;
        input_epoch++;
        writer_epoch++;
        cut = out_index - segment_out_base[segment_a];
        core_reset_expect(clk_cycle + RESET_EDGES);
        note($sformatf("rst_n asserted after %0d output beats of reset_a", cut));
        phase = "core reset";

        // Register traffic while the core is in reset; the registers keep their values
        while (writer_busy)
            @(posedge axil_clk);
        register_check(GATES_ADDR);
        register_check(SCALE_ADDR);
        register_check(CTRL_ADDR);
        register_check(MAP_ADDR);
        register_check(MAP_ADDR + 12'h03C);
        register_check(ID_ADDR);
        while (core_low_edges <= RESET_EDGES + 2)
            @(posedge clk);

        out_segment_base  = segment_out_base[segment_b];
        out_index         = segment_out_base[segment_b];
        out_limit         = segment_out_base[segment_b] + segment_out_count[segment_b];
        cells_seen        = 0;

        // A commit during the core reset completes and stays pending
        program_config(frame_b, 32'h0);
        committed_count = frame_b + 1;
        frames_started  = frame_b;
        register_read(STATUS_ADDR, value);
        if (value[3] !== 1'b1)
            fail("STATUS.PENDING is not 1 after a commit during the core reset");
        if (value[2:1] !== 2'b00)
            fail($sformatf("STATUS DONE and ERROR read %b during the core reset, not cleared", value[2:1]));
        register_check(GATES_ADDR);
        register_check(MAP_ADDR + 12'h020);
        reset_cycles = core_low_edges;

        // Release, with an input beat in the first cycle after the reset
        while (driver_busy)
            @(posedge clk);
        @(posedge clk);
        drive_point();
        rst_n            = 1'b1;
        s_axis_tdata     = in_mem[segment_in_base[segment_b]][127:0] ^ {4{32'h0F0F_F0F0}};
        s_axis_tlast     = 1'b0;
        s_axis_tuser     = 1'b0;
        s_axis_tvalid    = 1'b1;
        in_present_index = -1;
        note($sformatf("rst_n released after %0d cycles with a beat presented", reset_cycles));
        do begin
            @(posedge clk);
            taken = s_axis_tready;
            drive_point();
        end while (!taken);
        s_axis_tvalid = 1'b0;
        note("the beat presented at the release was accepted");
        register_read(STATUS_ADDR, value);
        if (value[3] !== 1'b1)
            fail("STATUS.PENDING is not 1 after the core reset, before a frame start");

        phase = "reset_b";
        fork
            config_writer(frame_b + 1, frame_total, writer_epoch);
            drive_input(segment_in_base[segment_b], segment_in_base[segment_b] + segment_in_count[segment_b],
                        input_epoch);
        join_none
        wait_output_end(watchdog_limit);
        if (cut < BEATS_PER_CELL)
            fail("the reset came before a whole cell of reset_a had left");
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Register reset in the middle of traffic
    // ------------------------------------------------------------------------

    // A register reset that takes effect at the edge where a write's and a read's ready would rise. The pin falls
    // after edge 0 and the valids rise after edge 2, so without the reset awready, wready and arready would be high
    // from edge 3 to edge 4. The caller holds the lock and the bus is idle with no response waiting.
    task automatic reset_meets_handshake();
        logic [31:0] value;
        bit          ok;
        int          handshake;

        @(posedge axil_clk);
        drive_point();
        axil_rst_n = 1'b0;
        repeat (REGISTER_RESET_ACT_EDGES - 1) @(posedge axil_clk);
        drive_point();
        s_axil_awaddr  = GATES_ADDR;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = 32'h0000_005A;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = 1'b1;
        s_axil_bready  = 1'b1;
        s_axil_araddr  = GATES_ADDR;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = 1'b1;
        repeat (2) @(posedge axil_clk);
        if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000)
            fail($sformatf("awready %b wready %b arready %b at the edge after a register reset took effect in the cycle of their handshake; the transfers are lost",
                           s_axil_awready, s_axil_wready, s_axil_arready));
        drive_point();
        axil_idle();
        repeat (6) @(posedge axil_clk);
        note("axil_rst_n took effect at the edge of a write and a read handshake");

        drive_point();
        axil_rst_n = 1'b1;
        axil_read(GATES_ADDR, 0, value, ok, handshake);
        if (!ok || value !== reset_value(GATES_ADDR))
            fail($sformatf("GATES reads 0x%08h after a write lost to the register reset, reset value 0x%08h", value,
                           reset_value(GATES_ADDR)));
    endtask

    task automatic test_reset_axil();
        int          first_segment;
        int          frame;
        bit          ok;
        bit          write_taken;
        bit          read_taken;
        logic [31:0] value;
        int          handshake;

        first_segment = segment_count;
        if (load_case("random") < 0)
            return;
        plan_stream(first_segment, segment_count);
        if (error_count > 0)
            return;
        phase = "stream";
        start_stream(segment_in_base[first_segment], in_total, segment_frame_base[first_segment], frame_total,
                     segment_out_base[first_segment], out_total);

        // Reset once a few cells have left while the next frame's set waits to be taken
        while (out_index < segment_out_base[first_segment] + segment_out_count[first_segment] / 3 &&
               !(out_index >= segment_out_base[first_segment] + 4 * BEATS_PER_CELL && committed_count > frames_started))
            @(posedge clk);
        axil_acquire();
        phase = "register reset";

        // A write and a read in flight, their responses waiting
        @(posedge axil_clk);
        drive_point();
        s_axil_awaddr  = SCALE_ADDR;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = 32'h0000_0107;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = 1'b1;
        s_axil_bready  = 1'b0;
        s_axil_araddr  = GATES_ADDR;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = 1'b0;
        repeat (3) begin
            @(posedge axil_clk);
            write_taken = s_axil_awvalid && s_axil_awready;
            read_taken  = s_axil_arvalid && s_axil_arready;
            drive_point();
            if (write_taken) begin
                s_axil_awvalid = 1'b0;
                s_axil_wvalid  = 1'b0;
            end
            if (read_taken)
                s_axil_arvalid = 1'b0;
        end
        if (!s_axil_bvalid || !s_axil_rvalid)
            fail("the write and read in flight have no response waiting");
        axil_rst_n = 1'b0;
        axil_idle();
        note("axil_rst_n asserted with a write and a read response waiting");
        repeat (8) @(posedge axil_clk);
        shadow_reset();
        expect_pending       = 1'b0;
        pending_known        = 1'b1;
        pending_change_cycle = clk_cycle;
        flags_changed();

        // The first transfer after the reset, issued in its first cycle
        drive_point();
        axil_rst_n = 1'b1;
        axil_read(ID_ADDR, 0, value, ok, handshake);
        if (!ok || value !== ID_VALUE)
            fail($sformatf("first read after the register reset returned 0x%08h", value));
        for (int i = 0; i < 32; i++)
            if (i <= 2 || i == 4 || i >= 16) begin
                axil_read(12'(4 * i), 0, value, ok, handshake);
                if (value !== reset_value(12'(4 * i)))
                    fail($sformatf("%s reads 0x%08h after the register reset, reset value 0x%08h",
                                   register_name(12'(4 * i)), value, reset_value(12'(4 * i))));
            end
        axil_read(STATUS_ADDR, 0, value, ok, handshake);
        note($sformatf("STATUS reads 0x%08h after the register reset", value));
        check_read(STATUS_ADDR, value, handshake);
        if (value[3] !== 1'b0)
            fail("STATUS.PENDING is not cleared by the register reset");
        reset_meets_handshake();
        axil_release();

        // Software sets up again; a configuration committed before the reset is committed again
        phase = "stream";
        frame = committed_count - 1;
        if (committed_count > frames_started) begin
            note($sformatf("configuration %0d was pending at the register reset and is committed again", frame));
            program_config(frame, 32'h0);
        end else if (frame >= 0) begin
            register_write(CTRL_ADDR, config_word(frame, 0));
        end
        wait_output_end(watchdog_limit);
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Frame start meeting a register reset
    // ------------------------------------------------------------------------

    // Frames of case r1_frames with the sets before and after the resets, and of case reset_b with the set after
    // the resets that meet a clk reset
    localparam int START_OLD_FRAME  = 2;
    localparam int START_NEW_FRAME  = 1;
    localparam int START_CORE_FRAME = 0;

    // tready window either side of edge N, and wait after a commit with ENABLE low
    localparam int START_WINDOW     = 3;
    localparam int START_HOLD       = 40;

    // Edges from the fall of rst_n to edge N where a clk reset meets the register reset
    localparam int START_CORE_LEAD  = 14;

    // One frame of a segment without stream errors, with its set and expected output
    function automatic void append_frame(int segment, int frame);
        int in_first;
        int out_first;
        int gates;

        in_first  = segment_in_base[segment];
        out_first = segment_out_base[segment];
        for (int k = 0; k < frame; k++) begin
            gates      = int'(config_word(segment_frame_base[segment] + k, 1) & 32'hFF) + 1;
            in_first  += gates * BEATS_PER_GATE;
            out_first += gates * OUT_BEATS_PER_GATE;
        end
        gates = int'(config_word(segment_frame_base[segment] + frame, 1) & 32'hFF) + 1;
        if (frame >= segment_frame_count[segment] ||
            in_first + gates * BEATS_PER_GATE > segment_in_base[segment] + segment_in_count[segment] ||
            out_first + gates * OUT_BEATS_PER_GATE > segment_out_base[segment] + segment_out_count[segment]) begin
            fail($sformatf("%s has no frame %0d of %0d gates", segment_name[segment], frame, gates));
            return;
        end
        if (in_total + gates * BEATS_PER_GATE + 1 > MAX_IN_BEATS ||
            out_total + gates * OUT_BEATS_PER_GATE > MAX_OUT_BEATS || frame_total == MAX_FRAMES) begin
            fail($sformatf("frame %0d of %s does not fit the bench's arrays", frame, segment_name[segment]));
            return;
        end

        for (int w = 0; w < CONFIG_WORDS; w++)
            config_mem[frame_total * CONFIG_WORDS + w] = config_word(segment_frame_base[segment] + frame, w);
        for (int i = 0; i < gates * BEATS_PER_GATE; i++)
            in_mem[in_total + i] = in_mem[in_first + i];
        for (int i = 0; i < gates * OUT_BEATS_PER_GATE; i++)
            out_mem[out_total + i] = out_mem[out_first + i];
        in_total    += gates * BEATS_PER_GATE;
        out_total   += gates * OUT_BEATS_PER_GATE;
        frame_total++;
    endfunction

    // Segment of frames copied from loaded segments, frame i from segment sources[i]
    function automatic int copy_frames(string name, int sources[$], int frames[$]);
        int segment;
        if (sources.size() != frames.size()) begin
            fail($sformatf("segment %s: %0d sources for %0d frames", name, sources.size(), frames.size()));
            return -1;
        end
        if (segment_count == MAX_SEGMENTS) begin
            fail($sformatf("segment %s does not fit the bench's arrays", name));
            return -1;
        end
        segment                     = segment_count;
        segment_name[segment]       = name;
        segment_in_base[segment]    = in_total;
        segment_out_base[segment]   = out_total;
        segment_frame_base[segment] = frame_total;
        segment_count++;
        foreach (frames[i])
            append_frame(sources[i], frames[i]);
        segment_in_count[segment]    = in_total - segment_in_base[segment];
        segment_out_count[segment]   = out_total - segment_out_base[segment];
        segment_frame_count[segment] = frame_total - segment_frame_base[segment];
        segment_gates[segment]       = segment_in_count[segment] / BEATS_PER_GATE;
        return segment;
    endfunction

    // Two sets of the run, or a set and the reset values (frame -1), must differ in shift and map, and in gate count
    // where asked
    function automatic void check_sets_differ(int frame_a, int frame_b, bit gates, string name_a, string name_b);
        logic [31:0] sets   [2][CONFIG_WORDS];
        int          frames [2];
        bit          map_differs;

        frames = '{frame_a, frame_b};
        for (int k = 0; k < 2; k++) begin
            if (frames[k] >= 0) begin
                for (int w = 0; w < CONFIG_WORDS; w++)
                    sets[k][w] = config_word(frames[k], w);
            end else begin
                sets[k][1] = reset_value(GATES_ADDR);
                sets[k][2] = reset_value(SCALE_ADDR);
                for (int w = 0; w < 16; w++)
                    sets[k][3 + w] = reset_value(MAP_ADDR + 12'(4 * w));
            end
        end

        map_differs = 1'b0;
        for (int w = 3; w < 19; w++)
            map_differs |= (sets[0][w] & stored_mask(MAP_ADDR)) != (sets[1][w] & stored_mask(MAP_ADDR));
        if (gates && sets[0][1][7:0] == sets[1][1][7:0])
            fail($sformatf("%s and %s have the same gate count", name_a, name_b));
        if (sets[0][2][5:0] == sets[1][2][5:0])
            fail($sformatf("%s and %s have the same SHIFT", name_a, name_b));
        if (!map_differs)
            fail($sformatf("%s and %s have the same map", name_a, name_b));
    endfunction

    function automatic string edge_name(int delta);
        if (delta == 0)
            return "N";
        return $sformatf("N%s%0d", delta > 0 ? "+" : "-", delta > 0 ? delta : -delta);
    endfunction

    // Offers the frame's first beat for edge N + offset, N being the clk edge at which a register reset acts. A
    // write response and read data wait through the reset, so that their fall marks edge N. With core_reset, a clk
    // reset that takes effect at edge N - 12 ends at edge N + core_end, and the register reset's pin is low for two
    // axil_clk cycles instead of three.
    task automatic start_trial(input int frame, input int offset, input bit core_reset, input int core_end);
        int          beat;
        int          core_edge;
        int          core_release;
        int          pin_edge;
        int          pin_release;
        int          reset_edge;
        int          target;
        int          first;
        int          edges;
        int          accepted;
        int          handshake;
        bit          write_taken;
        bit          read_taken;
        bit          ok;
        bit          expected;
        logic        ready           [2 * START_WINDOW + 1];
        logic [11:0] reset_registers [4];
        string       pattern;
        string       core_text;
        logic [31:0] value;

        reset_registers = '{CTRL_ADDR, GATES_ADDR, SCALE_ADDR, MAP_ADDR};
        beat            = frame_start_beat[frame];
        core_edge       = -1;
        core_text       = core_reset ? $sformatf(" and the clk reset ending at %s", edge_name(core_end)) : "";
        phase           = $sformatf("reset_start, first beat for %s%s", edge_name(offset), core_text);
        while (schedule_wait_index != beat)
            @(posedge clk);
        wait_input_idle_ready();

        // The clk reset drops the data in the block, so the frames before must have left
        while (core_reset && busy_gates > 0)
            @(posedge clk);
        axil_acquire();

        // Set taken and ENABLE set
        axil_read(STATUS_ADDR, 0, value, ok, handshake);
        check_read(STATUS_ADDR, value, handshake);
        if (value[3] !== 1'b0)
            fail("STATUS.PENDING reads 1 before the register reset, the set before it is not taken");
        axil_read(CTRL_ADDR, 0, value, ok, handshake);
        check_read(CTRL_ADDR, value, handshake);

        // Responses waiting
        @(posedge axil_clk);
        drive_point();
        s_axil_awaddr  = 12'h014;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = 32'h0000_0000;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = 1'b1;
        s_axil_bready  = 1'b0;
        s_axil_araddr  = ID_ADDR;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = 1'b0;
        edges = 0;
        while (s_axil_awvalid || s_axil_arvalid) begin
            @(posedge axil_clk);
            write_taken = s_axil_awvalid && s_axil_awready;
            read_taken  = s_axil_arvalid && s_axil_arready;
            drive_point();
            if (write_taken) begin
                s_axil_awvalid = 1'b0;
                s_axil_wvalid  = 1'b0;
            end
            if (read_taken)
                s_axil_arvalid = 1'b0;
            edges++;
            if (edges == 4 && (s_axil_awvalid || s_axil_arvalid)) begin
                fail("no handshake of the write and read before the register reset");
                axil_idle();
            end
        end

        // Clk reset first, from edge N - START_CORE_LEAD
        if (core_reset) begin
            core_edge = clk_cycle;
            rst_n     = 1'b0;
            core_reset_expect(core_edge + RESET_EDGES);
            while (clk_cycle < core_edge + START_CORE_LEAD - 2 * REGISTER_RESET_ACT_EDGES)
                @(posedge clk);
            drive_point();
        end

        // Register reset
        pin_edge         = clk_cycle;
        reset_edge       = pin_edge + 2 * REGISTER_RESET_ACT_EDGES;
        pin_release      = core_reset ? reset_edge - 2 : reset_edge;
        core_release     = reset_edge + core_end - CORE_RESET_ACT_EDGES;
        target           = reset_edge + offset;
        schedule_go_edge = target - 1;
        axil_rst_n       = 1'b0;
        if (!is_axil_edge(pin_edge))
            fail($sformatf("axil_rst_n was driven after clk edge %0d, which is not an axil_clk edge", pin_edge));

        // Edges around N
        first = reset_edge - START_WINDOW;
        while (clk_cycle < reset_edge + START_WINDOW) begin
            @(posedge clk);
            if (clk_cycle >= first)
                ready[clk_cycle - first] = s_axis_tready;
            if (clk_cycle == reset_edge && {s_axil_bvalid, s_axil_rvalid} !== 2'b11)
                fail($sformatf("bvalid %b rvalid %b at edge N = %0d: the register reset acted before edge N",
                               s_axil_bvalid, s_axil_rvalid, reset_edge));
            if (clk_cycle == reset_edge + 1 &&
                {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq} !== 6'b0)
                fail($sformatf("after edge N = %0d awready %b wready %b bvalid %b arready %b rvalid %b irq %b, all must be low: the register reset did not act at edge N",
                               reset_edge, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                               s_axil_rvalid, irq));
            if (clk_cycle == pin_release || (core_reset && clk_cycle == core_release)) begin
                drive_point();
                if (clk_cycle == pin_release)
                    axil_rst_n = 1'b1;
                if (core_reset && clk_cycle == core_release)
                    rst_n = 1'b1;
            end
        end
        if (core_reset && rst_n !== 1'b1)
            fail($sformatf("rst_n was not released after edge %s", edge_name(core_release - reset_edge)));

        // tready against the window
        pattern = "";
        for (int k = 0; k <= 2 * START_WINDOW; k++) begin
            pattern = {pattern, ready[k] === 1'b1 ? "1" : (ready[k] === 1'b0 ? "0" : "x")};
            if (core_reset && first + k <= reset_edge)
                continue;
            if (first + k <= target && first + k <= reset_edge)
                expected = 1'b1;
            else if (first + k <= target + 3 || offset > 0)
                expected = 1'b0;
            else
                continue;
            if (ready[k] !== expected)
                fail($sformatf("s_axis_tready is %b at edge %s = %0d with the first beat offered for edge %s%s, expected %b",
                               ready[k], edge_name(first + k - reset_edge), first + k, edge_name(offset), core_text,
                               expected));
        end
        accepted = in_accept_cycle[beat];
        note($sformatf("%saxil_rst_n low after edge %0d, acting at edge N = %0d, first beat offered for %s: tready %s at %s to %s, %s",
                       core_reset ? $sformatf("rst_n low after %s and high after %s, ", edge_name(core_edge - reset_edge),
                                              edge_name(core_release - reset_edge)) : "",
                       pin_edge, reset_edge, edge_name(offset), pattern, edge_name(-START_WINDOW),
                       edge_name(START_WINDOW),
                       accepted >= 0 ? $sformatf("accepted at %s", edge_name(accepted - reset_edge)) : "held"));
        if (offset <= 0 && accepted != target)
            fail($sformatf("first beat offered for edge %s = %0d %s", edge_name(offset), target,
                           accepted >= 0 ? $sformatf("was accepted at edge %0d", accepted) : "was not accepted"));
        if (offset > 0 && accepted >= 0)
            fail($sformatf("first beat offered after the register reset at edge N = %0d%s was accepted at edge %s with CTRL.ENABLE 0",
                           reset_edge, core_text, edge_name(accepted - reset_edge)));

        // Reset values
        shadow_reset();
        expect_pending       = 1'b0;
        pending_known        = 1'b1;
        pending_change_cycle = clk_cycle;
        flags_changed();
        axil_idle();
        foreach (reset_registers[i]) begin
            axil_read(reset_registers[i], 0, value, ok, handshake);
            if (!ok)
                fail($sformatf("read of %s after the register reset did not complete", register_name(reset_registers[i])));
            check_read(reset_registers[i], value, handshake);
        end
        axil_release();
        if (offset <= 0)
            return;

        // New set, then ENABLE
        program_config(frame, CTRL_ENABLE);
        repeat (START_HOLD) @(posedge clk);
        axil_acquire();
        if (in_accept_cycle[beat] >= 0)
            fail($sformatf("first beat accepted at edge %0d, after a commit with CTRL.ENABLE 0", in_accept_cycle[beat]));
        axil_read(STATUS_ADDR, 0, value, ok, handshake);
        check_read(STATUS_ADDR, value, handshake);
        if (value[3] !== 1'b1)
            fail("STATUS.PENDING reads 0 after the commit, while the first beat waits");
        axil_read(CTRL_ADDR, 0, value, ok, handshake);
        check_read(CTRL_ADDR, value, handshake);
        axil_write(CTRL_ADDR, config_word(frame, 0), 4'hF, ORDER_TOGETHER, 0, 0, ok);
        handshake = write_handshake_cycle;
        axil_release();
        while (in_accept_cycle[beat] < 0 && clk_cycle < handshake + SETTLE_CYCLES)
            @(posedge clk);
        accepted = in_accept_cycle[beat];
        note($sformatf("CTRL.ENABLE written at edge %0d, first beat %s", handshake,
                       accepted >= 0 ? $sformatf("accepted at edge %0d", accepted) : "still held"));
        if (accepted < 0)
            fail($sformatf("first beat not accepted within %0d cycles of the write of CTRL.ENABLE", SETTLE_CYCLES));
        else if (accepted < handshake + 2)
            fail($sformatf("first beat accepted at edge %0d, before ENABLE written at edge %0d may act", accepted,
                           handshake));
    endtask

    // Frame starts at N - 1, N and N + 1 of three register resets, then at N + 1 of three more that meet a clk reset
    task automatic test_reset_start();
        int          source;
        int          core_source;
        int          segment;
        int          base;
        int          trial;
        int          core_ends [3];
        logic [31:0] status;

        source      = load_case("r1_frames");
        core_source = load_case("reset_b");
        if (source < 0 || core_source < 0)
            return;
        segment = copy_frames("reset_start",
                              '{source, source, source, source, source, source, source, core_source, source,
                                core_source, source, core_source},
                              '{START_OLD_FRAME, START_OLD_FRAME, START_OLD_FRAME, START_OLD_FRAME, START_OLD_FRAME,
                                START_NEW_FRAME, START_OLD_FRAME, START_CORE_FRAME, START_OLD_FRAME,
                                START_CORE_FRAME, START_OLD_FRAME, START_CORE_FRAME});
        if (segment < 0 || error_count > 0)
            return;
        base = segment_frame_base[segment];
        check_sets_differ(base, base + 5, 1'b1, "the set before the resets", "the set after them");
        check_sets_differ(base, -1, 1'b1, "the set before the resets", "the reset values");
        check_sets_differ(base + 5, -1, 1'b1, "the set after the resets", "the reset values");
        check_sets_differ(base + 7, base, 1'b0, "the set after the clk resets", "the set before the resets");
        check_sets_differ(base + 7, -1, 1'b1, "the set after the clk resets", "the reset values");
        plan_stream(segment, segment + 1);
        if (error_count > 0)
            return;
        for (int f = 1; f < 12; f += 2)
            scheduled_beat[frame_start_beat[base + f]] = 1'b1;

        phase            = "reset_start stream";
        out_segment_base = segment_out_base[segment];
        out_index        = out_segment_base;
        out_limit        = out_segment_base + segment_out_count[segment];
        program_config(base, 32'h0);
        committed_count = base + 2;
        fork
            drive_input(segment_in_base[segment], segment_in_base[segment] + segment_in_count[segment], input_epoch);
            status_poller();
        join_none

        start_trial(base + 1, -1, 1'b0, 0);
        program_config(base + 2, 32'h0);
        committed_count = base + 4;
        start_trial(base + 3, 0, 1'b0, 0);
        program_config(base + 4, 32'h0);

        // The driver offers a trial's first beat before its set is committed, so that the beat waits in the design
        committed_count = base + 6;
        start_trial(base + 5, 1, 1'b0, 0);

        // Clk resets ending at N - 1, N - 3 and N + 1, each after a frame with the set before
        core_ends = '{-1, -3, 1};
        foreach (core_ends[i]) begin
            trial = base + 7 + 2 * i;
            while (frames_started <= trial - 2)
                @(posedge clk);
            wait_pending(1'b0, trial - 2, writer_epoch);
            program_config(trial - 1, 32'h0);
            committed_count = trial + 1;
            start_trial(trial, 1, 1'b1, core_ends[i]);
        end

        wait_output_end(watchdog_limit);
        phase = "reset_start end";
        while (driver_busy)
            @(posedge clk);
        if (frames_started != base + 12 || done_events != 12)
            fail($sformatf("%0d frames started and %0d done, expected 12 of each", frames_started - base, done_events));
        register_read(STATUS_ADDR, status);
        if (status[2] !== 1'b0)
            fail("STATUS.ERROR reads 1, a stream error was raised");
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    task automatic test_registers();
        logic [11:0] address;
        logic [31:0] value;
        logic [31:0] data;
        logic [31:0] old;
        bit          ok;
        int          handshake;
        int          same_cycle;
        int          order;
        logic [11:0] unmapped [10] = '{12'h014, 12'h020, 12'h03C, 12'h080, 12'h0CC, 12'h100, 12'h204, 12'h408,
                                       12'h800, 12'hFFC};
        logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C, 32'h1234_5678};

        phase = "reset values";
        for (int i = 0; i < 32; i++)
            register_check(12'(4 * i));

        // Unmapped addresses read 0 and ignore writes; address bits [1:0] are ignored
        phase = "address map";
        foreach (unmapped[i]) begin
            address = unmapped[i];
            register_write(address, 32'hFFFF_FFFF);
            register_check(address);
        end
        for (int i = 0; i < 32; i++)
            register_check(12'(4 * i));
        register_read(ID_ADDR | 12'h3, value);
        register_read(GATES_ADDR | 12'h1, value);

        // Every read-write register: all ones, all zeros, a pattern, then byte strobes
        phase = "read-write";
        for (int i = 0; i < 32; i++) begin
            address = 12'(4 * i);
            if (!is_read_write(address))
                continue;
            foreach (patterns[k]) begin
                data = patterns[k];
                if (i == 0)
                    data = data & ~CTRL_COMMIT & ~CTRL_ENABLE;
                register_write(address, data);
                register_check(address);
            end
            for (int strobe = 0; strobe < 16; strobe++) begin
                data = random_word();
                if (i == 0)
                    data = data & ~CTRL_COMMIT & ~CTRL_ENABLE;
                register_write(address, data, 4'(strobe));
                register_check(address);
            end
        end

        // Write channel orders and response delays
        phase = "write orders";
        axil_acquire();
        for (int k = 0; k < 24; k++) begin
            address = MAP_ADDR + 12'(4 * (k % 16));
            data    = random_word();
            order   = k % 3;
            axil_write(address, data, 4'hF, order, order == ORDER_TOGETHER ? 0 : 1 + k % 4, k % 3, ok);
            axil_read(address, k % 4, value, ok, handshake);
            check_read(address, value, handshake);
        end
        axil_release();

        // Read-only registers ignore writes
        phase = "read-only";
        register_write(ID_ADDR, 32'h0);
        register_check(ID_ADDR);
        register_write(STATUS_ADDR, 32'hFFFF_FFFF);
        register_check(STATUS_ADDR);

        // A read and a write of one register meeting in one cycle
        phase = "read meets write";
        same_cycle = 0;
        axil_acquire();
        for (int shift = -2; shift <= 2; shift++) begin
            int read_handshake;
            int write_handshake;
            logic [31:0] read_value;
            bit read_ok;
            bit write_ok;
            address = shift < 0 ? SCALE_ADDR : GATES_ADDR;
            old     = register_shadow[register_index(address)];
            data    = old ^ 32'h0000_0015;
            @(posedge axil_clk);
            fork
                begin
                    repeat (shift > 0 ? shift : 0) @(posedge axil_clk);
                    axil_read(address, 0, read_value, read_ok, read_handshake);
                end
                begin
                    repeat (shift < 0 ? -shift : 0) @(posedge axil_clk);
                    axil_write(address, data, 4'hF, ORDER_TOGETHER, 0, 0, write_ok);
                    write_handshake = write_handshake_cycle;
                end
            join
            if (read_handshake == write_handshake) begin
                same_cycle++;
                if (read_value !== (old & stored_mask(address)))
                    fail($sformatf("read of %s in the cycle of a write returned 0x%08h, the old value is 0x%08h",
                                   register_name(address), read_value, old));
            end else if (read_handshake < write_handshake && read_value !== old) begin
                fail($sformatf("read of %s before a write returned 0x%08h, not the old 0x%08h",
                               register_name(address), read_value, old));
            end else if (read_handshake > write_handshake &&
                         read_value !== register_shadow[register_index(address)]) begin
                fail($sformatf("read of %s after a write returned 0x%08h, not the new 0x%08h",
                               register_name(address), read_value, register_shadow[register_index(address)]));
            end
        end
        axil_release();
        if (same_cycle == 0)
            fail("no read met a write in the same cycle");
        else
            note($sformatf("%0d of 5 reads met a write of their register in the same cycle", same_cycle));

        // Commit and ENABLE
        phase = "commit";
        register_write(CTRL_ADDR, CTRL_COMMIT);
        register_check(CTRL_ADDR);
        repeat (SETTLE_CYCLES + 4) @(posedge clk);
        register_check(STATUS_ADDR);
        register_write(GATES_ADDR, 32'h3);
        register_write(CTRL_ADDR, CTRL_COMMIT | CTRL_IE_DONE);
        repeat (SETTLE_CYCLES + 4) @(posedge clk);
        register_check(STATUS_ADDR);
        register_write(CTRL_ADDR, CTRL_COMMIT | CTRL_ENABLE | CTRL_IE_DONE | CTRL_IE_ERROR);
        register_check(CTRL_ADDR);
        repeat (SETTLE_CYCLES + 4) @(posedge clk);
        register_check(STATUS_ADDR);
        repeat (SETTLE_CYCLES + 4) @(posedge clk);
        if (irq !== 1'b0)
            fail("irq is high with DONE and ERROR clear");
        register_write(CTRL_ADDR, 32'h0);
        for (int i = 0; i < 32; i++)
            register_check(12'(4 * i));
    endtask

    // ------------------------------------------------------------------------
    // Commits meeting frame starts
    // ------------------------------------------------------------------------

    int r2_write_latency;
    int r2_fall_latency;

    // Waits until the input has stood ready with no beat for a few cycles
    task automatic wait_input_idle_ready();
        int ready_edges;
        ready_edges = 0;
        while (ready_edges < 6) begin
            @(posedge clk);
            if (s_axis_tready && !s_axis_tvalid)
                ready_edges++;
            else
                ready_edges = 0;
        end
    endtask

    // Writes CTRL at a given axil edge; returns the handshake edge
    task automatic write_ctrl_at(input int raise_edge, input logic [31:0] value, output int handshake);
        bit ok;
        while (clk_cycle < raise_edge)
            @(posedge axil_clk);
        if (clk_cycle != raise_edge)
            fail($sformatf("CTRL write planned at edge %0d issued at %0d", raise_edge, clk_cycle));
        axil_write(CTRL_ADDR, value, 4'hF, ORDER_TOGETHER, 0, 0, ok);
        handshake = write_handshake_cycle;
    endtask

    task automatic r2_calibrate(input int frame);
        int handshake;
        int raise;
        logic [31:0] ctrl;
        ctrl = config_word(frame, 0);
        wait_input_idle_ready();
        raise = clk_cycle + 4 - clk_cycle % 2;
        last_tready_fall = -1;
        write_ctrl_at(raise, ctrl & ~CTRL_ENABLE, handshake);
        r2_write_latency = handshake - raise;
        repeat (20) @(posedge clk);
        if (last_tready_fall < 0) begin
            fail("s_axis_tready did not fall when CTRL.ENABLE was cleared before a frame start");
            r2_fall_latency = 2;
        end else begin
            r2_fall_latency = last_tready_fall - handshake;
        end
        note($sformatf("CTRL write handshake %0d edges after its valids, tready falls %0d edges after it",
                       r2_write_latency, r2_fall_latency));
        raise = clk_cycle + 4 - clk_cycle % 2;
        write_ctrl_at(raise, ctrl, handshake);
    endtask

    // Present frame's first beat so that its handshake lands offset edges after the last edge at which a frame
    // start can still see ENABLE high, with a commit and ENABLE low in the same CTRL write
    task automatic r2_trial(input int frame, input int offset);
        int          raise;
        int          handshake;
        int          last_open;
        int          target;
        logic [31:0] ctrl;
        logic [31:0] status;
        bit          accepted;
        bit          ok;
        int          read_handshake;

        ctrl = config_word(frame, 0);
        wait_input_idle_ready();
        raise     = clk_cycle + 8 - clk_cycle % 2;
        last_open = raise + r2_write_latency + r2_fall_latency;
        target    = last_open + offset;
        schedule_go_edge = target - 1;
        write_ctrl_at(raise, (ctrl & ~CTRL_ENABLE) | CTRL_COMMIT, handshake);
        repeat (40) @(posedge clk);
        accepted = frames_started > frame;
        status_model_on = 1'b0;
        axil_read(STATUS_ADDR, 0, status, ok, read_handshake);
        note($sformatf("frame %0d: CTRL write of COMMIT with ENABLE low at edge %0d, first beat planned at %0d, %s",
                       frame, handshake, target,
                       accepted ? $sformatf("accepted at %0d", frame_start_cycle[frame]) : "held"));
        if (status[3] !== 1'b1 && !accepted)
            fail($sformatf("frame %0d: STATUS.PENDING is 0 after a commit, with the frame start held by ENABLE low", frame));
        if (status[3] !== 1'b1 && accepted && frame_start_cycle[frame] <= handshake)
            fail($sformatf("frame %0d: commit and frame start at edge %0d, STATUS.PENDING reads 0; the frame must take the set committed before and the new set stay pending",
                           frame, handshake));
        // ENABLE acts from the second clk cycle after the write, so a frame start in the first one may still begin
        if (status[3] !== 1'b1 && accepted && frame_start_cycle[frame] > handshake + 1)
            fail($sformatf("frame %0d: first beat accepted %0d clk cycles after the CTRL write of COMMIT with ENABLE low (edge %0d), later than ENABLE may act",
                           frame, frame_start_cycle[frame] - handshake, handshake));
        if (schedule_go_edge >= 0)
            fail("the first beat was not presented at its planned edge");
        pending_kept[frame] = accepted;
        write_ctrl_at(clk_cycle + 2 - clk_cycle % 2, ctrl, handshake);
        if (!accepted) begin
            while (frames_started <= frame)
                @(posedge clk);
            repeat (SETTLE_CYCLES) @(posedge clk);
            axil_read(STATUS_ADDR, 0, status, ok, read_handshake);
            if (status[3] !== 1'b0)
                fail($sformatf("frame %0d: STATUS.PENDING stays 1 after the held frame started", frame));
        end
        status_model_on = 1'b1;
        pending_known   = 1'b0;
    endtask

    task automatic test_r2_commit();
        int first_segment;
        int offsets[4] = '{0, -1, 1, -2};
        int trial;
        first_segment = segment_count;
        if (load_case("r2_commit") < 0)
            return;
        plan_stream(first_segment, segment_count);
        if (error_count > 0)
            return;
        phase = "r2 stream";
        for (int f = segment_frame_base[first_segment] + 1; f < frame_total; f++)
            scheduled_beat[frame_start_beat[f]] = 1'b1;
        start_stream(segment_in_base[first_segment], in_total, segment_frame_base[first_segment], frame_total,
                     segment_out_base[first_segment], out_total);
        trial = 0;
        for (int f = segment_frame_base[first_segment] + 1; f < frame_total; f++) begin
            while (schedule_wait_index != frame_start_beat[f] || committed_count <= f)
                @(posedge clk);
            axil_acquire();
            if (trial == 0)
                r2_calibrate(f);
            r2_trial(f, offsets[trial % 4]);
            trial++;
            axil_release();
        end
        wait_output_end(watchdog_limit);
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Flag set meeting W1C, events on both clk phases
    // ------------------------------------------------------------------------

    localparam int R4_FRAMES = 5;
    localparam int R4_DONE   = 0;
    localparam int R4_ERROR  = 1;

    // Per flag: event-to-flag latency, clear edge after the W1C handshake, W1C valids to handshake
    int r4_handshake [2][2];
    int r4_rise      [2][2];
    int r4_latency   [2];
    int r4_clear     [2];
    int r4_write     [2];

    task automatic register_status_expect(input logic [31:0] bit_mask, input bit value, input string name);
        logic [31:0] status;
        bit          ok;
        int          handshake;
        axil_read(STATUS_ADDR, 0, status, ok, handshake);
        if (((status & bit_mask) != 0) !== value)
            fail($sformatf("STATUS.%s reads %0b, expected %0b", name, (status & bit_mask) != 0, value));
    endtask

    // Plans an event of the flag with its handshake on the given edge. Frame done releases the held last beat
    // of a frame, and a stream error presents the junk beat that waits in the driver.
    function automatic void r4_schedule(int flag, int handshake_edge);
        if (flag == R4_DONE)
            hold_release_edge = handshake_edge;
        else
            schedule_go_edge = handshake_edge - 1;
    endfunction

    task automatic r4_wait_event(input int flag, input int index, input int accepted_before);
        if (flag == R4_DONE) begin
            while (out_index <= index)
                @(posedge clk);
        end else begin
            while (in_accepted == accepted_before || in_accept_cycle[index] < 0)
                @(posedge clk);
        end
    endtask

    // With a flag on clk and irq from a register on axil_clk, irq rises at the first axil edge after the edge s
    // that sets the flag: two edges later for an even s, one for an odd s. Events on an even and an odd edge
    // therefore differ by one in their irq delay, and the sign gives the parity of the event-to-flag latency.
    function automatic int r4_set_latency(int flag, string name);
        int even;
        int odd;
        int difference;
        even       = is_axil_edge(r4_handshake[flag][0]) ? 0 : 1;
        odd        = 1 - even;
        difference = (r4_rise[flag][even] - r4_handshake[flag][even]) - (r4_rise[flag][odd] - r4_handshake[flag][odd]);
        if (difference == 1)
            return r4_rise[flag][even] - r4_handshake[flag][even] - 2;
        if (difference != -1)
            fail($sformatf("%s: irq rose %0d edges after an event on an axil_clk edge and %0d after one between; a flag on clk under a register on axil_clk gives a difference of one",
                           name, r4_rise[flag][even] - r4_handshake[flag][even],
                           r4_rise[flag][odd] - r4_handshake[flag][odd]));
        return r4_rise[flag][even] - r4_handshake[flag][even] - 1;
    endfunction

    // Steps 0 and 1 calibrate with the flag clear before the event, on an axil_clk rising edge and between two,
    // and step 0 also times the W1C. Steps 2 to 4 set the flag in the clear's first clk cycle (flag set before), one
    // cycle before it (flag set before) and in its second clk cycle (flag clear before).
    task automatic r4_step(input int flag, input int step, input int index);
        string       name;
        logic [31:0] bit_mask;
        logic [31:0] enable;
        int          target;
        int          raise;
        int          handshake;
        int          delta;
        int          actual;
        int          fall_before;
        int          accepted_before;
        bit          ok;

        name     = flag == R4_DONE ? "DONE" : "ERROR";
        bit_mask = flag == R4_DONE ? STATUS_DONE : STATUS_ERROR;
        enable   = CTRL_ENABLE | (flag == R4_DONE ? CTRL_IE_DONE : CTRL_IE_ERROR);
        axil_acquire();
        axil_write(CTRL_ADDR, enable, 4'hF, ORDER_TOGETHER, 0, 0, ok);
        accepted_before = in_accepted;

        if (step < 2) begin
            axil_write(STATUS_ADDR, bit_mask, 4'hF, ORDER_TOGETHER, 0, 0, ok);
            repeat (8) @(posedge clk);
            if (irq !== 1'b0)
                fail($sformatf("irq is high with only IE_%s set and %s cleared", name, name));
            target = clk_cycle + 6;
            if (is_axil_edge(target) != (step == 0))
                target++;
            last_irq_rise = -1;
            r4_schedule(flag, target);
            r4_wait_event(flag, index, accepted_before);
            r4_handshake[flag][step] = flag == R4_DONE ? out_accept_cycle[index] : in_accept_cycle[index];
            repeat (SETTLE_CYCLES) @(posedge clk);
            r4_rise[flag][step] = last_irq_rise;
            if (last_irq_rise < 0 || irq !== 1'b1)
                fail($sformatf("irq did not rise after the %s event at edge %0d", name, r4_handshake[flag][step]));
            note($sformatf("%s event at edge %0d (%s), irq rose after edge %0d", name, r4_handshake[flag][step],
                           is_axil_edge(r4_handshake[flag][step]) ? "axil_clk rising" : "between axil_clk edges",
                           last_irq_rise));
            if (step == 0) begin
                raise = clk_cycle + 4 - clk_cycle % 2;
                while (clk_cycle < raise)
                    @(posedge axil_clk);
                last_irq_fall = -1;
                axil_write(STATUS_ADDR, bit_mask, 4'hF, ORDER_TOGETHER, 0, 0, ok);
                handshake = write_handshake_cycle;
                repeat (SETTLE_CYCLES) @(posedge clk);
                if (last_irq_fall < 0)
                    fail($sformatf("irq did not fall after the W1C of %s", name));
                // irq falls at the first axil edge after the clearing edge, which is the odd edge that ends the
                // clear's first clk cycle
                r4_clear[flag] = last_irq_fall - 1 - handshake;
                r4_write[flag] = handshake - raise;
            end else begin
                if (is_axil_edge(r4_handshake[flag][0]) == is_axil_edge(r4_handshake[flag][1]))
                    fail($sformatf("the two %s calibration events fell on the same clk phase", name));
                r4_latency[flag] = r4_set_latency(flag, name);
                note($sformatf("%s: flag set %0d edges after its event, W1C acts %0d edges after its handshake",
                               name, r4_latency[flag], r4_clear[flag]));
            end
        end else begin
            delta = step == 2 ? 0 : (step == 3 ? -1 : 1);
            register_status_expect(bit_mask, step != 4, name);
            raise  = clk_cycle + 12 - clk_cycle % 2;
            target = raise + r4_write[flag] + r4_clear[flag] + delta - r4_latency[flag];
            while (target <= clk_cycle + 4) begin
                raise  += 2;
                target += 2;
            end
            fall_before = last_irq_fall;
            r4_schedule(flag, target);
            while (clk_cycle < raise)
                @(posedge axil_clk);
            axil_write(STATUS_ADDR, bit_mask, 4'hF, ORDER_TOGETHER, 0, 0, ok);
            handshake = write_handshake_cycle;
            r4_wait_event(flag, index, accepted_before);
            actual = flag == R4_DONE ? out_accept_cycle[index] : in_accept_cycle[index];
            repeat (SETTLE_CYCLES + 8) @(posedge clk);
            delta = actual + r4_latency[flag] - (handshake + r4_clear[flag]);
            note($sformatf("%s set at edge %0d, W1C handshake at %0d: set %0d clk cycles after the clear's first",
                           name, actual + r4_latency[flag], handshake, delta));
            if (actual != target || handshake != raise + r4_write[flag])
                fail($sformatf("%s meeting missed its plan: event at %0d (planned %0d), W1C at %0d (planned %0d)",
                               name, actual, target, handshake, raise + r4_write[flag]));
            register_status_expect(bit_mask, delta >= 0, name);
            if (delta == 0 && last_irq_fall != fall_before)
                fail($sformatf("irq fell when a W1C of %s met a set of it in the same clk cycle", name));
        end
        axil_release();
    endtask

    task automatic test_r4_events();
        int          first_segment;
        int          done_beats [R4_FRAMES];
        int          junk_beats [R4_FRAMES];
        int          done_step;
        int          error_step;
        int          ready_edges;
        bit          pick_done;
        logic [31:0] status;

        // Each frame is followed by a junk beat, a stream error where a frame start is expected
        first_segment = segment_count;
        for (int k = 0; k < R4_FRAMES; k++) begin
            if (load_case("smoke") < 0)
                return;
            junk_beats[k] = append_junk_beat();
        end
        if (frame_total != R4_FRAMES) begin
            fail("this test needs a smoke case of a single frame");
            return;
        end
        plan_stream(first_segment, segment_count);
        if (error_count > 0)
            return;
        for (int k = 0; k < R4_FRAMES; k++) begin
            done_beats[k]                 = segment_out_base[first_segment + k] + segment_out_count[first_segment + k] - 1;
            scheduled_beat[junk_beats[k]] = 1'b1;
            if (!out_done_at[done_beats[k]] || !pred_error[junk_beats[k]])
                fail("the smoke case does not end in a frame done");
        end
        watchdog_limit += 40000;

        // One configuration serves every frame: the committed set stays after each copy
        phase = "r4 setup";
        program_config(segment_frame_base[first_segment], 32'h0);
        committed_count   = frame_total;
        irq_model_on      = 1'b0;
        status_model_on   = 1'b0;
        ready_mode        = READY_HOLD;
        hold_index        = done_beats[0];
        hold_release_edge = -1;
        out_segment_base  = segment_out_base[first_segment];
        out_index         = out_segment_base;
        out_limit         = out_total;
        fork
            drive_input(segment_in_base[first_segment], in_total, input_epoch);
        join_none

        // Events in the order they become ready: a held last beat or a junk beat in front of a ready input
        done_step  = 0;
        error_step = 0;
        while (done_step < R4_FRAMES || error_step < R4_FRAMES) begin
            phase       = "r4 waiting";
            ready_edges = 0;
            forever begin
                @(posedge clk);
                if (done_step < R4_FRAMES && out_index == done_beats[done_step] && m_axis_tvalid) begin
                    pick_done = 1'b1;
                    break;
                end
                if (error_step < R4_FRAMES && schedule_wait_index == junk_beats[error_step] && s_axis_tready &&
                    !s_axis_tvalid)
                    ready_edges++;
                else
                    ready_edges = 0;
                if (ready_edges == 6) begin
                    pick_done = 1'b0;
                    break;
                end
            end
            if (pick_done) begin
                phase = $sformatf("r4 DONE step %0d", done_step);
                r4_step(R4_DONE, done_step, done_beats[done_step]);
                done_step++;
                hold_release_edge = -1;
                hold_index        = done_step < R4_FRAMES ? done_beats[done_step] : -1;
            end else begin
                phase = $sformatf("r4 ERROR step %0d", error_step);
                r4_step(R4_ERROR, error_step, junk_beats[error_step]);
                error_step++;
            end
        end

        // DONE and ERROR cleared by one write
        phase = "r4 W1C of both";
        register_read(STATUS_ADDR, status);
        if (status[2:1] !== 2'b11)
            fail($sformatf("DONE and ERROR read %b before their joint W1C, both should be set", status[2:1]));
        register_write(STATUS_ADDR, STATUS_DONE | STATUS_ERROR);
        repeat (SETTLE_CYCLES) @(posedge clk);
        register_read(STATUS_ADDR, status);
        if (status[2:1] !== 2'b00)
            fail($sformatf("DONE and ERROR read %b after one W1C of both", status[2:1]));
        if (irq !== 1'b0)
            fail("irq is high after DONE and ERROR were cleared");

        ready_mode = READY_ALWAYS;
        wait_output_end(watchdog_limit);
        final_checks();
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin : main
        init_signals();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
        if (random_state == 0)
            random_state = 64'h1;
        $display("afft_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        initial_reset();
        register_check(ID_ADDR);

        case (test_name)
            "smoke":        test_smoke();
            "random":       test_random();
            "stalls":       test_stalls();
            "workload":     test_workload();
            "reset_core":   test_reset_core();
            "reset_axil":   test_reset_axil();
            "reset_start":  test_reset_start();
            "registers":    test_registers();
            "stream_error": test_stream_error();
            "r1_frames":    test_r1_frames();
            "r2_commit":    test_r2_commit();
            "r3_r9":        test_r3_r9();
            "r4_events":    test_r4_events();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        if (out_mismatches > 0)
            fail($sformatf("%0d output beats differ from the expected output", out_mismatches));
        finish_run();
    end

endmodule
