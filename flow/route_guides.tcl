# ----------------------------------------------------------------------------
# route_guides.tcl    Global routing guides of the routed stage
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_libraries
read_db $flow_dir/5_1_global_route.odb
write_guides $flow_dir/reports/route_guides.txt
write_def $flow_dir/5_1_global_route.def
