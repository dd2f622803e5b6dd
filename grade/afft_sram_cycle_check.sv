// ----------------------------------------------------------------------------
// afft_sram_cycle_check.sv    Macro access spacing check bound into the corner turn
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module afft_sram_cycle_check (
    input logic       clk,
    input logic       rst_n,
    input logic       engine_run,
    input logic [7:0] macro_enable,
    input logic [7:0] macro_read,
    input logic [7:0] capture_enable
);

    localparam int FAR   = 1000;
    localparam int SHOWN = 20;

    // Per macro: enabled at the last edge, edges since the last access, and whether that was a read
    logic [7:0] enabled_before = '0;
    logic [7:0] read_before    = '0;
    int         since [8];
    int         accesses       = 0;
    int         captures       = 0;
    int         faults         = 0;
    int         unknowns       = 0;

    initial begin
        for (int m = 0; m < 8; m++)
            since[m] = FAR;
    end

    // An enable that stays unknown prints on every edge, so only the first few are shown and all are counted
    task automatic unknown_fault(input string what);
        faults++;
        unknowns++;
        if (unknowns <= SHOWN)
            $error("sram cycle check: %s after reset at %t", what, $time);
    endtask

    // Signals are read before the edge's updates, as the macros and flops see them
    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            enabled_before = '0;
            read_before    = '0;
            for (int m = 0; m < 8; m++)
                since[m] = FAR;
        end else begin
            // Unknown or floating enables
            for (int m = 0; m < 8; m++) begin
                if ($isunknown(macro_enable[m]))
                    unknown_fault($sformatf("macro %0d enable is unknown (%b)", m, macro_enable[m]));
                else if (macro_enable[m] === 1'b1 && $isunknown(macro_read[m]))
                    unknown_fault($sformatf("macro %0d read is unknown (%b) while enabled", m, macro_read[m]));
                if ($isunknown(capture_enable[m]))
                    unknown_fault($sformatf("capture %0d enable is unknown (%b)", m, capture_enable[m]));
            end
            if ($isunknown(engine_run))
                unknown_fault($sformatf("read clock enable is unknown (%b)", engine_run));

            // Spacing of accesses and captures
            for (int m = 0; m < 8; m++) begin
                if (macro_enable[m] === 1'b1 && enabled_before[m]) begin
                    faults++;
                    $error("sram cycle check: macro %0d accessed on two consecutive clk cycles at %t", m, $time);
                end
                if (capture_enable[m] === 1'b1 && engine_run === 1'b1) begin
                    captures++;
                    if (!read_before[m] || since[m] < 2) begin
                        faults++;
                        $error("sram cycle check: read data of macro %0d taken %0d cycles after its last access (%s) at %t",
                               m, since[m], read_before[m] ? "a read" : "not a read", $time);
                    end
                end
                enabled_before[m] = (macro_enable[m] === 1'b1);
                if (macro_enable[m] === 1'b1) begin
                    accesses++;
                    since[m]       = 1;
                    read_before[m] = (macro_read[m] === 1'b1);
                end else if (since[m] < FAR) begin
                    since[m]++;
                end
            end
        end
    end

    final begin
        if (unknowns > SHOWN)
            $display("sram cycle check: %0d unknown enables after reset, the first %0d shown", unknowns, SHOWN);
        $display("sram cycle check on: %0d accesses, %0d captures, %0d faults", accesses, captures, faults);
    end

endmodule
