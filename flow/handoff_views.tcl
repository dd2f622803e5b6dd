# ----------------------------------------------------------------------------
# handoff_views.tcl    Abstract, netlists, timing model and SPEF
# ----------------------------------------------------------------------------

# Without HANDOFF_CORNER the script writes the abstract and the netlists. With it, the script loads
# that corner alone and writes its timing model and SPEF.

source flow/setup.tcl
source flow/corners.tcl

set handoff $::env(HANDOFF_DIR)
set design  $::env(DESIGN)
set corner  [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]

if {$corner eq ""} {

    # ------------------------------------------------------------------------
    # Abstract and netlists
    # ------------------------------------------------------------------------

    read_libraries
    read_db $flow_dir/6_final.odb

    # Every layer that the block uses is closed over its whole outline, which leaves TopMetal2 to the
    # parent
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

    write_verilog -remove_cells $::env(FILL_CELLS) $handoff/$design.v
    write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $handoff/${design}_pg.v

} else {

    # ------------------------------------------------------------------------
    # Timing model and SPEF
    # ------------------------------------------------------------------------

    set macro $::env(MACRO_MASTER)
    read_lef $views/lef/sg13g2_tech.lef
    read_lef $views/lef/sg13g2_stdcell.lef
    read_lef $views/lef/$macro.lef
    define_corners $corner
    foreach file [corner_liberty $corner] {
        read_liberty -corner $corner $file
    }
    read_db $flow_dir/6_final.odb

    set spef $handoff/spef/${design}_$corner.spef
    extract_parasitics -ext_model_file $views/rcx_patterns.rules -for_timing
    write_spef $spef

    # The port budgets follow the tree, so the constraints are read once the parasitics are known. The
    # timer takes the output loads of the constraints only when the SPEF is read after them.
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef

    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/lib/${design}_$corner.lib
}
