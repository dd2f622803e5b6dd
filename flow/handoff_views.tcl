# ----------------------------------------------------------------------------
# handoff_views.tcl    Abstract, netlists, timing model and SPEF
# ----------------------------------------------------------------------------

# Without HANDOFF_CORNER the script writes the abstract and the netlists. With it, the script loads
# that corner alone and writes its timing model on the hand-off SPEF of that corner.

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
    # Timing model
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

    # The timer takes the output loads of the constraints only when the SPEF is read after them
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $handoff/spef/${design}_$corner.spef
    # The router's timer shortens a gate's delay where two of its inputs switch together; the sign-off's timer
    # and a parent's stand-alone timer do not, so the hand-off is timed without that correction (run 44)
    set_joint_inputs 0
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/lib/${design}_$corner.lib
}
