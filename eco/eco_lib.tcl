# ----------------------------------------------------------------------------
# eco_lib.tcl    Edits, placement and routing of a functional ECO
# ----------------------------------------------------------------------------

# Sourced after setup.tcl and corners.tcl by each ECO stage. The stage loads its start database with
# eco_start, edits the netlist with the procedures below, and ends with eco_finish, which places the new
# cells with every other cell locked, routes the touched nets incrementally, fills and writes the outputs.

set ::eco_new_insts   {}
set ::eco_removed     {}
set ::eco_touched     [dict create]
set ::eco_used_spares {}
set ::eco_chain_moves {}
set ::eco_new_flops   {}
set ::eco_started     [clock seconds]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The database escapes the brackets of a name; the RTL and the synthesized netlist do not
proc plain_name {name} {
    string map {\\ ""} $name
}

proc glob_quote {text} {
    string map {[ \\[ ] \\] * \\* ? \\?} $text
}

proc index_registers {} {
    set ::eco_registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name [$inst getName]]
        set cut [string first {$_} $name]
        if {$cut > 0} {
            dict lappend ::eco_registers [string range $name 0 [expr {$cut - 1}]] $inst
        }
    }
}

# The one register instance of an RTL register name
proc find_register {rtl_name} {
    if {![dict exists $::eco_registers $rtl_name]} {
        error "eco: no register $rtl_name"
    }
    set found [dict get $::eco_registers $rtl_name]
    if {[llength $found] != 1} {
        error "eco: register $rtl_name has [llength $found] instances"
    }
    lindex $found 0
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc register_output {rtl_name} {
    pin_net [find_register $rtl_name] Q
}

# A register's output pin, given a net of its own if it has none
proc register_pin_net {rtl_name pin} {
    set inst  [find_register $rtl_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [eco_net [string map {$ _} [regsub {\$_.*} [plain_name [$inst getName]] ""]]_$pin]
    }
    $iterm getNet
}

proc find_cell {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no cell $name"
}

# The net inside an input port's buffer, or the port's own net
proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set net [$bterm getNet]
    set loads [lsearch -all -inline -not [$net getITerms] {}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [pin_net $inst X]
        }
    }
    return $net
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc touch {net} {
    dict set ::eco_touched [$net getName] $net
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    touch $net
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A new cell, first placed at the mean of the cells that its nets reach; connections as pin net pairs. Where
# the stage names a spare site, a free spare of the same cell there is used instead.
proc eco_cell {name master_name connections} {
    if {[info exists ::eco_spare_site]} {
        set spare [take_spare $::eco_spare_site $master_name]
        if {$spare ne "NULL"} {
            return [use_spare $spare $connections]
        }
    }
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists"
    }
    foreach {pin net} $connections {
        connect_pin $inst $pin $net
    }
    global_connect
    lappend ::eco_new_insts $inst
    return $inst
}

# An unused spare of the master at a site, with its tied inputs freed, or NULL
proc take_spare {site master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_${site}_*_$master_name $name] || $inst in $::eco_used_spares} {
            continue
        }
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set tie [$iterm getNet]
            if {[$iterm isInputSignal] && $tie ne "NULL"} {
                touch $tie
                $tie setDoNotTouch 0
                $iterm disconnect
                $tie setDoNotTouch 1
            }
        }
        lappend ::eco_used_spares $inst
        return $inst
    }
    return NULL
}

proc use_spare {inst connections} {
    foreach {pin net} $connections {
        connect_pin $inst $pin $net
    }
    return $inst
}

proc eco_remove {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            touch $net
        }
    }
    lappend ::eco_removed [$inst getName]
    odb::dbInst_destroy $inst
}

# Moves every load of a net except scan inputs to another net
proc move_loads {from to} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        connect_pin $inst $pin $to
        incr moved
    }
    return $moved
}

# The nets of a buffer tree from its root net
proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend nets {*}[buffer_tree [pin_net $inst X]]
        }
    }
    return $nets
}

