# ----------------------------------------------------------------------------
# eco_metal_route.tcl    Routes the scratch nets of a metal-only ECO
# ----------------------------------------------------------------------------

# The scratch DEF holds the cells around the change, the supply grid and the wiring there as special
# wiring, and as regular nets only those that the change touched. The router may use only the layers of
# ECO_LAYERS, so that every other layer keeps its masks.

source flow/setup.tcl

set macro $::env(MACRO_MASTER)
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/$macro.lef
read_def $::env(ECO_SCRATCH_DEF)

set layers  $::env(ECO_LAYERS)
set lowest  [lindex $layers 0]
set highest [lindex $layers end]

set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$highest
global_route -congestion_report_file $flow_dir/reports/eco_metal_congestion.rpt

# Held wiring carries the pins of its own nets in the window, but its shapes cut at the window's edge still
# draw router markers. Only markers on a routed net count. A branch meets the held wiring of its own net,
# named eco_held_N_of_BRANCH, which is one net with it in the layout, so a marker between only those two is
# no marker either. Returns the markers on routed nets.
proc routed_markers {report} {
    set in [open $report]
    set text [read $in]
    close $in
    set markers {}
    set held 0
    set own 0
    foreach item [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        set sources [regexp -all -inline {net:\S+} $item]
        set routed [lsearch -all -inline -not -glob $sources net:eco_held_*]
        set others {}
        foreach source $sources {
            if {$source in $routed} {
                continue
            }
            if {![regexp {^net:eco_held_\d+_of_(\S+)$} $source -> branch] || "net:$branch" ni $routed} {
                lappend others $source
            }
        }
        if {[llength $routed] == 1 && [llength $others] == 0 && [llength $sources] > 1 && ![string match *inst:* $item]} {
            incr own
        } elseif {[llength $routed]} {
            lappend markers [string trim $item]
        } else {
            incr held
        }
    }
    puts "eco: [llength $markers] markers on routed nets, $held between held wiring and its own pins, $own between a branch and its own held wiring"
    return $markers
}

set report $flow_dir/reports/eco_metal_route_drc.rpt
detailed_route \
    -bottom_routing_layer $lowest \
    -top_routing_layer    $highest \
    -output_drc           $report \
    -droute_end_iter      64
set markers [routed_markers $report]

# Routed nets at a marker left, and those of the cells within 3 um of it, are routed again, up to three
# times, so that the first passes of the new route can move them off the shape that the marker meets. Held
# wiring is special and stays.
set block [ord::get_db_block]
set reach [dbu 3.0]
for {set round 1} {[llength $markers] && $round <= 3} {incr round} {
    set names {}
    foreach item $markers {
        puts "eco: marker on a routed net: $item"
        lappend names {*}[regsub -all {net:} [regexp -all -inline {net:\S+} $item] {}]
        regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $item -> x0 y0 x1 y1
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
    set taken 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
    global_route -end_incremental
    if {!$taken} {
        break
    }
    puts "eco: round $round, the wires of $taken routed nets at the markers taken out"
    detailed_route \
        -bottom_routing_layer $lowest \
        -top_routing_layer    $highest \
        -output_drc           $report \
        -droute_end_iter      64
    set markers [routed_markers $report]
}
write_def $::env(ECO_SCRATCH_ROUTED)

foreach item $markers {
    puts "eco: marker on a routed net: $item"
}
if {[llength $markers]} {
    error "eco: [llength $markers] router markers on routed nets"
}
