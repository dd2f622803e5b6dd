// ----------------------------------------------------------------------------
// afft_lp_gate_check.sv    Power patch clock gate check bound into afft_tb
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The 1024-word derivative has two capture strips a half and eight staging rows in the former. The former's
// own check covers four rows, so the derivative puts all eight in this table with LP_FORMER_ROWS.
`ifndef LP_CAPTURE_GATES
`define LP_CAPTURE_GATES 8
`endif
`ifndef LP_ROW_GATES
`define LP_ROW_GATES 4
`endif
`ifndef LP_FORMER_ROWS
`define LP_FORMER_ROWS 0
`endif

module afft_lp_gate_check (
    input logic clk,
    input logic axil_clk
);

    // ========================================================================
    // Groups and limits
    // ========================================================================

    localparam int FORMAT_BUFFER  = 0;
    localparam int FORMAT_OUTPUT  = 1;
    localparam int INPUT_BEAT     = 2;
    localparam int CONFIG_COPY    = 3;
    localparam int REGISTER_WRITE = 4;
    localparam int READ_DATA      = 5;
    localparam int READ_CAPTURE   = 6;
    localparam int HALF_SELECT    = 7;
    localparam int TRANSPORT      = 8;
    localparam int PHASE_STAGE    = 9;
    localparam int ENGINE         = 10;
    localparam int FORMER_ROW     = 11;
    localparam int GROUPS         = (`LP_FORMER_ROWS > 0) ? 12 : 11;

    localparam int MAX_GATES      = 64;
    localparam int MAX_SHOWN      = 10;

    // The copy's own flag opens it once after each commit. Counting its loads also catches a flag that never
    // clears, which the copy's enable alone would follow.
    localparam int COPY_LOADS     = 1;

    string  group_name   [GROUPS];
    bit     group_axil   [GROUPS];
    int     group_gates  [GROUPS];
    longint group_open   [GROUPS];
    longint group_cycles [GROUPS];

    // Gates of the table, by instance path below dut
    int     gate_total   = 0;
    string  gate_path    [MAX_GATES];
    int     gate_group   [MAX_GATES];
    int     gate_slot    [MAX_GATES];
    int     gate_cells   [MAX_GATES];
    int     gate_faults  [MAX_GATES];
    int     gate_loads   [MAX_GATES];
    bit     gate_enable  [MAX_GATES];
    bit     gate_live    [MAX_GATES];
    bit     gate_holds   [MAX_GATES];
    bit     gate_needed  [MAX_GATES];
    bit     gate_passed  [MAX_GATES];

    bit     table_built    = 1'b0;
    bit     table_checked  = 1'b0;
    bit     report_only    = 1'b0;
    int     cells          = 0;
    int     released_cells = 0;
    string  unlisted       [$];
    int     faults         = 0;
    int     most_loads     = 0;
    bit     commit_before  = 1'b0;

    // With +lp_gate_report_only the faults are counted and printed at the end, but not passed to the bench
    initial report_only = $test$plusargs("lp_gate_report_only");

    function automatic bit path_has(string path, string part);
        for (int i = 0; i + part.len() <= path.len(); i++)
            if (path.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void add_group(int group, string name, bit on_axil);
        group_name[group]   = name;
        group_axil[group]   = on_axil;
        group_gates[group]  = 0;
        group_open[group]   = 0;
        group_cycles[group] = 0;
    endfunction

    // One gate at scope.gate, or count gates at scope[i].gate
    function automatic void add_gates(int group, string scope, string gate, int count);
        for (int i = 0; i < count; i++) begin
            if (count == 1)
                gate_path[gate_total] = {scope, ".", gate};
            else
                gate_path[gate_total] = {scope, "[", $sformatf("%0d", i), "].", gate};
            gate_group[gate_total]  = group;
            gate_slot[gate_total]   = group_gates[group];
            gate_cells[gate_total]  = 0;
            gate_faults[gate_total] = 0;
            gate_loads[gate_total]  = 0;
            group_gates[group]++;
            gate_total++;
        end
    endfunction

    // ========================================================================
    // Gate table
    // ========================================================================

    // The engine gate keeps the released instance name with a new enable, so it is matched here before the
    // released gates
    function automatic void build_table();
        table_built = 1'b1;

        add_group(FORMAT_BUFFER,  "formatter beat buffer",    1'b0);
        add_group(FORMAT_OUTPUT,  "output register",          1'b0);
        add_group(INPUT_BEAT,     "input beat register",      1'b0);
        add_group(CONFIG_COPY,    "input configuration copy", 1'b0);
        add_group(REGISTER_WRITE, "register file writes",     1'b1);
        add_group(READ_DATA,      "register read data",       1'b1);
        add_group(READ_CAPTURE,   "corner-turn read capture", 1'b0);
        add_group(HALF_SELECT,    "corner-turn half select",  1'b0);
        add_group(TRANSPORT,      "corner-turn transport",    1'b0);
        add_group(PHASE_STAGE,    "phase corrector pipeline", 1'b0);
        add_group(ENGINE,         "FFT engine",               1'b0);
        if (`LP_FORMER_ROWS > 0)
            add_group(FORMER_ROW, "former staging row",       1'b0);

        add_gates(FORMAT_BUFFER,  "u_out_fmt.g_slot",         "u_slot_clock_gate",      4);
        add_gates(FORMAT_OUTPUT,  "u_out_fmt",                "u_output_clock_gate",    1);
        add_gates(INPUT_BEAT,     "u_input",                  "u_beat_clock_gate",      1);
        add_gates(CONFIG_COPY,    "u_input",                  "u_copy_clock_gate",      1);
        add_gates(REGISTER_WRITE, "u_regs",                   "u_write_clock_gate",     1);
        add_gates(READ_DATA,      "u_regs",                   "u_read_clock_gate",      1);
        add_gates(READ_CAPTURE,   "u_corner_turn.g_capture",  "u_capture_clock_gate",   `LP_CAPTURE_GATES);
        add_gates(HALF_SELECT,    "u_corner_turn",            "u_select_clock_gate",    1);
        add_gates(TRANSPORT,      "u_corner_turn",            "u_transport_clock_gate", 1);
        add_gates(PHASE_STAGE,    "u_phase_corr.g_stage",     "u_stage_clock_gate",     6);
        add_gates(ENGINE,         "u_fft",                    "u_engine_gate",          1);
        if (`LP_FORMER_ROWS > 0)
            add_gates(FORMER_ROW, "u_former.g_row",           "u_row_clock_gate",       `LP_FORMER_ROWS);
    endfunction

    // Gates of the released revisions, which the former's check and the bench cover
    function automatic bit is_released(string path);
        if (path_has(path, ".dut.u_former.u_engine_clock_gate.u_gate.") ||
            path_has(path, ".dut.u_former.u_map_clock_gate.u_gate.") ||
            path_has(path, ".dut.u_former.u_pipe_clock_gate.u_gate.") ||
            path_has(path, ".dut.u_corner_turn.u_read_clock_gate.u_gate."))
            return 1'b1;
        for (int j = 0; j < `LP_ROW_GATES; j++)
            if (path_has(path, $sformatf(".dut.u_former.g_row[%0d].u_row_clock_gate.u_gate.", j)))
                return 1'b1;
        for (int bank = 0; bank < 4; bank++)
            for (int entry = 0; entry < 16; entry++)
                if (path_has(path, $sformatf(".dut.u_fft.u_store.g_bank[%0d].g_entry[%0d].u_gate.u_gate.", bank, entry)))
                    return 1'b1;
        return 1'b0;
    endfunction

    // Index of the table's gate at path, or -1
    function automatic int gate_role(string path);
        if (!table_built)
            build_table();
        cells++;
        for (int k = 0; k < gate_total; k++)
            if (path_has(path, {".dut.", gate_path[k], ".u_gate."})) begin
                gate_cells[k]++;
                return k;
            end
        if (is_released(path))
            released_cells++;
        else
            unlisted.push_back(path);
        return -1;
    endfunction

    // ========================================================================
    // Probe calls
    // ========================================================================

    function automatic void gate_sample(int k, logic enable);
        gate_enable[k] = (enable === 1'b1);
    endfunction

    // The gate passed a rising edge of its clock. Its enable and its group's state were taken at the falling
    // clk edge before.
    function automatic void gate_edge(int k);
        int group;
        group = gate_group[k];
        gate_passed[k] = 1'b1;
        if (!gate_live[k])
            return;
        group_open[group]++;
        if (gate_holds[k])
            gate_fault(k, $sformatf("lp gate check: %s passed a clock edge while the %s holds (enable %b)",
                                    gate_path[k], group_name[group], gate_enable[k]));
        else if (!gate_enable[k])
            gate_fault(k, $sformatf("lp gate check: %s passed a clock edge with its enable low at the falling edge",
                                    gate_path[k]));
        if (group == CONFIG_COPY) begin
            gate_loads[k]++;
            if (gate_loads[k] > most_loads)
                most_loads = gate_loads[k];
            if (gate_loads[k] > COPY_LOADS)
                gate_fault(k, $sformatf("lp gate check: %s opened %0d times without a commit, a reset or a disable",
                                        gate_path[k], gate_loads[k]));
        end
    endfunction

    function automatic void gate_fault(int k, string message);
        faults++;
        gate_faults[k]++;
        if (gate_faults[k] <= MAX_SHOWN && !report_only)
            afft_tb.fail(message);
    endfunction

    // ========================================================================
    // Group state at the falling clk edge
    // ========================================================================

    // Each signal is read half a cycle ahead of the rising edge that it controls, where the gate's latch takes
    // its enable. The axil_clk groups are read at the clk falling edge before an axil_clk rising edge, because
    // the axil_clk falling edge coincides with a clk rising edge.
    logic       core_live;
    logic       axil_live;
    logic       axil_next;
    logic       engine_run;
    logic [3:0] slot_load;
    logic       buffer_empty;
    logic       output_load;
    logic       beat_load;
    logic       copy_open;
    logic       copy_load;
    logic [9:0] write_word;
    logic [3:0] write_strobe;
    logic       write_stored;
    logic       commit;
    logic [1:0] capture_load;
    logic       select_load;
    logic       transport_load;
    logic [5:0] stage_load;
    logic       engine_busy;
    logic       engine_active;
    logic [7:0] row_load;
    logic       row_take;
    int         row_index;
    int         row_count = 0;
    logic       pipe_open;

    always @(negedge clk) begin : group_state
        core_live  = afft_tb.core_up && afft_tb.rst_n === 1'b1;
        axil_next  = (axil_clk == 1'b0);
        axil_live  = axil_next && afft_tb.register_up && afft_tb.axil_rst_n === 1'b1;
        engine_run = afft_tb.dut.engine_run;

        if (core_live && !table_checked)
            check_table();

        // Formatter
        for (int i = 0; i < 4; i++)
            slot_load[i] = afft_tb.dut.u_out_fmt.push && afft_tb.dut.u_out_fmt.write_pointer[1:0] == 2'(i);
        buffer_empty = afft_tb.dut.u_out_fmt.write_pointer == afft_tb.dut.u_out_fmt.read_pointer;
        output_load  = (!afft_tb.dut.u_out_fmt.m_axis_tvalid || afft_tb.dut.u_out_fmt.m_axis_tready) && !buffer_empty;

        // Input slice. config_stale and commit_seen exist only in the patched RTL.
        beat_load = afft_tb.dut.u_input.s_axis_tready;
        copy_open = afft_tb.dut.u_input.beat_count == 10'd0 && afft_tb.dut.u_input.gate_count == 8'd0 &&
                    !afft_tb.dut.u_input.copy_pending && !afft_tb.dut.u_input.beat_loaded;
        copy_load = copy_open && (afft_tb.dut.u_input.config_stale || afft_tb.dut.u_input.commit_seen ||
                                  !afft_tb.dut.u_input.cfg_enable);

        // Register file: CTRL and SCALE store bytes 0 and 1, GATES byte 0, the map words all four
        write_word   = afft_tb.dut.u_regs.s_axil_awaddr[11:2];
        write_strobe = afft_tb.dut.u_regs.s_axil_wstrb;
        write_stored = afft_tb.dut.u_regs.write_ready &&
                       ((write_word == 10'h000 && write_strobe[1:0] != 2'b00) ||
                        (write_word == 10'h001 && write_strobe[0]) ||
                        (write_word == 10'h002 && write_strobe[1:0] != 2'b00) ||
                        (write_word[9:4] == 6'h01 && write_strobe != 4'b0000));
        commit       = afft_tb.dut.u_regs.commit;

        // Corner-turn read side, frozen with the engine
        for (int h = 0; h < 2; h++)
            capture_load[h] = engine_run && afft_tb.dut.u_corner_turn.access_valid &&
                              afft_tb.dut.u_corner_turn.access_half == 1'(h);
        select_load    = engine_run && afft_tb.dut.u_corner_turn.capture_valid;
        transport_load = engine_run && afft_tb.dut.u_corner_turn.select_valid;

        // Phase corrector, stage s + 1 behind the valid of stage s
        stage_load[0] = afft_tb.dut.u_phase_corr.in_valid;
        for (int s = 1; s < 6; s++)
            stage_load[s] = afft_tb.dut.u_phase_corr.control_delay[s - 1][0];

        // Former staging rows, written in order from the cell's first beat, with the beat pipeline shut. The row
        // count is the check's own, so that a wrong row select in the former shows.
        if (afft_tb.rst_n !== 1'b1)
            row_count = 0;
        row_index = afft_tb.dut.u_former.ct_first ? 0 : row_count;
        row_take  = engine_run && afft_tb.dut.u_former.ct_valid && afft_tb.dut.u_former.accepting;
        for (int j = 0; j < 8; j++)
            row_load[j] = row_take && row_index == j;
        if (row_take)
            row_count = row_index + 1;
        pipe_open = afft_tb.dut.u_former.u_pipe_clock_gate.enable;

        // FFT engine, open from the former's first beat to the last output beat. Its registers also move
        // through the write-back tail, which must end inside the output beats.
        engine_busy   = engine_run && (afft_tb.dut.fft_in_valid || afft_tb.dut.u_fft.u_ctrl.active ||
                                       afft_tb.dut.fft_out_valid);
        engine_active = engine_run && (afft_tb.dut.fft_in_valid || afft_tb.dut.u_fft.u_ctrl.active ||
                                       afft_tb.dut.u_fft.u_ctrl.pipe_valid != '0 ||
                                       afft_tb.dut.u_fft.u_ctrl.write_pending ||
                                       afft_tb.dut.u_fft.u_ctrl.write_enable != '0 ||
                                       afft_tb.dut.u_fft.u_ctrl.read_store || afft_tb.dut.fft_out_valid);

        // Copy loads are counted from the last commit. While a reset settles or the block is disabled the
        // copy may follow the committed set in every cycle.
        if (commit_before || !afft_tb.core_up || !afft_tb.register_up || !afft_tb.dut.u_input.cfg_enable)
            clear_loads();
        commit_before = axil_next && commit;

        // The edge just passed, then the next one
        for (int k = 0; k < gate_total; k++) begin
            if (group_axil[gate_group[k]] && !axil_next)
                continue;
            if (gate_live[k] && gate_needed[k] && !gate_passed[k])
                gate_fault(k, $sformatf("lp gate check: %s stayed shut while the %s loads", gate_path[k],
                                        group_name[gate_group[k]]));
            gate_passed[k] = 1'b0;
            gate_live[k]   = group_axil[gate_group[k]] ? axil_live : core_live;
            gate_holds[k]  = !group_opens(gate_group[k], gate_slot[k]);
            gate_needed[k] = group_loads(gate_group[k], gate_slot[k]);
            if (gate_live[k])
                group_cycles[gate_group[k]]++;
        end
    end

    // The former's own rule for its rows, on every row of the table: the beat pipeline's gate is shut while a
    // staging row is written. Both enables are those taken at the falling edge.
    always @(posedge clk) begin : former_rows
        if (core_live)
            for (int k = 0; k < gate_total; k++)
                if (gate_group[k] == FORMER_ROW && gate_enable[k] && pipe_open !== 1'b0)
                    gate_fault(k, $sformatf("lp gate check: %s is enabled while the former's pipeline gate has enable %b",
                                            gate_path[k], pipe_open));
    end

    // Whether the gate may be open at the next rising edge of its clock
    function automatic bit group_opens(int group, int slot);
        case (group)
            FORMAT_BUFFER:  return slot_load[slot];
            FORMAT_OUTPUT:  return !buffer_empty;
            INPUT_BEAT:     return beat_load;
            CONFIG_COPY:    return copy_load;
            REGISTER_WRITE: return afft_tb.dut.u_regs.write_ready;
            READ_DATA:      return afft_tb.dut.u_regs.read_ready;
            READ_CAPTURE:   return capture_load[slot / (`LP_CAPTURE_GATES / 2)];
            HALF_SELECT:    return select_load;
            TRANSPORT:      return transport_load;
            PHASE_STAGE:    return stage_load[slot];
            ENGINE:         return engine_busy;
            FORMER_ROW:     return row_load[slot];
            default:        return 1'b0;
        endcase
    endfunction

    // Whether the group loads at the next rising edge, so that its gate must be open. The output register and
    // the register file keep their multiplexers behind wider enables.
    function automatic bit group_loads(int group, int slot);
        case (group)
            FORMAT_OUTPUT:  return output_load;
            REGISTER_WRITE: return write_stored;
            ENGINE:         return engine_active;
            default:        return group_opens(group, slot);
        endcase
    endfunction

    function automatic void clear_loads();
        for (int k = 0; k < gate_total; k++)
            gate_loads[k] = 0;
    endfunction

    // ========================================================================
    // Table check at the first cycle out of reset
    // ========================================================================

    // A renamed gate, or a netlist whose gates lost their names, is missing here
    function automatic void check_table();
        int missing;
        table_checked = 1'b1;
        missing = 0;
        for (int k = 0; k < gate_total; k++) begin
            if (gate_cells[k] != 1) begin
                missing++;
                faults++;
                afft_tb.fail($sformatf("lp gate check: %0d gate cells found at %s, expected 1", gate_cells[k],
                                       gate_path[k]));
            end
        end
        faults += unlisted.size();
        foreach (unlisted[i])
            afft_tb.fail($sformatf("lp gate check: gate cell %s is neither released nor in the table", unlisted[i]));
        if (missing == 0 && unlisted.size() == 0)
            afft_tb.note($sformatf("lp clock gate check on, %0d gates in %0d groups, %0d released, %0d gate cells",
                                   gate_total, GROUPS, released_cells, cells));
    endfunction

    // ========================================================================
    // Open rates
    // ========================================================================

    // Gate cycles are clock cycles of the gate's own clock out of reset, summed over the group's gates
    final begin
        real rate;
        for (int g = 0; g < GROUPS; g++) begin
            rate = (group_cycles[g] == 0) ? 0.0 : 100.0 * real'(group_open[g]) / real'(group_cycles[g]);
            $display("lp gate check: %s, %0d gates, %0d of %0d gate cycles open, %0.2f%%", group_name[g],
                     group_gates[g], group_open[g], group_cycles[g], rate);
        end
        if (!table_checked) begin
            faults++;
            $display("lp gate check: the gates were never checked against the table");
        end
        $display("lp gate check: %0d faults, at most %0d copy loads per commit", faults, most_loads);
    end

endmodule

// Enable and gated clock of one kit clock gate cell
module afft_lp_gate_probe (
    input wire GATE,
    input wire GCLK
);

    int gate = -1;

    initial gate = afft_tb.lp_gate_check.gate_role($sformatf("%m"));

    always @(negedge afft_tb.clk)
        if (gate >= 0)
            afft_tb.lp_gate_check.gate_sample(gate, GATE);

    always @(posedge GCLK)
        if (gate >= 0)
            afft_tb.lp_gate_check.gate_edge(gate);

endmodule

// The gated clock is watched as well as the enable, because a gate below another gate passes no edge while
// the upper gate is shut, whatever its own enable.
bind afft_tb afft_lp_gate_check lp_gate_check (.clk(clk), .axil_clk(axil_clk));
bind sg13g2_slgcp_1 afft_lp_gate_probe lp_gate_probe (.GATE(GATE), .GCLK(GCLK));
