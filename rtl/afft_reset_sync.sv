// ----------------------------------------------------------------------------
// afft_reset_sync.sv    Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module afft_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset_in_n,
    input  logic scan_mode,
    output logic reset_out_n,
    output logic reset_ahead_n
);

    logic [STAGES-1:0] stages;

    // Both edges of the pin pass through every stage, so assertion is also synchronous
    always_ff @(posedge clk) begin
        stages <= {stages[STAGES-2:0], reset_in_n};
    end

    assign reset_out_n = scan_mode ? reset_in_n : stages[STAGES-1];

    // The stage before the output falls one clk edge ahead of it. Only with three stages or more is it
    // resolved, and only then may logic of another clock register it.
    assign reset_ahead_n = stages[STAGES-2];

endmodule
