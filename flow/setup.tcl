# ----------------------------------------------------------------------------
# setup.tcl    Libraries, wire values and stage files for every stage
# ----------------------------------------------------------------------------

set views    $::env(KIT_VIEWS)
set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(FLOW_SDC)

proc read_libraries {} {
    global views
    set macro $::env(MACRO_MASTER)
    read_lef     $views/lef/sg13g2_tech.lef
    read_lef     $views/lef/sg13g2_stdcell.lef
    read_lef     $views/lef/$macro.lef
    read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $::env(MACRO_LIBERTY)/${macro}_slow_1p08V_125C.lib
}

# Layer resistance and capacitance of the platform, read where it lies
proc set_wire_values {} {
    global views
    source $views/setRC.tcl
}

proc load_stage {name} {
    global flow_dir sdc_file
    read_libraries
    read_db $flow_dir/$name.odb
    read_sdc $sdc_file
    set_wire_values
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name {def 0}} {
    global flow_dir
    write_db $flow_dir/$name.odb
    if {$def} {
        write_def $flow_dir/$name.def
    }
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Cells by top-level unit: all, without buffers and tie cells, and standard-cell area
proc report_units {} {
    set units [list u_fft u_phase_corr u_former u_corner_turn u_regs u_out_fmt u_input top]
    foreach unit $units {
        set all($unit)   0
        set logic($unit) 0
        set area($unit)  0.0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set unit   [lindex [split [$inst getName] .] 0]
        if {$unit ni $units} {
            set unit top
        }
        incr all($unit)
        if {![regexp {^sg13g2_(buf_|tiehi|tielo)} [$master getName]]} {
            incr logic($unit)
        }
        if {![$master isBlock]} {
            set area($unit) [expr {$area($unit) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    puts [format "%-14s %8s %8s %12s" unit cells logic "area um2"]
    set totals {0 0 0.0}
    foreach unit $units {
        puts [format "%-14s %8d %8d %12.0f" $unit $all($unit) $logic($unit) $area($unit)]
        lassign $totals total_all total_logic total_area
        set totals [list [expr {$total_all + $all($unit)}] [expr {$total_logic + $logic($unit)}] \
            [expr {$total_area + $area($unit)}]]
    }
    puts [format "%-14s %8d %8d %12.0f" total {*}$totals]
}

# The router's markers that are left: the wires of their signal nets, and of every signal net of the cells
# within a few microns, are taken out and routed again, up to three times. The first passes of a new route
# can then move the wires off the fixed shape that the marker meets. Returns the markers left.
proc route_again_at_markers {report markers} {
    set block [ord::get_db_block]
    set reach [dbu 3.0]
    for {set round 1} {$markers && $round <= 3} {incr round} {
        set in [open $report]
        set text [read $in]
        close $in
        set names [regsub -all {net:} [regexp -all -inline {net:\S+} $text] {}]
        foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            set box [list [expr {[dbu $x0] - $reach}] [expr {[dbu $y0] - $reach}] [expr {[dbu $x1] + $reach}] \
                         [expr {[dbu $y1] + $reach}]]
            foreach inst [$block getInsts] {
                set cell [$inst getBBox]
                if {[$cell xMax] < [lindex $box 0] || [$cell xMin] > [lindex $box 2] ||
                    [$cell yMax] < [lindex $box 1] || [$cell yMin] > [lindex $box 3]} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        lappend names [[$iterm getNet] getName]
                    }
                }
            }
        }
        global_route -start_incremental
        set taken {}
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            lappend taken $net
        }
        global_route -end_incremental
        if {![llength $taken]} {
            break
        }
        puts "route: round $round, the wires of [llength $taken] nets at the markers taken out"
        detailed_route \
            -bottom_routing_layer $::env(SIGNAL_LAYER_MIN) \
            -top_routing_layer    $::env(SIGNAL_LAYER_MAX) \
            -output_drc           $report \
            -droute_end_iter      64
        set markers [detailed_route_num_drvs]
    }
    return $markers
}

