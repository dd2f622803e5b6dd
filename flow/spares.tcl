# ----------------------------------------------------------------------------
# spares.tcl    Spare gates at the planned sites or across the band
# ----------------------------------------------------------------------------

source flow/setup.tcl

load_stage 4_1_cts

set block [ord::get_db_block]
set db    [ord::get_db]

# Each site gets the same set of gates, with their inputs tied low, a tie cell for every few pins under the
# fanout limit, all kept under dont_touch. A planned site lies around the middle of the registers that it
# serves and holds no flop. The flop of a band site is left out of dont_touch, since a dont_touch flop
# stops the tree builder in a later ECO.
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_loads  $::env(SPARE_TIE_FANOUT)
set placed     0

proc place_spares {site_name centre_x centre_y} {
    global block db tie_master tie_loads placed
    set inputs {}
    set index 0
    foreach master_name $::env(SPARE_CELLS) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no spare cell $master_name"
        }
        set spare [odb::dbInst_create $block $master spare_${site_name}_[incr index]_$master_name]
        $spare setLocation $centre_x $centre_y
        $spare setPlacementStatus PLACED
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        incr placed
    }

    for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
        set tie [odb::dbInst_create $block $tie_master spare_${site_name}_tie_[expr {$first / $tie_loads}]]
        set net [odb::dbNet_create $block spare_${site_name}_low_[expr {$first / $tie_loads}]]
        [$tie findITerm L_LO] connect $net
        $tie setLocation $centre_x $centre_y
        $tie setPlacementStatus PLACED
        foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr placed
    }
}

foreach site $::env(SPARE_SITES) {
    lassign [split $site :] site_name patterns

    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {1 in [lmap pattern [split $patterns ,] {string match $pattern [$inst getName]}]} {
            lassign [[$inst findITerm CLK] getAvgXY] found flop_x flop_y
            incr x $flop_x
            incr y $flop_y
            incr count
        }
    }
    if {!$count} {
        error "spare site $site_name: no instance matches $patterns"
    }
    set centre_x [expr {$x / $count}]
    set centre_y [expr {$y / $count}]

    place_spares $site_name $centre_x $centre_y
    puts [format "spares: %-12s %d registers about %.1f %.1f um" $site_name $count \
        [microns $centre_x] [microns $centre_y]]
}

# Band sites: the gates gather round the flop that the scan stitch left at each grid point. The flop and
# its tie cells count with the site's cells.
set band_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.*)_flop$} [$inst getName]]} {
        lappend band_flops [$inst getName]
    }
}
foreach name [lsort -dictionary $band_flops] {
    regexp {^spare_(.*)_flop$} $name -> site_name
    set box      [[$block findInst $name] getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    place_spares $site_name $centre_x $centre_y
    incr placed 3
    puts [format "spares: %-15s at %7.1f %7.1f um" $site_name [microns $centre_x] [microns $centre_y]]
}

# Each band flop moves to the nearest free-running leaf of its clock with room under the fanout limit, since
# the tree builder clustered it by the other flops' needs, sometimes far from the site. Only leaves as deep in
# the tree as its own are taken, because the shallower ones feed the macros' early clock. The tree has
# buffers and inverters.
# The net at the top of a leaf's buffers and inverters, and the number of them on the way
proc tree_top {net} {
    set seen {}
    while {[lsearch -exact $seen $net] < 0} {
        lappend seen $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return [list $net [expr {[llength $seen] - 1}]]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return {"" 0}
        }
    }
    return {"" 0}
}

if {[llength $band_flops]} {
    set clock_port [[$block findBTerm $::env(SPARE_FLOP_CLOCK)] getNet]
    set leaves {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks [llength [lsearch -all [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] CLK]]
        lassign [tree_top $net] top depth
        if {$sinks && $top eq $clock_port} {
            set box [[$driver getInst] getBBox]
            dict set leaves [$net getName] [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $depth]
        }
    }
    foreach name $band_flops {
        set flop  [$block findInst $name]
        set clock [$flop findITerm CLK]
        set box   [$flop getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2}]
        set y     [expr {([$box yMin] + [$box yMax]) / 2}]
        set best  ""
        set least Inf
        set level [lindex [dict get $leaves [[$clock getNet] getName]] 3]
        dict for {leaf entry} $leaves {
            lassign $entry net leaf_x leaf_y depth
            set sinks [llength [$net getITerms]]
            if {$net ne [$clock getNet] && ($sinks > $::env(CTS_CLUSTER_SIZE) || $depth != $level)} {
                continue
            }
            set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
            if {$distance < $least} {
                set least $distance
                set best  $net
            }
        }
        if {$best eq ""} {
            error "spare flop $name: no clock leaf with room"
        }
        if {$best ne [$clock getNet]} {
            puts [format "spares: %s moves from %s to %s, %.1f um away" $name [[$clock getNet] getName] \
                [$best getName] [microns $least]]
            $clock disconnect
            $clock connect $best
        }
    }
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
puts "spares: $placed cells"

global_connect

detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/spares_placement.rpt

report_units

save_stage 4_2_spares
