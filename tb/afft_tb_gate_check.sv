// ----------------------------------------------------------------------------
// afft_tb_gate_check.sv    Former clock gate check bound into afft_tb
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module afft_tb_gate_check (
    input logic clk,
    input logic core_up
);

    localparam int    ROW_GATES   = 4;
    localparam int    PIPE_GATE   = ROW_GATES;
    localparam string FORMER_PATH = "dut.u_former.";

    int                   gate_cells       = 0;
    bit [ROW_GATES:0]     former_gates     = '0;
    bit                   gates_checked    = 1'b0;
    logic [ROW_GATES-1:0] row_gate_open    = '0;
    logic                 pipe_gate_open   = 1'b0;

    function automatic bit path_has(string path, string part);
        for (int i = 0; i + part.len() <= path.len(); i++)
            if (path.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    // Staging row j, PIPE_GATE, or -1 for a gate outside the former
    function automatic int gate_role(string path);
        gate_cells++;
        for (int j = 0; j < ROW_GATES; j++)
            if (path_has(path, $sformatf("%sg_row[%0d].u_row_clock_gate.u_gate.", FORMER_PATH, j))) begin
                former_gates[j] = 1'b1;
                return j;
            end
        if (path_has(path, {FORMER_PATH, "u_pipe_clock_gate.u_gate."})) begin
            former_gates[PIPE_GATE] = 1'b1;
            return PIPE_GATE;
        end
        return -1;
    endfunction

    function automatic void gate_sample(int role, logic enable);
        if (role == PIPE_GATE)
            pipe_gate_open = enable;
        else
            row_gate_open[role] = enable;
    endfunction

    // The former fills its staging rows only with its beat pipeline empty, and an empty pipeline keeps its gate
    // closed. The probes sample the enables at the falling clk edge, where they hold their values for the next
    // rising edge.
    always @(posedge clk) begin : former_gate_check
        if (core_up && !gates_checked) begin
            gates_checked = 1'b1;
            if (&former_gates)
                afft_tb.note($sformatf("former clock gate check on, %0d gate cells", gate_cells));
            else
                afft_tb.fail($sformatf("%0d clock gate cells without all of the former's pipeline and row gates (%b)",
                                       gate_cells, former_gates));
        end
        if (core_up && (|row_gate_open) === 1'b1 && pipe_gate_open !== 1'b0)
            afft_tb.fail($sformatf("the former's pipeline clock gate has enable %b while staging rows %b are written",
                                   pipe_gate_open, row_gate_open));
    end

endmodule

// Enable of one kit clock gate cell
module afft_tb_gate_probe (
    input wire GATE
);

    int role = -1;

    initial role = afft_tb.gate_check.gate_role($sformatf("%m"));

    always @(negedge afft_tb.clk)
        if (role >= 0)
            afft_tb.gate_check.gate_sample(role, GATE);

endmodule

// The gate cells keep their instance names both in the RTL and in the flattened netlist of the mutant runs, where
// the former's flops lose theirs, so the probe goes on the kit cell and finds its gate by path. Gate-level netlists
// inline the cells, and the check then fails for want of the former's gates.
bind afft_tb afft_tb_gate_check gate_check (.clk(clk), .core_up(core_up));
bind sg13g2_slgcp_1 afft_tb_gate_probe gate_probe (.GATE(GATE));
