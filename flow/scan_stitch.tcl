# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location, port buffers, placed again
# ----------------------------------------------------------------------------

source flow/setup.tcl

load_stage 3_2_place_detail

set block        [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set scan_masters [lmap pair $::env(SCAN_FLOPS) { lindex [split $pair :] 1 }]

proc excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc port_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# With a spare grid set, every grid point that lies in a row gets a scan flop, before the chains and the
# tree, so that both take it. The flop and its two tie cells are held FIRM once legal, so that the
# placement below leaves them at their site, where spares.tcl later gathers the gates.
if {[info exists ::env(SPARE_PITCH_X)] && $::env(SPARE_PITCH_X) ne ""} {
    set db          [ord::get_db]
    set flop_master [$db findMaster $::env(SPARE_FLOP)]
    set low_master  [$db findMaster $::env(SPARE_TIE)]
    set high_master [$db findMaster $::env(SPARE_TIE_HIGH)]
    set clock_net   [port_net $::env(SPARE_FLOP_CLOCK)]

    set core     [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set pitch_x  [dbu $::env(SPARE_PITCH_X)]
    set pitch_y  [dbu $::env(SPARE_PITCH_Y)]
    # The grid's columns may be moved east of the centre (SPARE_OFFSET_X), so that they fall in a layout's own
    # strips; columns are counted from the westernmost one in the core
    set offset_x 0
    if {[info exists ::env(SPARE_OFFSET_X)] && $::env(SPARE_OFFSET_X) ne ""} {
        set offset_x [dbu $::env(SPARE_OFFSET_X)]
    }
    set origin_x     [expr {$centre_x + $offset_x}]
    set columns_west [expr {($origin_x - [$core xMin]) / $pitch_x}]
    set columns_east [expr {([$core xMax] - $origin_x) / $pitch_x}]
    # The grid's rows may be moved north of the centre (SPARE_OFFSET_Y), so that they fall in the band and not
    # on the macro rows; rows are counted from the lowest one in the core
    set offset_y 0
    if {[info exists ::env(SPARE_OFFSET_Y)] && $::env(SPARE_OFFSET_Y) ne ""} {
        set offset_y [dbu $::env(SPARE_OFFSET_Y)]
    }
    set origin_y   [expr {$centre_y + $offset_y}]
    set rows_below [expr {($origin_y - [$core yMin]) / $pitch_y}]
    set rows_above [expr {([$core yMax] - $origin_y) / $pitch_y}]

    # Scan enable comes from the scan_en net of the nearest scan flop
    set enable_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters && ![excluded [$inst getName]]} {
            lappend enable_pins [concat [$inst findITerm SCE] [centre $inst]]
        }
    }

    set spare_cells {}
    for {set row 0} {$row <= $rows_below + $rows_above} {incr row} {
        for {set column 0} {$column <= $columns_west + $columns_east} {incr column} {
            set x [expr {$origin_x + ($column - $columns_west) * $pitch_x}]
            set y [expr {$origin_y + ($row - $rows_below) * $pitch_y}]
            set in_row 0
            foreach site_row [$block getRows] {
                set box [$site_row getBBox]
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set in_row 1
                    break
                }
            }
            if {!$in_row} {
                continue
            }

            set nearest Inf
            foreach entry $enable_pins {
                lassign $entry pin pin_x pin_y
                set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set enable  [$pin getNet]
                }
            }

            set name  spare_band_${column}_${row}
            set flop  [odb::dbInst_create $block $flop_master ${name}_flop]
            set low   [odb::dbInst_create $block $low_master ${name}_flop_low]
            set high  [odb::dbInst_create $block $high_master ${name}_flop_high]
            set data  [odb::dbNet_create $block ${name}_flop_d]
            set reset [odb::dbNet_create $block ${name}_flop_reset]
            set q     [odb::dbNet_create $block ${name}_flop_q]
            [$low findITerm L_LO]     connect $data
            [$high findITerm L_HI]    connect $reset
            [$flop findITerm D]       connect $data
            [$flop findITerm RESET_B] connect $reset
            [$flop findITerm CLK]     connect $clock_net
            [$flop findITerm SCE]     connect $enable
            [$flop findITerm Q]       connect $q
            [$flop findITerm SCD]     connect $q
            $data setDoNotTouch 1
            $reset setDoNotTouch 1
            foreach inst [list $flop $low $high] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            lappend spare_cells $flop $low $high
            puts [format "spare flops: %-15s at %7.1f %7.1f um" $name [microns $x] [microns $y]]
        }
    }
    puts "spare flops: [expr {[llength $spare_cells] / 3}] sites"

    global_connect
    detailed_placement
    foreach inst $spare_cells {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# The timer traces each clock through the clock gates, so a flop behind a gate falls to its root clock
set all_scan 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr all_scan
    }
}

