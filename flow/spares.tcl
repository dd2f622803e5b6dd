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
    lassign [split $site :] site_name pattern

    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [[$inst findITerm CLK] getAvgXY] found flop_x flop_y
            incr x $flop_x
            incr y $flop_y
            incr count
        }
    }
    if {!$count} {
        error "spare site $site_name: no instance matches $pattern"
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
