# ----------------------------------------------------------------------------
# handoff_standalone.tcl    Port slacks from a copy of the hand-off alone
# ----------------------------------------------------------------------------

# Runs in a copy of one revision's hand-off folder, from a script beside that folder, with the copy's
# netlist, SPEF and constraints and the kit's LEF and Liberty views of the cells and the SRAM. Every
# port group's setup and hold slack must equal the one in the copy's timing report of the same mode and
# corner within 5 ps; exits 1 if one does not.

# The reports round to 1 ps. The hand-off's timing is made with the router's correction for inputs that
# switch together turned off, as this timer has none; with it, paths through such gates read up to 31 ps
# apart (run 44). The widest gap left on the current layouts is 3.2 ps (run 44).
set tolerance 0.005

source [file join [file dirname [info script]] handoff_ports.tcl]

set mode   $::env(STANDALONE_MODE)
set corner $::env(STANDALONE_CORNER)

foreach file [split $::env(STANDALONE_LEF) :] {
    read_lef $file
}
foreach file [split $::env(STANDALONE_LIBERTY) :] {
    read_liberty $file
}
read_verilog afft.v
link_design afft

read_sdc constraints/afft_${mode}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef spef/afft_$corner.spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Port slacks of this session
# ----------------------------------------------------------------------------

proc least {side ports} {
    set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $side $direction $ports -group_path_count 1 -sort_by_slack]
    expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "-"}
}

set measured {}
foreach {group direction budget patterns} $port_groups {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        puts "FAIL no $direction port matches $patterns"
        exit 1
    }
    dict set measured $group,$direction [list [least max $ports] [least min $ports]]
}
set setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold  [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Against the copy's own report
# ----------------------------------------------------------------------------

set report timing/${mode}_$corner.txt
set in [open $report]
set listed {}
foreach text [split [read $in] \n] {
    set fields [regexp -inline -all {\S+} $text]
    if {[llength $fields] == 3 && [lindex $fields 0] in {setup hold}} {
        dict set listed [lindex $fields 0] [lindex $fields 1]
    } elseif {[llength $fields] == 10 && [lindex $fields 1] in {input output} && [lindex $fields 0] ne "group"} {
        dict set listed [lindex $fields 0],[lindex $fields 1] [list [lindex $fields 6] [lindex $fields 8]]
    }
}
close $in

set failed 0
set widest 0.0
proc compare {label ours theirs} {
    global failed widest tolerance
    if {$ours eq "-" || $theirs eq "-"} {
        set same [expr {$ours eq $theirs}]
        set gap -
    } else {
        set gap [format %.4f [expr {$ours - $theirs}]]
        set widest [expr {max($widest, abs($gap))}]
        set same [expr {abs($gap) <= $tolerance + 1e-9}]
    }
    puts [format "%-4s %-24s %8s %8s %8s" [expr {$same ? "ok" : "FAIL"}] $label $ours $theirs $gap]
    if {!$same} {
        incr failed
    }
}

puts [format "%-4s %-24s %8s %8s %8s" "" "$mode $corner" here report gap]
foreach check {setup hold} {
    if {![dict exists $listed $check]} {
        puts "FAIL $report gives no worst $check slack"
        exit 1
    }
}
compare "worst setup" $setup [dict get $listed setup]
compare "worst hold" $hold [dict get $listed hold]
foreach {group direction budget patterns} $port_groups {
    if {![dict exists $listed $group,$direction]} {
        puts "FAIL $report has no line for the $group $direction ports"
        exit 1
    }
    lassign [dict get $measured $group,$direction] ours_setup ours_hold
    lassign [dict get $listed $group,$direction] their_setup their_hold
    compare "$group $direction setup" $ours_setup $their_setup
    compare "$group $direction hold" $ours_hold $their_hold
}

if {$failed} {
    puts "handoff_standalone: $failed figures differ from $report by more than [expr {$tolerance * 1000}] ps"
    exit 1
}
puts "handoff_standalone: every figure equals $report within [format %.1f [expr {$widest * 1000}]] ps"
