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

detailed_route \
    -bottom_routing_layer $lowest \
    -top_routing_layer    $highest \
    -output_drc           $flow_dir/reports/eco_metal_route_drc.rpt \
    -droute_end_iter      64
write_def $::env(ECO_SCRATCH_ROUTED)

# Held wiring carries the pins of its own nets in the window, but its shapes cut at the window's edge still
# draw router markers. Only markers on a routed net count. A branch meets the held wiring of its own net,
# named eco_held_N_of_BRANCH, which is one net with it in the layout, so a marker between only those two is
# no marker either.
set in [open $flow_dir/reports/eco_metal_route_drc.rpt]
set text [read $in]
close $in
set markers 0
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
        incr markers
        puts "eco: marker on a routed net: [string trim $item]"
    } else {
        incr held
    }
}
puts "eco: $markers markers on routed nets, $held between held wiring and its own pins, $own between a branch and its own held wiring"
if {$markers} {
    error "eco: $markers router markers on routed nets"
}