# The nets that carry a signal through buffers, delay cells and inverters, each with 1 where it is inverted
proc polarity_tree {net {inverted 0}} {
    set tree [dict create [$net getName] [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set tree [dict merge $tree [polarity_tree [pin_net $inst X] $inverted]]
        } elseif {[string match sg13g2_inv_* $master]} {
            set tree [dict merge $tree [polarity_tree [pin_net $inst Y] [expr {!$inverted}]]]
        }
    }
    return $tree
}

# The net of a signal's buffer tree, in its own polarity, that is nearest a point and has room for more
# loads within the fanout limit
proc roomy_net {net limit x y {count 1}} {
    # The tree's root lies behind every buffer and inverter, and a net of the root's tree carries the same
    # signal when its inversions match those on the way up
    set root $net
    set parity 0
    while {1} {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set parity [expr {!$parity}]
        } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            break
        }
        set root [pin_net [$driver getInst] A]
    }
    set best {}
    foreach {name entry} [polarity_tree $root] {
        lassign $entry tree_net inverted
        set sinks [expr {[llength [$tree_net getITerms]] - ([$tree_net getFirstOutput] eq "NULL" ? 0 : 1)}]
        if {$inverted != $parity || $sinks + $count > $limit} {
            continue
        }
        set driver [$tree_net getFirstOutput]
        if {$driver eq "NULL"} {
            set distance [expr {1 << 40}]
        } else {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
        lappend best [list $tree_net $distance]
    }
    if {$best eq {}} {
        error "eco: no net of [$net getName]'s tree has room for $count more loads"
    }
    lindex [lsort -integer -index 1 $best] 0 0
}

# Where the new loads take a net over the fanout limit, they move behind a buffer of their own, so that
# the net's old loads keep their timing
proc fix_fanout {prefix limit master} {
    set count 0
    dict for {name net} $::eco_touched {
        if {[[ord::get_db_block] findNet $name] eq "NULL" || [$net isSpecial]} {
            continue
        }
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
        if {[llength $loads] <= $limit || "CLK" in [lmap iterm $loads {[$iterm getMTerm] getName}]} {
            continue
        }
        set moving [lsearch -all -inline -not [lmap iterm $loads {
            expr {[$iterm getInst] in [concat $::eco_new_insts $::eco_used_spares] ? $iterm : ""}}] {}]
        # A net that is full already hands its new loads to another net of its tree that has room
        set driver [$net getFirstOutput]
        if {[llength $loads] - [llength $moving] + 1 > $limit && $driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
            set other [roomy_net $net $limit $x $y [llength $moving]]
            foreach iterm $moving {
                connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $other
            }
            puts "eco: [llength $moving] new loads of $name moved to [$other getName] of the same tree"
            continue
        }
        if {[llength $loads] - [llength $moving] + 1 > $limit || [llength $moving] > $limit} {
            error "eco: net $name has [llength $loads] loads, [llength $moving] of them new"
        }
        set buffered [eco_net ${prefix}_fanout[incr count]]
        foreach iterm $moving {
            connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $buffered
        }
        eco_cell ${prefix}_fanout${count}_buffer $master [list A $net X $buffered]
        puts "eco: [llength $moving] new loads of $name moved behind a buffer"
    }
    return $count
}

# ----------------------------------------------------------------------------
# Flops: clock leaf and scan chain
# ----------------------------------------------------------------------------