set owner [dict create]
foreach clock [lsort -unique $chain_clocks] {
    set flops($clock) {}
    foreach register [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $register]
        set name [$inst getName]
        if {[[$inst getMaster] getName] ni $scan_masters || [excluded $name]} {
            continue
        }
        if {[dict exists $owner $name]} {
            error "scan flop $name is clocked by both [dict get $owner $name] and $clock"
        }
        dict set owner $name $clock
        lappend flops($clock) $inst
    }
    puts "scan stitch: $clock clocks [llength $flops($clock)] scan flops"
}
if {[dict size $owner] != $all_scan} {
    error "[expr {$all_scan - [dict size $owner]}] scan flops have none of the clocks $chain_clocks"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A chain runs through its flops in rows, east and west in turn. An even number of rows brings both ends
# back to the west edge, where the scan ports lie; the count is the one with the least estimated wire.
proc serpentine {insts downward} {
    set places [lmap inst $insts { concat $inst [centre $inst] }]
    set xs [lsort -integer [lmap place $places { lindex $place 1 }]]
    set ys [lsort -integer [lmap place $places { lindex $place 2 }]]
    set width  [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1)}]
    set count  [llength $places]

    set rows 2
    set best Inf
    for {set trial 2} {$trial <= max(2, $count / 4)} {incr trial 2} {
        set estimate [expr {$trial * $width + $count * $height / (3.0 * $trial)}]
        if {$estimate < $best} {
            set best $estimate
            set rows $trial
        }
    }

    set by_height [lsort -integer -index 2 [expr {$downward ? "-decreasing" : "-increasing"}] $places]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set first [expr {$row * $count / $rows}]
        set last  [expr {($row + 1) * $count / $rows - 1}]
        set along [lsort -integer -index 1 [lrange $by_height $first $last]]
        if {$row % 2} {
            set along [lreverse $along]
        }
        lappend order {*}[lmap place $along { lindex $place 0 }]
    }
    return $order
}

# The flops of one clock are cut into bands of equal count from north to south, one band a chain. Bands
# go to the chains in the order of their ports along the west edge, so that no chain crosses another.
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
    set indices [lsearch -all -exact $chain_clocks $clock]
    set by_port [lsort -real -decreasing -index 1 [lmap index $indices {
        list $index [expr {([port_y scan_in\[$index\]] + [port_y scan_out\[$index\]]) / 2.0}]
    }]]
    set by_height [lsort -integer -decreasing -index 1 [lmap inst $flops($clock) { list $inst [lindex [centre $inst] 1] }]]
    set count [llength $by_height]
    set bands [llength $indices]
    for {set band 0} {$band < $bands} {incr band} {
        set index [lindex $by_port $band 0]
        set first [expr {$band * $count / $bands}]
        set last  [expr {($band + 1) * $count / $bands - 1}]
        set members [lmap entry [lrange $by_height $first $last] { lindex $entry 0 }]
        set downward [expr {[port_y scan_in\[$index\]] >= [port_y scan_out\[$index\]]}]
        dict set chains $index [serpentine $members $downward]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Each scan output already has the buffer that synthesis put at its port, fed from a constant: it is moved
# onto the last flop of the chain
set constants {}
foreach index [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $index]

    set previous [port_net scan_in\[$index\]]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set driver [[port_net scan_out\[$index\]] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$index\] is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    lappend constants [$input getNet]
    $input disconnect
    $input connect $previous

    set first [lindex $order 0]
    set last  [lindex $order end]
    puts [format "scan stitch: chain %d on %-8s %5d flops, %s to %s" $index [lindex $chain_clocks $index] \
        [llength $order] [$first getName] [$last getName]]
}

# The buffers, inverters and tie cells that fed only the scan outputs go
set removed 0
while {[llength $constants]} {
    set net       [lindex $constants 0]
    set constants [lrange $constants 1 end]
    if {[$net getBTermCount] || [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf_|inv_|tiehi|tielo)} [[$inst getMaster] getName]]} {
            error "a scan output was fed by [$inst getName], which is no constant"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend constants [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "scan stitch: $removed cells of the old constant outputs removed"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port meets a buffer of its own, which later repairs keep
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring

check_placement -verbose -report_file_name $flow_dir/reports/scan_stitch_placement.rpt

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Every net from scan_en to the scan pins keeps the fanout limit
set widest 0
set nets   [list [port_net $::env(SCAN_ENABLE)]]
set seen   0
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend nets [[$inst getFirstOutput] getNet]
        } else {
            incr seen
        }
    }
}
puts "scan stitch: scan_en reaches $seen pins, widest net of its tree drives $widest"
if {$widest > $::env(SCAN_ENABLE_FANOUT)} {
    error "a net of the scan_en tree drives $widest pins, more than $::env(SCAN_ENABLE_FANOUT)"
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report [open $flow_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first and last flop"]
foreach index [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $index]
    puts $report [format "%-6d %-9s %7d  %s %s" $index [lindex $chain_clocks $index] [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

report_units

save_stage 3_3_scan_stitch 1
write_verilog $flow_dir/3_3_scan_stitch.v
