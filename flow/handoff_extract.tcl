# ----------------------------------------------------------------------------
# handoff_extract.tcl    Hand-off parasitics at every corner
# ----------------------------------------------------------------------------

# The router's own extraction gives 2% more capacitance than the kit's rules and no couplings, which
# left the slow corner 75 ps pessimistic against sign-off. This script extracts as sign-off does, from
# the routed DEF with the same rules, and scales the capacitance of each corner as sign-off does.

set views  $::env(KIT_VIEWS)
set macro  $::env(MACRO_MASTER)
set design $::env(DESIGN)
set folder $::env(HANDOFF_SPEF_DIR)

read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/$macro.lef
read_def $::env(HANDOFF_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $views/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Capacitance of each corner
# ----------------------------------------------------------------------------

# Each factor scales the extracted values, not those of the corner before
foreach {corner factor} [string map {: " "} $::env(HANDOFF_CAP_SCALE)] {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $folder/${design}_$corner.spef
    puts "handoff_extract: ${design}_$corner.spef at $factor times the rules' capacitance"
}