# A new scan flop on the clock leaf, reset and scan enable of a reference flop, and inserted into the scan
# chain right after it
proc eco_flop {name master_name reference data} {
    # The chain place may come from another flop of the same clock, so that the chains stay balanced
    set rtl_name [regsub {\$_.*} $name ""]
    set chain_reference $reference
    if {[info exists ::eco_chain_reference] && [dict exists $::eco_chain_reference $rtl_name]} {
        set chain_reference [dict get $::eco_chain_reference $rtl_name]
    }
    lassign [$reference getLocation] x y
    set limit $::env(ECO_LEAF_LIMIT)
    set flop [eco_cell $name $master_name [list \
        CLK     [pin_net $reference CLK] \
        RESET_B [roomy_net [pin_net $reference RESET_B] $limit $x $y] \
        SCE     [roomy_net [pin_net $reference SCE] $limit $x $y] \
        D       $data]]
    set out [eco_net [string map {$ _} [regsub {\$_.*} $name ""]]]
    connect_pin $flop Q $out

    # The next flop of the chain reads the chain reference's output, through buffers if any
    set next {}
    foreach {tree_net inverted} [concat {*}[dict values [polarity_tree [pin_net $chain_reference Q]]]] {
        foreach iterm [$tree_net getITerms] {
            if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend next $iterm $tree_net
            }
        }
    }
    if {[llength $next] != 2} {
        error "eco: [$chain_reference getName] feeds [expr {[llength $next] / 2}] scan inputs"
    }
    lassign $next next_scan chain_net
    connect_pin $flop SCD $chain_net
    connect_pin [$next_scan getInst] SCD $out
    lappend ::eco_chain_moves [$chain_reference getName] [$flop getName]
    lappend ::eco_new_flops [$flop getName]
    return $flop
}

# Sinks of a clock leaf must stay within the fanout limit
proc check_leaf {net limit} {
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks > $limit} {
        error "eco: clock leaf [$net getName] has $sinks sinks, more than $limit"
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Start and finish
# ----------------------------------------------------------------------------

proc timing_figures {} {
    set figures {}
    foreach corner $::env(REPAIR_CORNERS) {
        lappend figures $corner [format %.3f [sta::worst_slack -max -scene $corner]] \
            [format %.3f [sta::worst_slack -min -scene $corner]]
    }
    return $figures
}

proc extract {} {
    global views
    extract_parasitics -ext_model_file $views/rcx_patterns.rules -for_timing
}

proc eco_start {start_db} {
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
    read_db $start_db
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_wire_values
    set_dont_use $::env(DONT_USE_CELLS)
    set_propagated_clock [all_clocks]

    extract
    set ::eco_before [timing_figures]

    set ::eco_start_places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    index_registers
}

# Fill cells are taken out only around the new cells, so that the rest of the layout keeps its cells
proc clear_fill {window {insts {}}} {
    set block  [ord::get_db_block]
    set fill   $::env(FILL_CELLS)
    set reach  [dbu $window]
    set boxes  {}
    if {$insts eq {}} {
        set insts $::eco_new_insts
    }
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# Each new cell starts at the mean of the placed cells on its nets; cells that reach only other new cells
# follow, pass by pass, from those placed before them
proc seed_locations {} {
    set waiting $::eco_new_insts
    set placed {}
    while {[llength $waiting]} {
        set next {}
        set seeded {}
        foreach inst $waiting {
            set x 0
            set y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || ($other_inst in $::eco_new_insts && $other_inst ni $placed)} {
                        continue
                    }
                    lassign [$other_inst getLocation] other_x other_y
                    incr x $other_x
                    incr y $other_y
                    incr count
                }
            }
            if {$count} {
                lappend seeded [list $inst [expr {$x / $count}] [expr {$y / $count}]]
            } else {
                lappend next $inst
            }
        }
        if {![llength $seeded]} {
            error "eco: [join [lmap inst $next {$inst getName}] { }] reach no placed cell"
        }
        foreach item $seeded {
            lassign $item inst x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend placed $inst
        }
        set waiting $next
    }
}

# The seeds are refined towards the least squared wire length with the placed cells held: each new cell
# moves to the mean of every cell on its nets, new cells at their current places, until the places settle.
# Nets of more than 16 pins (resets, scan enables) are left out, since they would pull every cell to
# the middle of the block.
proc settle_locations {} {
    set neighbours [dict create]
    foreach inst $::eco_new_insts {
        set others {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
                || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend others [$other getInst]
                }
            }
        }
        dict set neighbours $inst $others
    }
    for {set round 0} {$round < 50} {incr round} {
        set places {}
        dict for {inst others} $neighbours {
            if {![llength $others]} {
                continue
            }
            set x 0
            set y 0
            foreach other $others {
                lassign [$other getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
            }
            lappend places $inst [expr {$x / [llength $others]}] [expr {$y / [llength $others]}]
        }
        foreach {inst x y} $places {
            $inst setLocation $x $y
        }
    }
}

