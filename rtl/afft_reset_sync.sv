// ----------------------------------------------------------------------------
// afft_reset_sync.sv    Two-stage reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module afft_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic scan_mode,
    output logic reset_out_n,
    output logic reset_next_n
);

    logic first_stage;
    logic second_stage;

    // Both edges of the pin pass through the two stages, so assertion is also synchronous
    always_ff @(posedge clk) begin
        first_stage  <= reset_in_n;
        second_stage <= first_stage;
    end

    assign reset_out_n = scan_mode ? reset_in_n : second_stage;

    // The value that reset_out_n takes at the next edge of clk, for logic of a clock that must act on the
    // reset one of its own cycles ahead. It comes from the first stage and is resolved in that clock by a
    // register of its own.
    assign reset_next_n = first_stage;

endmodule
