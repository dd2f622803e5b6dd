# ----------------------------------------------------------------------------
# eco3_interrupt.tcl    ECO 3: overflow interrupt from spare gates
# ----------------------------------------------------------------------------

# A metal-only change. ECO_PHASE=edit rewires spare gates and tie cells on ECO 2's routed database and writes
# the edited DEF and the list of changed connections, from which the metal script routes the touched nets.
# ECO_PHASE=finish reads the routed DEF back, times it and writes the stage's outputs and report.

source flow/setup.tcl
source flow/corners.tcl
source eco/eco_lib.tcl

set phase $::env(ECO_PHASE)

# ----------------------------------------------------------------------------
# Connection changes
# ----------------------------------------------------------------------------

set ::eco_changes {}

proc is_tie_net {net} {
    string match spare_*_low_* [$net getName]
}

# A pin moves to another net; the change is listed for the metal script
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend ::eco_changes [list remove [$old getName] [$inst getName] $pin]
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::eco_changes [list add [$net getName] [$inst getName] $pin]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    lappend ::eco_changes [list new $name]
    return $net
}

# A spare gate of a site whose inputs are all still tied and whose output drives nothing; the stage stops
# and names the gate if none is left
proc free_spare {site master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_${site}_*_$master_name [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![is_tie_net [$iterm getNet]])} {
                set free 0
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            $inst setDoNotTouch 0
            return $inst
        }
    }
    error "eco: no free $master_name left at spare site $site"
}

# The one cell that drives a net, of an expected kind. Buffers that the layout put in the way (hold and
# repair buffers on a net of one load) are walked through to the cell behind them.
proc driver_of {net master_pattern} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match $master_pattern [[$inst getMaster] getName]]
            || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} {
            break
        }
        set net [pin_net $inst A]
    }
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
        error "eco: [$net getName] is driven by [[$inst getMaster] getName], not $master_pattern"
    }
    return $inst
}

# Cells of a net's fan-in cone, down to a depth, registers and ports left out
proc cone_cells {net depth} {
    set found {}
    set driver [$net getFirstOutput]
    if {$depth == 0 || $driver eq "NULL"} {
        return $found
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return $found
    }
    lappend found $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[cone_cells [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}

# Whether a net is a function of the read address ports alone, through their input buffers
proc address_only {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match s_axil_araddr* [$bterm getName]]} {
            return 1
        }
    }
    set driver [$net getFirstOutput]
    if {$depth == 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![address_only [$iterm getNet] [expr {$depth - 1}]]} {
            return 0
        }
    }
    return 1
}

# The pin of a cell that is on a net
proc pin_on {inst net} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
            lappend found [[$iterm getMTerm] getName]
        }
    }
    if {[llength $found] != 1} {
        error "eco: [$inst getName] has [llength $found] pins on [$net getName]"
    }
    return [lindex $found 0]
}

# Spares of each site, used and left
proc spare_table {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(.+)_\d+_(sg13g2_\w+)$} [$inst getName] -> site master]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && ![is_tie_net $net])} {
                set used 1
            }
        }
        dict lappend rows $site [list $master $used]
    }
    return $rows
}