# Legal places for the new cells, with every other cell held where it is
proc place_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst ni $::eco_new_insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Slew, load and setup repair of the new cells and of the nets that the change touched. Every other cell
# and net is marked do-not-touch for the repair, so that the start's cells keep their masters and places.
proc repair_new_logic {} {
    set block [ord::get_db_block]
    set held_insts {}
    foreach inst [$block getInsts] {
        if {$inst ni $::eco_new_insts && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $::eco_touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }

    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

    foreach inst $held_insts {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        if {![dict exists $::eco_start_places [$inst getName]] && $inst ni $::eco_new_insts} {
            lappend ::eco_new_insts $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    touch [$iterm getNet]
                }
            }
        }
    }
}

proc eco_finish {stage} {
    global flow_dir
    set block [ord::get_db_block]

    # Placement of the new cells alone
    seed_locations
    settle_locations
    set fill_removed [clear_fill $::env(ECO_FILL_WINDOW)]
    place_new_cells

    # Repair of the new logic, then the repair's buffers placed as the new cells were
    set new_count [llength $::eco_new_insts]
    repair_new_logic
    if {[llength $::eco_new_insts] > $new_count} {
        incr fill_removed [clear_fill $::env(ECO_FILL_WINDOW) [lrange $::eco_new_insts $new_count end]]
        place_new_cells
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose -report_file_name $flow_dir/reports/eco_placement.rpt

    # Routes of the touched nets
    set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
    foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -start_incremental
    set rerouted 0
    dict for {name net} $::eco_touched {
        if {[$block findNet $name] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_congestion.rpt
    detailed_route \
        -bottom_routing_layer $::env(SIGNAL_LAYER_MIN) \
        -top_routing_layer    $::env(SIGNAL_LAYER_MAX) \
        -output_drc           $flow_dir/reports/eco_route_drc.rpt \
        -droute_end_iter      64
    set markers [detailed_route_num_drvs]

    set markers [route_again_at_markers $flow_dir/reports/eco_route_drc.rpt $markers]
    check_antennas -report_file $flow_dir/reports/eco_antenna.rpt
    global_connect

    # Outputs, written before extraction as the final stage does
    save_stage 6_final 1
    write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/6_final.v

    extract
    set after [timing_figures]

    # Start and end compared cell by cell, fill aside
    set added 0
    set moved 0
    set resized 0
    set fill $::env(FILL_CELLS)
    set present [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $fill} {
            continue
        }
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $::eco_start_places $name]} {
            incr added
            continue
        }
        lassign [dict get $::eco_start_places $name] x y start_master
        lassign [$inst getLocation] now_x now_y
        if {$x != $now_x || $y != $now_y} {
            incr moved
        }
        if {$master ne $start_master} {
            incr resized
        }
    }
    set removed 0
    dict for {name place} $::eco_start_places {
        if {[lindex $place 2] ni $fill && ![dict exists $present $name]} {
            incr removed
        }
    }

    set report [open $flow_dir/reports/eco.rpt w]
    puts $report "ECO stage $stage"
    puts $report ""
    puts $report [format "%-28s %8d" "cells added" $added]
    puts $report [format "%-28s %8d" "cells removed" $removed]
    puts $report [format "%-28s %8d" "cells resized" $resized]
    puts $report [format "%-28s %8d" "cells moved" $moved]
    puts $report [format "%-28s %8d" "spare cells used" [llength $::eco_used_spares]]
    puts $report [format "%-28s %8d" "added or moved" [expr {$added + $moved}]]
    puts $report [format "%-28s %8d" "fill cells replaced" $fill_removed]
    puts $report [format "%-28s %8d" "nets rerouted" $rerouted]
    puts $report [format "%-28s %8d" "router markers" $markers]
    puts $report ""
    puts $report [format "%-8s %12s %12s %12s %12s" corner "setup before" "setup after" "hold before" "hold after"]
    foreach {corner setup_before hold_before} $::eco_before {corner_after setup_after hold_after} $after {
        puts $report [format "%-8s %12s %12s %12s %12s" $corner $setup_before $setup_after $hold_before $hold_after]
    }
    puts $report ""
    puts $report "spare cells used: [join [lmap inst $::eco_used_spares {$inst getName}] { }]"
    puts $report "run time [expr {[clock seconds] - $::eco_started}] s"
    close $report

    set in [open $flow_dir/reports/eco.rpt]
    puts [read $in]
    close $in

    # The start cells that the frozen check will find changed: added flops join the clock tree, and the
    # old cones' cells are removed
    set changes [open $flow_dir/reports/eco_changes.txt w]
    foreach name $::eco_new_flops {
        puts $changes "added_flop [plain_name $name]"
    }
    foreach name $::eco_removed {
        puts $changes "removed [plain_name $name]"
    }
    close $changes

    if {$added + $moved > $::env(ECO_INSTANCE_LIMIT)} {
        error "eco: $added added and $moved moved cells, more than $::env(ECO_INSTANCE_LIMIT)"
    }
    if {$markers} {
        error "eco: $markers router markers left"
    }
}

