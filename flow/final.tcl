# ----------------------------------------------------------------------------
# final.tcl    Final database, DEF, netlist and routed timing
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_stage_corners 5_2_detail_route $::env(REPAIR_CORNERS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

global_connect
check_placement -verbose -report_file_name $flow_dir/reports/final_placement.rpt

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

# The sign-off's extraction takes the wires of the nets in REROUTE_NETS apart at a pin, where the router's
# checks and LVS find them joined (run 41). Each is routed again alone, with every other wire held, which
# gives it another shape.
if {[llength $::env(REROUTE_NETS)]} {
    set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
    foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -start_incremental
    foreach name $::env(REROUTE_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "final: no routed net $name to route again"
        }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $::env(SIGNAL_LAYER_MIN) \
        -top_routing_layer    $::env(SIGNAL_LAYER_MAX) \
        -output_drc           $flow_dir/reports/reroute_drc.rpt \
        -droute_end_iter      64
    if {[detailed_route_num_drvs]} {
        error "final: [detailed_route_num_drvs] router markers after routing $::env(REROUTE_NETS) again"
    }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage 6_final 1
write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/6_final.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $views/rcx_patterns.rules -for_timing

set report $flow_dir/reports/final.rpt
set out [open $report w]
puts $out "Routed design, [file tail $sdc_file], propagated clocks, parasitics extracted with the platform's rules"
close $out

with_output_to_variable text {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach corner $::env(REPAIR_CORNERS) {
        report_check_types -max_delay -min_delay -scenes $corner -digits 3
    }
}
set out [open $report a]
puts $out $text
close $out

set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        incr fill
    }
}

with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
    report_design_area
    report_units
    puts "fill cells $fill, other instances [expr {[llength [$block getInsts]] - $fill}]"
}
set out [open $report a]
puts $out $text
close $out

set in [open $report]
puts [read $in]
close $in
