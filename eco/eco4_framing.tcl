# ----------------------------------------------------------------------------
# eco4_framing.tcl    ECO 4: framing cause from the spare grid
# ----------------------------------------------------------------------------

# A metal-only change on the 1024-word derivative's routed database. ECO_PHASE=edit rewires spare cells and
# tie cells and writes the edited DEF with the list of changed connections, from which the metal script
# routes the touched nets. ECO_PHASE=finish reads the routed DEF back, times it and writes the outputs and
# the stage's report.

source flow/setup.tcl
source flow/corners.tcl
source eco/eco_lib.tcl

set phase $::env(ECO_PHASE)
set limit $::env(ECO_LEAF_LIMIT)

# ----------------------------------------------------------------------------
# Connection changes
# ----------------------------------------------------------------------------

set ::eco_changes {}
set ::eco_taps    {}
set ::eco_spares  {}
set ::eco_renames {}

proc is_tie_net {net} {
    string match spare_*_low_* [$net getName]
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: no net $name"
}

proc load_count {net} {
    expr {[llength [$net getITerms]] - ([$net getFirstOutput] eq "NULL" ? 0 : 1)}
}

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

proc rename_net {net name} {
    set old [$net getName]
    if {![$net rename $name]} {
        error "eco: net $old cannot take the name $name"
    }
    lappend ::eco_renames [list $old $name]
}

# An existing net joins a new load; its fanout after the change is recorded and held to the limit
proc tap {net why} {
    global limit
    set loads [expr {[load_count $net] + 1}]
    if {$loads > $limit} {
        error "eco: [$net getName] ($why) would have $loads loads, more than $limit"
    }
    lappend ::eco_taps [list [$net getName] $why $loads]
    return $net
}

# A spare gate of a site whose inputs are all still tied; the stage stops and names the gate if none is left
proc free_spare {site master_name} {
    foreach inst [lsort -command compare_names [[ord::get_db_block] getInsts]] {
        if {![string match spare_${site}_*_$master_name [$inst getName]] || [lsearch -exact $::eco_spares $inst] >= 0} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![is_tie_net [$iterm getNet]])} {
                set free 0
            }
        }
        if {$free} {
            $inst setDoNotTouch 0
            lappend ::eco_spares $inst
            return $inst
        }
    }
    error "eco: no free $master_name left at spare site $site"
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare flops give the sites' places
proc spare_sites {} {
    set sites {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(.+)_flop$} [$inst getName] -> site]} {
            dict set sites $site [list $inst {*}[centre $inst]]
        }
    }
    return $sites
}

