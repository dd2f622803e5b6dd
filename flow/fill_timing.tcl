# ----------------------------------------------------------------------------
# fill_timing.tcl    Slack of one copy in one mode at one corner
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
source flow/handoff_ports.tcl

set copy   [dict get {plain "without fill" filled "with fill as VSS wires"} $::env(FILL_COPY)]
set mode   $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set spef   $::env(FILL_SPEF)
set sdc    $::env(FILL_SDC)
set macro  $::env(MACRO_MASTER)

read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/$macro.lef
define_corners $corner
foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
}
read_db $flow_dir/6_final.odb

# The project's constraints find the mean clock arrival once the tree and its parasitics are known, as in
# sign-off. The SPEF is read again after them, because the timer takes their output loads only then.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc figure {command} {
    with_output_to_variable text { eval $command }
    if {![regexp {\s(-?[0-9]+\.[0-9]+|-?INF)$} [string trim $text] -> value]} {
        error "fill_timing: no figure in '[string trim $text]' from '$command'"
    }
    return $value
}

# Worst path of the check through the given ports, or of the design without them: slack and the port or
# endpoint
proc worst {check {side ""} {ports ""}} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {$side eq ""} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
        return {- -}
    }
    set path [lindex $paths 0]
    set point [get_property $path [expr {$side eq "-from" ? "startpoint" : "endpoint"}]]
    list [format %.4f [get_property $path slack]] [get_full_name $point]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(FILL_REPORT) w]
puts $report "$::env(FILL_REVISION) $copy, $mode mode, $corner corner, [file tail $sdc], parasitics from [file tail $spef]"
puts $report "Clocks propagated, times in ns"
puts $report ""
puts $report [format "%-6s %10s %10s  %s" check worst total "worst endpoint"]
foreach {check delay} {setup max hold min} {
    lassign [worst $check] slack endpoint
    set total [figure "report_tns -$delay -digits 4"]
    set reported [figure "report_worst_slack -$delay -digits 4"]
    if {$slack eq "-" || abs($slack - $reported) > 0.00011} {
        error "fill_timing: the worst $check path gives $slack ns, report_worst_slack $reported ns"
    }
    puts $report [format "%-6s %10s %10s  %s" $check $slack $total $endpoint]
}
puts $report ""

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Group, direction and port patterns of each mode
switch $mode {
    func {
        # The hand-off's groups, whose budgets the functional constraints apply
        set groups {}
        foreach {group direction budget patterns} $port_groups {
            lappend groups $group $direction $patterns
        }
    }
    shift {
        # The sign-off holds every port of shift mode to one budget of 3.3 ns, so these groups follow what the
        # ports do in shift. The interfaces keep their functional groups, since their registers still launch
        # and capture; the scan group is the chain ends alone, since case analysis holds scan_en and
        # scan_mode; and the reset pins form a group, since scan_mode connects them to the registers' resets.
        set groups {
            s_axis      input   {s_axis_*}
            s_axis      output  {s_axis_*}
            m_axis      input   {m_axis_*}
            m_axis      output  {m_axis_*}
            s_axil      input   {s_axil_*}
            s_axil/irq  output  {s_axil_* irq}
            scan        input   {scan_in*}
            scan        output  {scan_out*}
            reset       input   {rst_n axil_rst_n}
        }
    }
    default {
        error "fill_timing: no port groups for $mode mode"
    }
}

puts $report "Worst slack of the paths from each input group and to each output group"
puts $report [format "%-11s %-9s %10s %10s  %-28s %s" group direction setup hold "setup port" "hold port"]
foreach {group direction patterns} $groups {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        error "fill_timing: no $direction port matches $patterns"
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    lassign [worst setup $side $ports] setup setup_port
    lassign [worst hold $side $ports] hold hold_port
    # Shift mode's groups are those with paths in that mode
    if {$mode eq "shift" && $setup eq "-"} {
        error "fill_timing: the $group $direction ports have no setup path in shift mode"
    }
    puts $report [format "%-11s %-9s %10s %10s  %-28s %s" $group $direction $setup $hold $setup_port $hold_port]
}
close $report

set in [open $::env(FILL_REPORT)]
puts [read $in]
close $in
