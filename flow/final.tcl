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
