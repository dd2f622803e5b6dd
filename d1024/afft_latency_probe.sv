// ----------------------------------------------------------------------------
// afft_latency_probe.sv    Port handshake cycles of afft_tb, to a file
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module afft_latency_probe (
    input logic        clk,
    input logic        axil_clk,
    input int          cycle,
    input bit          started,
    input logic        rst_n,
    input logic        axil_rst_n,
    input logic        s_axis_tvalid,
    input logic        s_axis_tready,
    input logic        s_axis_tlast,
    input logic        s_axis_tuser,
    input logic        m_axis_tvalid,
    input logic        m_axis_tready,
    input logic        m_axis_tlast,
    input logic [7:0]  m_axis_tuser,
    input logic [11:0] s_axil_awaddr,
    input logic        s_axil_awvalid,
    input logic        s_axil_awready,
    input logic [31:0] s_axil_wdata,
    input logic [3:0]  s_axil_wstrb,
    input logic        s_axil_wvalid,
    input logic        s_axil_wready,
    input logic [11:0] s_axil_araddr,
    input logic        s_axil_arvalid,
    input logic        s_axil_arready
);

    int   events;
    int   in_beats    = 0;
    int   out_beats   = 0;
    int   offer_cycle = -1;
    logic ready_seen  = 1'bx;
    logic core_seen   = 1'bx;
    logic axil_seen   = 1'bx;

    // Without a file to write to the run must not pass
    initial begin : open_events
        string path;
        if (!$value$plusargs("latency_events=%s", path))
            afft_tb.fail("latency probe: no +latency_events file given");
        else begin
            events = $fopen(path, "w");
            if (events == 0)
                afft_tb.fail($sformatf("latency probe: cannot write %s", path));
        end
    end

    // ========================================================================
    // Stream ports
    // ========================================================================

    // Sampled as the bench's own monitors sample them, at the rising clk edge with the bench's cycle count
    always @(posedge clk) begin : stream_events
        if (events != 0) begin
            if (rst_n !== core_seen) begin
                $fdisplay(events, "core_reset %0d %b", cycle, rst_n);
                core_seen = rst_n;
            end
            if (started && m_axis_tready !== ready_seen) begin
                $fdisplay(events, "ready %0d %b", cycle, m_axis_tready);
                ready_seen = m_axis_tready;
            end
            if (started && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
                $fdisplay(events, "in %0d %0d %b%b", in_beats, cycle, s_axis_tlast, s_axis_tuser);
                in_beats++;
            end
            if (m_axis_tvalid !== 1'b1)
                offer_cycle = -1;
            else if (offer_cycle < 0)
                offer_cycle = cycle;
            if (started && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
                $fdisplay(events, "out %0d %0d %0d %b %02h", out_beats, cycle, offer_cycle, m_axis_tlast,
                          m_axis_tuser);
                out_beats++;
                offer_cycle = -1;
            end
        end
    end

    // ========================================================================
    // Register port
    // ========================================================================

    always @(posedge axil_clk) begin : register_events
        if (events != 0) begin
            if (axil_rst_n !== axil_seen) begin
                $fdisplay(events, "register_reset %0d %b", cycle, axil_rst_n);
                axil_seen = axil_rst_n;
            end
            if (started && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
                $fdisplay(events, "write_address %0d %03h", cycle, s_axil_awaddr);
            if (started && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
                $fdisplay(events, "write_data %0d %08h %04b", cycle, s_axil_wdata, s_axil_wstrb);
            if (started && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
                $fdisplay(events, "read_address %0d %03h", cycle, s_axil_araddr);
        end
    end

    final begin
        if (events != 0) begin
            $fdisplay(events, "end %0d %0d %0d", cycle, in_beats, out_beats);
            $fclose(events);
        end
    end

endmodule

bind afft_tb afft_latency_probe latency_probe (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .cycle          (clk_cycle),
    .started        (started),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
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
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready)
);
