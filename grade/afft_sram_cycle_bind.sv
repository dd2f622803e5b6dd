// ----------------------------------------------------------------------------
// afft_sram_cycle_bind.sv    Binds the access spacing check into the corner turn
// ----------------------------------------------------------------------------

bind afft_corner_turn afft_sram_cycle_check u_sram_cycle_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .engine_run     (engine_run),
    .macro_enable   (macro_enable),
    .macro_read     (macro_read),
    .capture_enable (capture_enable)
);
