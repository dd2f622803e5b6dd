# ----------------------------------------------------------------------------
# handoff_timing.tcl    Hand-off timing by mode and corner
# ----------------------------------------------------------------------------

# Each run times one mode at one corner on the SPEF and constraints of the hand-off. With
# HANDOFF_MODE=summary it loads no design and gathers the reports of every mode and corner into one table.

source flow/setup.tcl
source flow/corners.tcl

set revision $::env(HANDOFF_REVISION)
set mode     $::env(HANDOFF_MODE)
set output   $::env(HANDOFF_REPORT)
set design   $::env(DESIGN)

source flow/handoff_ports.tcl

proc lines {file} {
    set in [open $file]
    set text [read $in]
    close $in
    split [string trimright $text] \n
}

if {$mode ne "summary"} {

    # ------------------------------------------------------------------------
    # Design at one corner
    # ------------------------------------------------------------------------

    set corner $::env(HANDOFF_CORNER)
    set spef   $::env(HANDOFF_SPEF)
    set sdc    $::env(HANDOFF_SDC)
    set macro  $::env(MACRO_MASTER)

    read_lef $views/lef/sg13g2_tech.lef
    read_lef $views/lef/sg13g2_stdcell.lef
    read_lef $views/lef/$macro.lef
    define_corners $corner
    foreach file [corner_liberty $corner] {
        read_liberty -corner $corner $file
    }
    read_db $flow_dir/6_final.odb

    # The timer takes the constraints' output loads only from a SPEF read after them
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    # The router's timer shortens a gate's delay where two of its inputs switch together; the sign-off's timer
    # and a parent's stand-alone timer do not, so the hand-off is timed without that correction (run 44)
    set_joint_inputs 0

    # Recovery, removal and clock gating checks count, as in sign-off
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # Mean clock arrival of each clock and the derates of its two sides, as the constraints state them
    set arrival {}
    set derate {}
    foreach text [lines $sdc] {
        if {[regexp {^#\s+mean clock arrival\s+(\S+)\s+(-?[0-9.]+) ns$} $text -> clock mean]} {
            dict set arrival $clock $mean
        }
        foreach side {late early} {
            if {[regexp "$side \\((\[0-9.\]+)\\)" $text -> factor]} {
                dict set derate $side $factor
            }
        }
    }
    foreach side {late early} {
        if {![dict exists $derate $side]} {
            error "handoff_timing: [file tail $sdc] states no $side derate of the arrival"
        }
    }
    foreach clock [all_clocks] {
        if {![dict exists $arrival [get_name $clock]]} {
            error "handoff_timing: [file tail $sdc] states no mean clock arrival of [get_name $clock]"
        }
    }

    set report [open $output w]
    proc line {args} {
        global report
        puts $report [join $args]
    }

    proc figure {command} {
        with_output_to_variable text { eval $command }
        if {![regexp {\s(-?[0-9]+\.[0-9]+|-?INF)$} [string trim $text] -> value]} {
            error "handoff_timing: no figure in '[string trim $text]' from '$command'"
        }
        return $value
    }

    proc clock_name {path key} {
        set clock [get_property $path $key]
        expr {$clock eq "" ? "-" : [get_name $clock]}
    }

    proc worst_paths {side count} {
        set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        set rows {}
        foreach path [lrange $paths 0 [expr {$count - 1}]] {
            lappend rows [list [format %.3f [get_property $path slack]] [clock_name $path endpoint_clock] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        set width [tcl::mathfunc::max 10 {*}[lmap row $rows { string length [lindex $row 2] }]]
        line [format "%8s  %-9s %-${width}s  %s" slack clock startpoint endpoint]
        foreach row $rows {
            line [format "%8s  %-9s %-${width}s  %s" {*}$row]
        }
    }

    # Time inside the block: from the port to the register for an input, from the clock pin of the
    # launching register to the port for an output
    proc internal_delay {path direction} {
        set points [get_property $path points]
        set last [get_property [lindex $points end] arrival]
        if {$direction eq "input"} {
            return [expr {$last - [get_property [lindex $points 0] arrival]}]
        }
        set register [[get_property $path startpoint] instance]
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin eq ""} {
            error "handoff_timing: [get_full_name $register] drives an output port and has no CLK pin"
        }
        expr {$last - [get_property $clock_pin arrival_max_rise]}
    }

    # The port's delay in the constraints, as the timer applied it on the path, counted from the mean
    # clock arrival
    proc counted_delay {path direction clock} {
        global arrival derate
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        if {$direction eq "input"} {
            with_output_to_variable text { report_checks -path_delay max -from $start -to $end -digits 4 }
        } else {
            with_output_to_variable text { report_checks -path_delay max -to $end -digits 4 }
        }
        if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[v^]\s+)?(?:input|output) external delay} $text -> delay]} {
            error "handoff_timing: no external delay on the path to [get_full_name $end]"
        }
        # A setup path counts its port delay from the late arrival
        set reference [expr {[dict get $arrival $clock] * [dict get $derate late]}]
        expr {$direction eq "input" ? $delay - $reference : -$delay + $reference}
    }

    proc port_row {group direction budget patterns} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {![llength $ports]} {
            error "handoff_timing: no $direction port matches $patterns"
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set setup [find_timing_paths -path_delay max $side $ports -group_path_count 100000 -endpoint_path_count 1 \
            -sort_by_slack]
        set hold  [find_timing_paths -path_delay min $side $ports -group_path_count 1 -sort_by_slack]
        set budget [format %.3f $budget]
        if {![llength $setup]} {
            return [format "%-11s %-9s %-9s %7s %8s %9s %8s %8s %8s  %s" $group $direction - $budget - - - - - none]
        }
        set worst [lindex $setup 0]
        set internal [tcl::mathfunc::max {*}[lmap path $setup { internal_delay $path $direction }]]
        set slack [get_property $worst slack]
        set clock [clock_name $worst [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
        set port [get_property $worst [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
        set hold_slack -
        if {[llength $hold]} {
            set hold_slack [format %.3f [get_property [lindex $hold 0] slack]]
        }
        format "%-11s %-9s %-9s %7s %8.3f %9.3f %8.3f %8.3f %8s  %s" $group $direction $clock $budget \
            [counted_delay $worst $direction $clock] $internal $slack [expr {$budget + $slack}] $hold_slack \
            [get_full_name $port]
    }

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    line "$design, revision $revision, $mode mode ([file tail $sdc]), $corner corner"
    line "Libraries [join [lmap file [corner_liberty $corner] { file tail $file }] {, }]"
    line "Clocks propagated, parasitics from [file tail $spef], times in ns"
    line ""
    line [format "%-8s %8s %8s" check worst total]
    line [format "%-8s %8s %8s" setup [figure {report_worst_slack -max -digits 3}] [figure {report_tns -max -digits 3}]]
    line [format "%-8s %8s %8s" hold [figure {report_worst_slack -min -digits 3}] [figure {report_tns -min -digits 3}]]
    line ""
    line "Five worst setup paths"
    worst_paths max 5
    line ""
    line "Five worst hold paths"
    worst_paths min 5
    line ""
    line "Ports against the specification's budgets, counted from the derated mean clock arrival at the registers."
    line "Counted is the port's delay less that arrival for an input, and plus it for an output; where"
    line "it equals the budget, the slack is the check. Outside is the budget plus the setup slack, the time that"
    line "the SoC can take. Internal is the longest time inside the block over the group's paths."
    line [format "%-11s %-9s %-9s %7s %8s %9s %8s %8s %8s  %s" group direction clock budget counted internal setup \
        outside hold "worst setup port"]
    foreach {group direction budget patterns} $port_groups {
        line [port_row $group $direction $budget $patterns]
    }
    close $report

} else {

    # ------------------------------------------------------------------------
    # Summary of every mode and corner
    # ------------------------------------------------------------------------

    set slack_rows {}
    set negative {}
    foreach file [split $::env(HANDOFF_REPORTS) :] {
        lassign [split [file rootname [file tail $file]] _] file_mode file_corner
        set found {}
        foreach text [lines $file] {
            if {[regexp {^(setup|hold)\s+(\S+)\s+(\S+)$} $text -> check worst total]} {
                dict set found $check [list $worst $total]
                if {$worst < 0} {
                    lappend negative "$check $worst ns in $file_mode at $file_corner"
                }
                continue
            }
            set fields [regexp -inline -all {\S+} $text]
            if {[llength $fields] != 10 || [lindex $fields 1] ni {input output} || [lindex $fields 0] eq "group"} {
                continue
            }
            lassign $fields group direction clock budget counted internal slack outside hold port
            dict set found port $group,$direction [list $budget $counted $internal $slack $hold]
            if {$counted ne "-" && abs($counted - $budget) > 0.0005} {
                lappend negative "$group $direction counts $counted ns, not the budget of $budget ns, in $file_mode"
            }
            foreach value [list $slack $hold] {
                if {$value ne "-" && $value < 0} {
                    lappend negative "$group $direction slack $value ns in $file_mode at $file_corner"
                }
            }
        }
        foreach key {setup hold} {
            if {![dict exists $found $key]} {
                error "handoff_timing: no $key figures in $file"
            }
        }
        foreach {group direction budget patterns} $port_groups {
            if {![dict exists $found port $group,$direction]} {
                error "handoff_timing: no line for the $group $direction ports in $file"
            }
            dict set ports $group,$direction $file_mode $file_corner [dict get $found port $group,$direction]
        }
        lappend slack_rows [list $file_mode $file_corner {*}[dict get $found setup] {*}[dict get $found hold]]
    }

    # Least slack and longest internal time of a group over the corners of one mode
    proc least {corners index} {
        set best {- -}
        dict for {corner values} $corners {
            set value [lindex $values $index]
            if {$value ne "-" && ([lindex $best 0] eq "-" || $value < [lindex $best 0])} {
                set best [list $value $corner]
            }
        }
        return $best
    }
    proc longest {corners} {
        set values {}
        foreach row [dict values $corners] {
            if {[lindex $row 2] ne "-"} {
                lappend values [lindex $row 2]
            }
        }
        if {![llength $values]} {
            return -
        }
        format %.3f [tcl::mathfunc::max {*}$values]
    }

    set port_rows {}
    foreach {group direction budget patterns} $port_groups {
        set timed 0
        dict for {port_mode corners} [dict get $ports $group,$direction] {
            lassign [least $corners 3] setup setup_corner
            lassign [least $corners 4] hold hold_corner
            set outside -
            if {$setup ne "-"} {
                set outside [format %.3f [expr {$budget + $setup}]]
                incr timed
            }
            lappend port_rows [list $group $direction $port_mode [format %.3f $budget] $setup $setup_corner \
                $outside $hold $hold_corner [longest $corners]]
        }
        if {!$timed} {
            error "handoff_timing: the $group $direction ports have no timed path in any mode"
        }
    }

    set out [open $output w]
    puts $out "# $design hand-off timing, revision $revision"
    puts $out ""
    puts $out "Generated by flow/handoff_timing.tcl from the reports of each mode and corner beside this file."
    puts $out "Clocks are propagated, and the parasitics and constraints are those of the hand-off. Times are in ns."
    puts $out ""
    puts $out "Worst slack and total negative slack of each mode and corner:"
    puts $out ""
    puts $out "| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |"
    puts $out "|------|--------|----------:|----------:|---------:|---------:|"
    foreach row $slack_rows {
        puts $out "| [join $row { | }] |"
    }
    puts $out ""
    puts $out "Port slack of each group against the specification's budget, the least over the corners of each"
    puts $out "mode. Outside is the budget plus that setup slack, the time that the SoC can take. Internal is the"
    puts $out "longest time inside the block, and a dash marks a group with no timed path in that mode."
    puts $out ""
    puts $out "| Group | Direction | Mode | Budget | Setup slack | at | Outside | Hold slack | at | Internal |"
    puts $out "|-------|-----------|------|-------:|------------:|----|--------:|-----------:|----|---------:|"
    foreach row $port_rows {
        puts $out "| [join $row { | }] |"
    }
    puts $out ""
    if {[llength $negative]} {
        puts $out "Misses:"
        puts $out ""
        foreach miss $negative {
            puts $out "- $miss"
        }
    } else {
        puts $out "No slack above is negative, and every port's delay in the constraints equals its budget."
    }
    close $out
}

foreach text [lines $output] {
    puts $text
}
