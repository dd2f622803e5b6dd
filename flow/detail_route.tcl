# ----------------------------------------------------------------------------
# detail_route.tcl    Fill cells and detailed routing
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_stage_corners 5_1_global_route $::env(REPAIR_CORNERS)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Plain fill cells go in before routing; the kit's decap cells break a Metal1 spacing rule beside some cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/detail_route_placement.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $::env(SIGNAL_LAYER_MIN) \
    -top_routing_layer    $::env(SIGNAL_LAYER_MAX) \
    -output_drc           $flow_dir/reports/route_drc.rpt \
    -droute_end_iter      64

set markers [route_again_at_markers $flow_dir/reports/route_drc.rpt [detailed_route_num_drvs]]
puts "detailed route: $markers markers left"

check_antennas -report_file $flow_dir/reports/antenna_route.rpt

save_stage 5_2_detail_route