# The net of a function from the netlist search, in the polarity asked, nearest a point and with room
# for one more load
proc function_net {target polarity x y} {
    global limit
    set best {}
    foreach line $::eco_functions {
        lassign $line name net_name found
        if {$name ne $target || $found ne $polarity} {
            continue
        }
        set net [find_net $net_name]
        if {[load_count $net] + 1 > $limit} {
            continue
        }
        lassign [centre [[$net getFirstOutput] getInst]] driver_x driver_y
        lappend best [list $net [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    }
    if {$best eq {}} {
        error "eco: no net carries $target ($polarity) with room for a load"
    }
    lindex [lsort -integer -index 1 $best] 0 0
}

# The leaf of the clk domain's reset tree nearest a point with room for one more load. Only nets that drive
# reset pins alone are taken, so that the tree's inner nets, which also feed the clock gates' enables, keep
# their load.
proc reset_leaf {reset x y} {
    global limit
    set root $reset
    while {[$root getFirstOutput] ne "NULL"} {
        set inst [[$root getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        set root [pin_net $inst A]
    }
    set best {}
    foreach {name entry} [polarity_tree $root] {
        lassign $entry net inverted
        set pins [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : [[$iterm getMTerm] getName]}}]
        set pins [lsearch -all -inline -not -exact $pins ""]
        if {$inverted || [llength $pins] + 1 > $limit || [lsearch -all -inline -not -exact $pins RESET_B] ne ""} {
            continue
        }
        lassign [centre [[$net getFirstOutput] getInst]] driver_x driver_y
        lappend best [list $net [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    }
    if {$best eq {}} {
        error "eco: no leaf of the reset tree of [$reset getName] has room"
    }
    lindex [lsort -integer -index 1 $best] 0 0
}

# The nearest net of a function in the first of the polarities asked that has one, with its polarity
proc any_function_net {target polarities x y} {
    foreach polarity $polarities {
        if {![catch {function_net $target $polarity $x $y} net]} {
            return [list $net $polarity]
        }
    }
    error "eco: no net carries $target in polarity [join $polarities { or }] with room for a load"
}

# Spares of each site, used and left
proc spare_table {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(.+)_\d+_(sg13g2_\w+)$} [$inst getName] -> site master]
            && ![regexp {^spare_(.+)_(flop)$} [$inst getName] -> site master]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {$master eq "flop"} {
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
                    && ![string match spare_*_flop_d [$net getName]]} {
                    set used 1
                }
            } elseif {[$iterm isOutputSignal] || ([$iterm isInputSignal] && ![is_tie_net $net])} {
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

    set ::eco_functions {}
    set in [open $::env(ECO_FUNCTIONS)]
    foreach line [split [read $in] \n] {
        if {[llength $line] >= 3 && ![string match #* $line]} {
            lappend ::eco_functions [lrange $line 0 2]
        }
    }
    close $in

    # ------------------------------------------------------------------------
    # Sites
    # ------------------------------------------------------------------------

    # The cause site is the one nearest the middle of the input slice's beat counter. The flag site is the
    # west strip's site level with ERROR.
    set counter_x 0
    set counter_y 0
    set counter_bits 0
    dict for {name insts} $::eco_registers {
        if {[string match {u_input.beat_count\[*\]} $name]} {
            lassign [centre [lindex $insts 0]] x y
            incr counter_x $x
            incr counter_y $y
            incr counter_bits
        }
    }
    if {!$counter_bits} {
        error "eco: no beat counter in u_input"
    }
    set counter_x [expr {$counter_x / $counter_bits}]
    set counter_y [expr {$counter_y / $counter_bits}]
    lassign [centre [find_register u_regs.error_flag]] error_x error_y

    set sites [spare_sites]
    set cause_site ""
    set flag_site  ""
    set west [lindex [lsort -integer [lmap {site entry} $sites {lindex $entry 1}]] 0]
    dict for {site entry} $sites {
        lassign $entry flop x y
        set distance [expr {abs($x - $counter_x) + abs($y - $counter_y)}]
        if {$cause_site eq "" || $distance < $cause_distance} {
            set cause_site $site
            set cause_distance $distance
        }
        if {$x - $west < 100000 && ($flag_site eq "" || abs($y - $error_y) < $flag_distance)} {
            set flag_site $site
            set flag_distance [expr {abs($y - $error_y)}]
        }
    }
    lassign [dict get $sites $cause_site] cause_flop cause_x cause_y
    lassign [dict get $sites $flag_site] flag_flop flag_x flag_y
    puts [format "eco: cause site %s at %.1f %.1f um, %.1f um from the beat counter" $cause_site \
        [microns $cause_x] [microns $cause_y] [microns $cause_distance]]
    puts [format "eco: flag site %s at %.1f %.1f um" $flag_site [microns $flag_x] [microns $flag_y]]

    # The synchronized reset of clk, from ERROR's own reset pin
    set reset_net [pin_net [find_register u_regs.error_flag] RESET_B]

    # ------------------------------------------------------------------------
    # Cause at the input slice
    # ------------------------------------------------------------------------

    # The cause is the slice's kept beat (loaded and not discarded) with tlast against its position, both
    # of which synthesis left as nets, in one polarity or the other: a NOR takes both inverted and an AND both
    # true. The spare flop registers it, and the site's inv_2 drives the long wire to the flag site, since the
    # flop and inv_1 may not drive its capacitance.
    # Where synthesis left tlast against position in no net of its own, the site's XOR gate makes it from
    # tlast's register and the position compare, in the compare's polarity.
    if {![catch {any_function_net last_wrong {inverted true} $cause_x $cause_y} found]} {
        lassign $found wrong wrong_polarity
        tap $wrong "tlast against position ($wrong_polarity)"
    } else {
        lassign [any_function_net last_position {inverted true} $cause_x $cause_y] position wrong_polarity
        set beat_last [function_net beat_last true $cause_x $cause_y]
        tap $position "last position ($wrong_polarity)"
        tap $beat_last "tlast of the beat"
        set wrong [new_net eco4_last_wrong]
        set compare_gate [free_spare $cause_site sg13g2_xor2_1]
        move_pin $compare_gate A $beat_last
        move_pin $compare_gate B $position
        move_pin $compare_gate X $wrong
        puts "eco: [$compare_gate getName] compares tlast with the position ($wrong_polarity)"
    }
    lassign [any_function_net beat_keep [list $wrong_polarity] $cause_x $cause_y] keep keep_polarity
    tap $keep "beat loaded and kept ($keep_polarity)"

    set cause_d [new_net eco4_cause_d]
    if {$wrong_polarity eq "inverted"} {
        set cause_gate [free_spare $cause_site sg13g2_nor2_1]
        move_pin $cause_gate A $keep
        move_pin $cause_gate B $wrong
        move_pin $cause_gate Y $cause_d
    } else {
        set cause_gate [free_spare $cause_site sg13g2_and2_1]
        move_pin $cause_gate A $keep
        move_pin $cause_gate B $wrong
        move_pin $cause_gate X $cause_d
    }

    # The flop's output net takes the RTL register's name, by which the equivalence checks pair the spare
    # flop with the register. The net's wiring is on the routing layers alone and is routed again whole.
    set cause_q [pin_net $cause_flop Q]
    rename_net $cause_q u_input.stream_framing
    move_pin $cause_flop D $cause_d
    move_pin $cause_flop RESET_B [tap [reset_leaf $reset_net $cause_x $cause_y] "clk reset"]
    $cause_flop setDoNotTouch 0

    set cause_n [new_net eco4_cause_n]
    set driver [free_spare $cause_site sg13g2_inv_2]
    move_pin $driver A $cause_q
    move_pin $driver Y $cause_n
    puts "eco: [$cause_flop getName] registers the cause, [$driver getName] drives it inverted"

    # ------------------------------------------------------------------------
    # FRAMING flag
    # ------------------------------------------------------------------------

    # FRAMING <= cause | (FRAMING & ~error_clear), as two NAND gates on the inverted cause, so the wire's
    # inversion is taken back at the flag
    set flag_q  [pin_net $flag_flop Q]
    rename_net $flag_q u_regs.framing_flag
    set clear_n [tap [function_net error_clear inverted $flag_x $flag_y] "error clear, inverted"]

    set hold_n [new_net eco4_framing_hold_n]
    set hold_gate [free_spare $flag_site sg13g2_nand2_1]
    move_pin $hold_gate A $flag_q
    move_pin $hold_gate B $clear_n
    move_pin $hold_gate Y $hold_n

    set flag_d [new_net eco4_framing_d]
    set set_gate [free_spare $flag_site sg13g2_nand2_1]
    move_pin $set_gate A $cause_n
    move_pin $set_gate B $hold_n
    move_pin $set_gate Y $flag_d

    move_pin $flag_flop D $flag_d
    move_pin $flag_flop RESET_B [tap [reset_leaf $reset_net $flag_x $flag_y] "clk reset"]
    $flag_flop setDoNotTouch 0
    puts "eco: [$flag_flop getName] holds FRAMING"

    # ------------------------------------------------------------------------
    # Read data
    # ------------------------------------------------------------------------

    # Each read-data register loads its word in the read-ready cycle and holds it otherwise, and both arms
    # are folded into its D input. The new terms are qualified by read-ready, so the hold arm is unchanged.
    set read_ready   [tap [function_net read_ready true $flag_x $flag_y] "read ready"]
    set read_ready_n [tap [function_net read_ready inverted $flag_x $flag_y] "read ready, inverted"]

    set bit5      [find_register {u_regs.s_axil_rdata[5]}]
    set bit5_old  [pin_net $bit5 D]
    set status    [tap [function_net status_select true $flag_x $flag_y] "STATUS select"]
    set status_read [new_net eco4_status_read]
    set status_gate [free_spare $flag_site sg13g2_and2_1]
    move_pin $status_gate A $status
    move_pin $status_gate B $read_ready
    move_pin $status_gate X $status_read

    set bit5_new [new_net eco4_read_bit5]
    set bit5_gate [free_spare $flag_site sg13g2_a21o_1]
    move_pin $bit5_gate A1 $status_read
    move_pin $bit5_gate A2 $flag_q
    move_pin $bit5_gate B1 [tap $bit5_old "read bit 5"]
    move_pin $bit5_gate X $bit5_new
    move_pin $bit5 D $bit5_new
    puts "eco: [$bit5_gate getName] adds FRAMING to read bit 5"

    # ID 0x4146_0103: bit 0 reads 1 for the ID word
    set bit0      [find_register {u_regs.s_axil_rdata[0]}]
    set bit0_old  [pin_net $bit0 D]
    set id_select [tap [function_net id_select true $flag_x $flag_y] "ID select"]
    set id_n      [new_net eco4_id_select_n]
    set id_gate   [free_spare $flag_site sg13g2_inv_1]
    move_pin $id_gate A $id_select
    move_pin $id_gate Y $id_n

    set id_read [new_net eco4_id_read]
    set id_read_gate [free_spare $flag_site sg13g2_nor2_1]
    move_pin $id_read_gate A $id_n
    move_pin $id_read_gate B $read_ready_n
    move_pin $id_read_gate Y $id_read

    set bit0_new  [new_net eco4_read_bit0]
    set bit0_gate [free_spare $flag_site sg13g2_or2_1]
    move_pin $bit0_gate A $id_read
    move_pin $bit0_gate B [tap $bit0_old "read bit 0"]
    move_pin $bit0_gate X $bit0_new
    move_pin $bit0 D $bit0_new
    puts "eco: [$bit0_gate getName] sets read bit 0 for the ID word"

    # ------------------------------------------------------------------------
    # Outputs of the edit
    # ------------------------------------------------------------------------

    write_def $flow_dir/eco4_edited.def
    set out [open $flow_dir/eco4_changes.txt w]
    foreach change $::eco_changes {
        puts $out [join [lmap word $change {plain_name $word}] " "]
    }
    close $out

    set out [open $flow_dir/eco4_before.txt w]
    puts $out $::eco_before
    puts $out "sites $cause_site $flag_site"
    foreach entry $::eco_taps {
        puts $out [list tap {*}$entry]
    }
    foreach entry $::eco_renames {
        puts $out [list rename {*}$entry]
    }
    dict for {site spares} $start_spares {
        puts $out [list site $site {*}$spares]
    }
    close $out

} elseif {$phase eq "finish"} {

    # ------------------------------------------------------------------------
    # Routed database and timing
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

    set touched {}
    set spares {}
    set in [open $::env(ECO_CHANGES)]
    foreach line [split [read $in] \n] {
        if {[lindex $line 0] eq "new"} {
            lappend touched [lindex $line 1]
        }
        if {[lindex $line 0] eq "add" && [string match spare_* [lindex $line 2]]} {
            lappend spares [lindex $line 2]
        }
    }
    close $in
    set block [ord::get_db_block]
    set report [open $flow_dir/reports/eco.rpt w]
    puts $report "ECO stage eco4_framing"
    puts $report ""

    # Instances touched, with their places
    puts $report [format "%-34s %-18s %9s %9s" instance cell "x (um)" "y (um)"]
    foreach name [lsort -unique $spares] {
        set inst [$block findInst $name]
        lassign [centre $inst] x y
        puts $report [format "%-34s %-18s %9.2f %9.2f" $name [[$inst getMaster] getName] [microns $x] [microns $y]]
    }
    puts $report ""

    # New nets: routed length, and capacitance and worst transition at slow
    puts $report [format "%-24s %10s %10s %12s" net "length um" "cap pF" "slew ns"]
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        set length 0
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            set length [[$net getWire] getLength]
        }
        set sta_net [get_nets $name]
        set cap [expr {[$sta_net capacitance [sta::find_scene slow] max] * 1e12}]
        set slew 0.0
        foreach pin [get_pins -of_objects $sta_net] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        puts $report [format "%-24s %10.1f %10.4f %12.3f" $name [microns $length] $cap $slew]
    }
    puts $report ""

    # Tapped nets with their loads after the change
    puts $report [format "%-34s %-40s %6s" "tapped net" function loads]
    set tapped {}
    foreach line $lines {
        if {[lindex $line 0] eq "tap" && [lsearch -exact $tapped [lindex $line 1]] < 0} {
            lassign $line - name why
            lappend tapped $name
            set net [$block findNet $name]
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads > $::env(ECO_LEAF_LIMIT)} {
                error "eco: [plain_name $name] has $loads loads, more than $::env(ECO_LEAF_LIMIT)"
            }
            puts $report [format "%-34s %-40s %6d" [plain_name $name] $why $loads]
        }
    }
    puts $report ""

    # Spare flops' output nets, named after their registers
    foreach line $lines {
        if {[lindex $line 0] eq "rename"} {
            puts $report [format "net %s is named %s" [lindex $line 1] [lindex $line 2]]
        }
    }
    puts $report ""

    # Slack through each spare used, at both corners
    puts $report [format "%-34s %9s %9s %9s %9s" spare "setup slow" "setup fast" "hold slow" "hold fast"]
    foreach name [lsort -unique $spares] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isSequential]} {
            set through [get_pins $name/D]
        } else {
            set through [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
        }
        set row [list $name]
        foreach delay {max min} {
            foreach corner {slow fast} {
                set path [lindex [find_timing_paths -through $through -path_delay $delay -corner $corner] 0]
                lappend row [get_property $path slack]
            }
        }
        puts $report [format "%-34s %9.3f %9.3f %9.3f %9.3f" {*}$row]
    }
    puts $report ""

    puts $report [format "%-8s %12s %12s %12s %12s" corner "setup before" "setup after" "hold before" "hold after"]
    foreach {corner setup_before hold_before} $before {corner_after setup_after hold_after} $after {
        puts $report [format "%-8s %12s %12s %12s %12s" $corner $setup_before $setup_after $hold_before $hold_after]
    }
    puts $report ""

    puts $report "spares left after the change, by site"
    set end_table [spare_table]
    foreach line $lines {
        if {[lindex $line 0] ne "site"} {
            continue
        }
        set site [lindex $line 1]
        set used 0
        set left {}
        foreach item [dict get $end_table $site] {
            lassign $item master taken
            if {$taken} {
                incr used
            } else {
                lappend left $master
            }
        }
        puts $report [format "site %-10s %2d used, left: %s" $site $used [join $left " "]]
    }
    close $report

    set in [open $flow_dir/reports/eco.rpt]
    puts [read $in]
    close $in

} else {
    error "eco: unknown phase $phase"
}
