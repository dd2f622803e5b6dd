// ----------------------------------------------------------------------------
// afft_cell_models.sv    Behavioural kit cell models for Verilator builds
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Clock gate, enable latched while CLK is low
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    logic enable_latched;

    always_latch
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