if {$phase eq "edit"} {

    eco_start $::env(ECO_START_DB)
    set block [ord::get_db_block]
    set start_spares [spare_table]

    # ------------------------------------------------------------------------
    # irq from ERROR or OVERFLOW under IE_ERROR
    # ------------------------------------------------------------------------

    # The interrupt register takes an inverted AND-OR of the flags and enables. The ERROR input of that gate
    # moves to a multiplexer that passes OVERFLOW when it is set and ERROR when not, which is their OR.
    set irq_gate   [driver_of [pin_net [driver_of [pin_net [find_register u_regs.irq] D] sg13g2_inv_*] A] sg13g2_a22oi_*]
    set error_net  [register_output u_regs.error_flag]
    set overflow   [register_output u_regs.overflow_flag]
    set error_pin  [pin_on $irq_gate $error_net]
    set either     [new_net eco3_error_or_overflow]
    set mux        [free_spare status sg13g2_mux2_1]
    move_pin $mux A0 $error_net
    move_pin $mux A1 $overflow
    move_pin $mux S  $overflow
    move_pin $mux X  $either
    move_pin $irq_gate $error_pin $either
    puts "eco: [$mux getName] gives ERROR or OVERFLOW to [$irq_gate getName]/$error_pin"

    # ------------------------------------------------------------------------
    # ID 0x4146_0102
    # ------------------------------------------------------------------------

    # Bit 1 of the read data is the inverse of an AND of per-register terms. The STATUS term (DONE and the
    # STATUS select) passes an XOR with the ID select, so the ID word reads 1 there. The ID select is 0 whenever
    # the STATUS term is 1, so the XOR acts as an OR of the two.
    set read_bit1  [driver_of [pin_net [find_register {u_regs.s_axil_rdata[1]}] D] sg13g2_o21ai_*]
    set bit1_gate  [driver_of [pin_net $read_bit1 B1] sg13g2_a21o_*]
    set status_net [pin_net $bit1_gate A1]
    set status_term [driver_of $status_net sg13g2_nand2_*]
    pin_on $status_term [register_output u_regs.done_flag]

    # ECO 2's cone of read bit 0 has the ID select as one NOR gate of read address terms into the B1 input of
    # an AOI gate. The search must find exactly one such gate, and the equivalence check proves the choice.
    set bit0_candidates {}
    foreach inst [cone_cells [pin_net [find_register {u_regs.s_axil_rdata[0]}] D] 8] {
        if {![string match sg13g2_a21oi_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [pin_net $inst B1]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_nor* [[[$driver getInst] getMaster] getName]]
            && [address_only $net 8]} {
            lappend bit0_candidates [list $inst [$driver getInst]]
        }
    }
    if {[llength $bit0_candidates] != 1} {
        error "eco: [llength $bit0_candidates] ID selects found in read bit 0's cone, where one was expected"
    }
    lassign [lindex $bit0_candidates 0] bit0_gate id_select
    set id_net [pin_net $id_select Y]
    puts "eco: [$id_select getName] is the ID select into [$bit0_gate getName]/B1"
    set id_bit1 [new_net eco3_id_bit1]
    set xor     [free_spare status sg13g2_xor2_1]
    move_pin $xor A $status_net
    move_pin $xor B $id_net
    move_pin $xor X $id_bit1
    move_pin $bit1_gate A1 $id_bit1
    puts "eco: [$xor getName] adds the ID select to read bit 1"

    # Bit 0 loses the ID select: its AOI input goes to a tie-low net of the status site
    set tie_net {}
    foreach net [$block getNets] {
        if {[string match spare_status_low_* [$net getName]]} {
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads < $::env(SPARE_TIE_FANOUT) && ($tie_net eq "" || $loads < $best)} {
                set tie_net $net
                set best $loads
            }
        }
    }
    if {$tie_net eq ""} {
        error "eco: no tie-low net with room at spare site status"
    }
    move_pin $bit0_gate B1 $tie_net
    puts "eco: [$bit0_gate getName]/B1 tied low on [$tie_net getName]"

    # ------------------------------------------------------------------------
    # Outputs of the edit
    # ------------------------------------------------------------------------

    write_def $flow_dir/eco3_edited.def
    set out [open $flow_dir/eco3_changes.txt w]
    foreach change $::eco_changes {
        puts $out [join [lmap word $change {plain_name $word}] " "]
    }
    close $out

    set out [open $flow_dir/eco3_before.txt w]
    puts $out $::eco_before
    dict for {site spares} $start_spares {
        puts $out "site $site $spares"
    }
    close $out

} elseif {$phase eq "finish"} {

    # ------------------------------------------------------------------------
    # Routed database, timing and report
    # ------------------------------------------------------------------------

    global views
    set macro $::env(MACRO_MASTER)
    read_lef $views/lef/sg13g2_tech.lef
    read_lef $views/lef/sg13g2_stdcell.lef
    read_lef $views/lef/$macro.lef
    define_corners {*}$::env(REPAIR_CORNERS)
    foreach corner $::env(REPAIR_CORNERS) {
        foreach file [corner_liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
    read_def $::env(ECO_ROUTED_DEF)
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_wire_values
    set_propagated_clock [all_clocks]
    index_registers

    check_antennas -report_file $flow_dir/reports/eco_antenna.rpt
    save_stage 6_final 1
    write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/6_final.v
    write_chain_report $::env(ECO_START_CHAINS)

    extract
    set after [timing_figures]

    set in [open $::env(ECO_BEFORE)]
    set lines [split [string trimright [read $in]] \n]
    close $in
    set before [lindex $lines 0]

    # Reach of the spares: the routed length of each net that the change touched, and the worst slack of
    # the paths through each spare that it used
    set touched {}
    set spares {}
    set in [open $::env(ECO_CHANGES)]
    foreach line [split [read $in] \n] {
        if {[lindex $line 0] eq "new" || [lindex $line 0] eq "add"} {
            lappend touched [lindex $line 1]
        }
        if {[lindex $line 0] eq "add" && [string match spare_* [lindex $line 2]]} {
            lappend spares [lindex $line 2]
        }
    }
    close $in
    set block [ord::get_db_block]
    set reach {}
    foreach name [lsort -unique $touched] {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        set length 0
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            set length [[$net getWire] getLength]
        }
        lappend reach [format "net %-34s %8.1f um" $name [microns $length]]
    }
    foreach name [lsort -unique $spares] {
        if {[string match *_tiehi $name]} {
            lappend reach [format "spare %-32s ties an input high, no timing path" $name]
            continue
        }
        set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
        set setup [get_property [lindex [find_timing_paths -through $output -path_delay max -corner slow] 0] slack]
        set hold  [get_property [lindex [find_timing_paths -through $output -path_delay min -corner fast] 0] slack]
        lappend reach [format "spare %-32s setup %7.3f ns (slow), hold %7.3f ns (fast)" $name $setup $hold]
    }

    set report [open $flow_dir/reports/eco.rpt w]
    puts $report "ECO stage eco3_interrupt"
    puts $report ""
    puts $report [join $reach \n]
    puts $report ""
    puts $report [format "%-8s %12s %12s %12s %12s" corner "setup before" "setup after" "hold before" "hold after"]
    foreach {corner setup_before hold_before} $before {corner_after setup_after hold_after} $after {
        puts $report [format "%-8s %12s %12s %12s %12s" $corner $setup_before $setup_after $hold_before $hold_after]
    }
    puts $report ""
    puts $report "spare gates used by this change: [join [lsort -unique $spares] { }]"
    puts $report "spares left after the change, by site"
    set end_table [spare_table]
    foreach line [lrange $lines 1 end] {
        set site [lindex $line 1]
        set start [lrange $line 2 end]
        set end [dict get $end_table $site]
        set used 0
        set left {}
        foreach item $end {
            lassign $item master taken
            if {$taken} {
                incr used
            } else {
                lappend left $master
            }
        }
        puts $report [format "site %-12s %2d used, left: %s" $site $used [join $left " "]]
    }
    close $report

    set in [open $flow_dir/reports/eco.rpt]
    puts [read $in]
    close $in

} else {
    error "eco: unknown phase $phase"
}
