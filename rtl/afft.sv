// ----------------------------------------------------------------------------
// afft.sv    Angle FFT block top level
// ----------------------------------------------------------------------------

module afft (
    input  logic         clk,
    input  logic         axil_clk,
    input  logic         rst_n,
    input  logic         axil_rst_n,

    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,
    input  logic [0:0]   s_axis_tuser,

    output logic [127:0] m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast,
    output logic [7:0]   m_axis_tuser,

    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic         irq,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Resets
    logic         core_reset_n;
    logic         register_reset_n;
    logic         register_reset_next_n;
    logic         register_reset_ahead;
    logic         stream_enable;

    // Configuration
    logic         cfg_enable;
    logic [383:0] cfg_map;
    logic [6:0]   cfg_scale;
    logic [7:0]   cfg_gates_m1;
    logic         cfg_generation;
    logic [383:0] copy_map;
    logic [6:0]   copy_scale;
    logic         copy_event;
    logic         copy_generation;
    logic         copy_taken;

    // Status
    logic         stream_error;
    logic         frame_done;
    logic         busy;
    logic         input_busy;
    logic         read_busy;
    logic         former_busy;
    logic         fft_busy;
    logic         output_busy;

    // Input to phase corrector
    logic         sample_valid;
    logic [31:0]  sample;
    logic [4:0]   sample_channel;
    logic [6:0]   sample_bin;
    logic         gate_end;
    logic         gate_frame_first;
    logic         gate_frame_last;
    logic         gate_drop;

    // Phase corrector to corner turn
    logic         corrected_valid;
    logic [31:0]  corrected_sample;
    logic [4:0]   corrected_channel;
    logic [6:0]   corrected_bin;
    logic         corrected_gate_end;
    logic         corrected_frame_first;
    logic         corrected_frame_last;
    logic         corrected_drop;
    logic         write_half_free;

    // Corner turn to former
    logic         stage_free;
    logic         ct_valid;
    logic [255:0] ct_data;
    logic         ct_first;
    logic         ct_last;
    logic [6:0]   ct_cell;
    logic         ct_frame_first;
    logic         ct_frame_last;

    // Former to FFT
    logic         fft_in_valid;
    logic [127:0] fft_in_data;
    logic         fft_in_first;
    logic [5:0]   fft_in_shift;
    logic [6:0]   fft_in_exponent;
    logic         fft_in_frame_first;
    logic         fft_in_frame_last;
    logic         fft_in_ready;

    // FFT to formatter
    logic         fft_out_valid;
    logic [127:0] fft_out_data;
    logic         fft_out_first;
    logic         fft_out_last;
    logic [6:0]   fft_out_exponent;
    logic         fft_out_frame_first;
    logic         fft_out_frame_last;
    logic [1:0]   saturation;
    logic         engine_run;

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    afft_reset_sync u_reset_core (
        .clk           (clk),
        .reset_in_n    (rst_n),
        .scan_mode     (scan_mode),
        .reset_out_n   (core_reset_n),
        .reset_ahead_n ()
    );

    afft_reset_sync #(
        .STAGES (3)
    ) u_reset_axil (
        .clk           (axil_clk),
        .reset_in_n    (axil_rst_n),
        .scan_mode     (scan_mode),
        .reset_out_n   (register_reset_n),
        .reset_ahead_n (register_reset_next_n)
    );

    // The register reset clears cfg_enable at the axil_clk edge at which it acts, which is also a clk edge,
    // and the input's ready register loads at that edge from the enable of before. The register
    // synchronizer has a third stage so that its second, already resolved, tells the clk domain one clk
    // cycle ahead, and a frame start is held from the edge at which the reset acts. The flop takes no clk
    // reset, as the stage that it follows has none, so that it is valid when a clk reset ends one edge
    // before the register reset acts.
    always_ff @(posedge clk) begin
        register_reset_ahead <= ~register_reset_next_n;
    end

    assign stream_enable = cfg_enable & ~register_reset_ahead;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    afft_regs u_regs (
        .axil_clk        (axil_clk),
        .axil_rst_n      (register_reset_n),
        .clk             (clk),
        .rst_n           (core_reset_n),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .irq             (irq),
        .cfg_enable      (cfg_enable),
        .cfg_map         (cfg_map),
        .cfg_scale       (cfg_scale),
        .cfg_gates_m1    (cfg_gates_m1),
        .cfg_generation  (cfg_generation),
        .copy_event      (copy_event),
        .copy_generation (copy_generation),
        .frame_done      (frame_done),
        .stream_error    (stream_error),
        .busy            (busy)
    );

    // ------------------------------------------------------------------------
    // Input slice
    // ------------------------------------------------------------------------

    afft_input u_input (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tuser     (s_axis_tuser),
        .cfg_enable       (stream_enable),
        .cfg_map          (cfg_map),
        .cfg_scale        (cfg_scale),
        .cfg_gates_m1     (cfg_gates_m1),
        .cfg_generation   (cfg_generation),
        .copy_map         (copy_map),
        .copy_scale       (copy_scale),
        .copy_event       (copy_event),
        .copy_generation  (copy_generation),
        .copy_taken       (copy_taken),
        .stream_error     (stream_error),
        .input_busy       (input_busy),
        .write_half_free  (write_half_free),
        .sample_valid     (sample_valid),
        .sample           (sample),
        .sample_channel   (sample_channel),
        .sample_bin       (sample_bin),
        .gate_end         (gate_end),
        .gate_frame_first (gate_frame_first),
        .gate_frame_last  (gate_frame_last),
        .gate_drop        (gate_drop)
    );

    // ------------------------------------------------------------------------
    // Phase corrector
    // ------------------------------------------------------------------------

    afft_phase_corr u_phase_corr (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .in_valid        (sample_valid),
        .in_sample       (sample),
        .in_channel      (sample_channel),
        .in_bin          (sample_bin),
        .in_gate_end     (gate_end),
        .in_frame_first  (gate_frame_first),
        .in_frame_last   (gate_frame_last),
        .in_drop         (gate_drop),
        .out_valid       (corrected_valid),
        .out_sample      (corrected_sample),
        .out_channel     (corrected_channel),
        .out_bin         (corrected_bin),
        .out_gate_end    (corrected_gate_end),
        .out_frame_first (corrected_frame_first),
        .out_frame_last  (corrected_frame_last),
        .out_drop        (corrected_drop)
    );

    // ------------------------------------------------------------------------
    // Corner turn
    // ------------------------------------------------------------------------

    afft_corner_turn u_corner_turn (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .engine_run      (engine_run),
        .scan_en         (scan_en),
        .wr_valid        (corrected_valid),
        .wr_sample       (corrected_sample),
        .wr_channel      (corrected_channel),
        .wr_bin          (corrected_bin),
        .wr_gate_end     (corrected_gate_end),
        .wr_frame_first  (corrected_frame_first),
        .wr_frame_last   (corrected_frame_last),
        .wr_drop         (corrected_drop),
        .write_half_free (write_half_free),
        .stage_free      (stage_free),
        .ct_valid        (ct_valid),
        .ct_data         (ct_data),
        .ct_first        (ct_first),
        .ct_last         (ct_last),
        .ct_cell         (ct_cell),
        .ct_frame_first  (ct_frame_first),
        .ct_frame_last   (ct_frame_last),
        .read_busy       (read_busy)
    );

    // ------------------------------------------------------------------------
    // Array former
    // ------------------------------------------------------------------------

    afft_array_former u_former (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .engine_run         (engine_run),
        .scan_en            (scan_en),
        .ct_valid           (ct_valid),
        .ct_data            (ct_data),
        .ct_first           (ct_first),
        .ct_last            (ct_last),
        .ct_cell            (ct_cell),
        .ct_frame_first     (ct_frame_first),
        .ct_frame_last      (ct_frame_last),
        .stage_free         (stage_free),
        .copy_map           (copy_map),
        .copy_scale         (copy_scale),
        .copy_taken         (copy_taken),
        .fft_in_valid       (fft_in_valid),
        .fft_in_data        (fft_in_data),
        .fft_in_first       (fft_in_first),
        .fft_in_shift       (fft_in_shift),
        .fft_in_exponent    (fft_in_exponent),
        .fft_in_frame_first (fft_in_frame_first),
        .fft_in_frame_last  (fft_in_frame_last),
        .fft_in_ready       (fft_in_ready),
        .former_busy        (former_busy)
    );

    // ------------------------------------------------------------------------
    // Angle FFT
    // ------------------------------------------------------------------------

    afft_fft #(
        .BUTTERFLIES (2)
    ) u_fft (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .engine_run          (engine_run),
        .scan_en             (scan_en),
        .fft_in_valid        (fft_in_valid),
        .fft_in_data         (fft_in_data),
        .fft_in_first        (fft_in_first),
        .fft_in_shift        (fft_in_shift),
        .fft_in_exponent     (fft_in_exponent),
        .fft_in_frame_first  (fft_in_frame_first),
        .fft_in_frame_last   (fft_in_frame_last),
        .fft_in_ready        (fft_in_ready),
        .fft_out_valid       (fft_out_valid),
        .fft_out_data        (fft_out_data),
        .fft_out_first       (fft_out_first),
        .fft_out_last        (fft_out_last),
        .fft_out_exponent    (fft_out_exponent),
        .fft_out_frame_first (fft_out_frame_first),
        .fft_out_frame_last  (fft_out_frame_last),
        .saturation          (saturation),
        .fft_busy            (fft_busy)
    );

    // ------------------------------------------------------------------------
    // Output formatter
    // ------------------------------------------------------------------------

    afft_out_fmt u_out_fmt (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .fft_out_valid       (fft_out_valid),
        .fft_out_data        (fft_out_data),
        .fft_out_first       (fft_out_first),
        .fft_out_last        (fft_out_last),
        .fft_out_exponent    (fft_out_exponent),
        .fft_out_frame_first (fft_out_frame_first),
        .fft_out_frame_last  (fft_out_frame_last),
        .engine_run          (engine_run),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tready       (m_axis_tready),
        .m_axis_tlast        (m_axis_tlast),
        .m_axis_tuser        (m_axis_tuser),
        .frame_done          (frame_done),
        .output_busy         (output_busy)
    );

    assign busy = input_busy | read_busy | former_busy | fft_busy | output_busy;

    // Scan chains are stitched in the layout, so the outputs stay low in RTL
    assign scan_out = 8'd0;

endmodule