# Chain report of the start, with each new flop counted in the chain of its reference
# The flops of a scan chain in shift order, from its first flop
proc walk_chain {first} {
    set block [ord::get_db_block]
    set inst  [$block findInst $first]
    if {$inst eq "NULL"} {
        error "eco: no chain head $first"
    }
    set order {}
    while {$inst ne "NULL"} {
        lappend order $inst
        set next NULL
        foreach {tree_net inverted} [concat {*}[dict values [polarity_tree [pin_net $inst Q]]]] {
            foreach iterm [$tree_net getITerms] {
                if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                }
            }
        }
        set inst $next
    }
    return $order
}

# Chains of a chain report: index, clock and flops in shift order
proc read_chains {report} {
    set in [open $report]
    set lines [split [string trimright [read $in]] \n]
    close $in
    set chains {}
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> index clock flops first last]} {
            error "eco: unreadable chain report line: $line"
        }
        set order [walk_chain $first]
        if {[llength $order] != $flops} {
            error "eco: chain $index walks through [llength $order] flops, the report gives $flops"
        }
        lappend chains [list $index $clock $order]
    }
    return $chains
}

# A flop of the shortest chain of a clock, nearest a point, after which a new flop keeps the chains of
# that clock within one flop of each other; taken is a list of chains that new flops joined already. A
# chain's last flop feeds its scan-out port and no scan input, so a new flop goes in after another one.
proc balanced_chain_place {chains clock x y taken} {
    set best {}
    foreach chain $chains {
        lassign $chain index chain_clock order
        if {$chain_clock ne $clock} {
            continue
        }
        set length [expr {[llength $order] + [llength [lsearch -all -exact $taken $index]]}]
        foreach inst [lrange $order 0 end-1] {
            lassign [$inst getLocation] inst_x inst_y
            lappend best [list $index $length [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst]
        }
    }
    if {$best eq {}} {
        error "eco: no scan chain on $clock"
    }
    lindex [lsort -integer -index 1 [lsort -integer -index 2 $best]] 0
}

proc write_chain_report {start_report} {
    global flow_dir
    set block [ord::get_db_block]
    set in [open $start_report]
    set lines [split [string trimright [read $in]] \n]
    close $in

    set out [open $flow_dir/reports/scan_chains.txt w]
    puts $out [lindex $lines 0]
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> index clock flops first last]} {
            error "eco: unreadable chain report line: $line"
        }
        # Walk the chain from its first flop, output to scan input, counting flops
        set order [walk_chain $first]
        set count [llength $order]
        set tail  [[lindex $order end] getName]
        if {[plain_name $tail] ne [plain_name $last] && [lsearch -exact $::eco_chain_moves $last] < 0} {
            error "eco: chain $index ends on $tail, the start report gives $last"
        }
        puts $out [format "%-6d %-9s %7d  %s %s" $index $clock $count $first $tail]
    }
    close $out
}
