# ----------------------------------------------------------------------------
# global_route.tcl    Global routes, repair on their wires, antennas
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_stage_corners 4_2_spares $::env(REPAIR_CORNERS)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)

# Metal2 is held back most, since crowding it slows detailed routing more than any other layer
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# The stage stops here if any overflow remains. The log gives the resources and congestion of each layer.
global_route -verbose -congestion_report_file $flow_dir/reports/congestion_global.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
# Sign-off extracts the slow corner with 1.12 times the nominal wire capacitance that this estimate uses, so
# repair keeps that share of every capacitance and slew limit in hand
repair_design -cap_margin $::env(REPAIR_CAP_MARGIN) -slew_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# A cell of PADDED_CELLS keeps a free site on its right, where its output pin lies between two Metal1 tracks
# at the edge. The router reaches such a pin from the track on the edge, and that via met the pin of a cell
# abutting there, which no later pass could move (run 41).
foreach master $::env(PADDED_CELLS) {
    set_placement_padding -masters $master -right 1
}
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $flow_dir/reports/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $flow_dir/reports/antenna_global.rpt

global_connect
check_placement -verbose -report_file_name $flow_dir/reports/global_route_placement.rpt

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_units

# Detailed routing starts only with setup nearly met on the global routes
set worst [sta::worst_slack -max]
if {$worst < -$::env(ROUTE_SETUP_LIMIT)} {
    error "setup misses by [format %.3f [expr {-$worst}]] ns on the global routes, more than $::env(ROUTE_SETUP_LIMIT)"
}

save_stage 5_1_global_route
