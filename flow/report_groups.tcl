# ----------------------------------------------------------------------------
# report_groups.tcl    Worst setup paths of the read path groups
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_stage_corners 5_1_global_route slow
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Endpoint patterns of each group, the read capture by macro and the macros' inputs by column
set groups {
    "read capture"          {u_corner_turn.capture_data*}
    "half select"           {u_corner_turn.select_data*}
    "transport"             {u_corner_turn.ct_data*}
    "former staging"        {u_former.g_staging*}
    "butterflies"           {u_fft.g_butterfly*}
    "phase corrector"       {u_phase_corr.*}
}

# Data inputs only, so that scan paths are left out
proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend pins $pin
        }
    }
    return $pins
}

set report [open $flow_dir/reports/groups.rpt w]
puts $report "Global routes, slow corner, propagated clocks, worst setup slack by endpoint group (ns)"
puts $report ""
puts $report [format "%-22s %9s  %s" group slack "worst path start and end"]
foreach {name pattern} $groups {
    set pins [data_pins [get_cells -quiet $pattern]]
    if {![llength $pins]} {
        error "report_groups: no register pin matches $pattern"
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack] 0]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $report [format "%-22s %9.3f  %s -> %s" $name [get_property $path slack] $start $end]
}

# The read data from each column: capture into the half select, and half select into the transport
proc column_cells {pattern expression} {
    set cells {}
    foreach cell [get_cells -quiet $pattern] {
        if {[regexp $expression [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}

foreach column {0 1} {
    set capture [column_cells u_corner_turn.capture_data* "capture_data\\\[([expr {$column}]|[expr {2 + $column}])\\\]"]
    set select {}
    foreach cell [column_cells u_corner_turn.select_data* {select_data\[[0-9]+\]}] {
        regexp {select_data\[([0-9]+)\]} [get_full_name $cell] -> bit
        if {$bit / 64 == $column} {
            lappend select $cell
        }
    }
    set select_pins    [data_pins [get_cells u_corner_turn.select_data*]]
    set transport_pins [data_pins [get_cells u_corner_turn.ct_data*]]
    foreach {name cells ends} [list "from capture, c$column" $capture $select_pins \
                                    "from select, c$column" $select $transport_pins] {
        if {![llength $cells]} {
            error "report_groups: no register for $name"
        }
        set path [lindex [find_timing_paths -path_delay max -from $cells -to $ends -group_path_count 1 \
            -sort_by_slack] 0]
        puts $report [format "%-22s %9.3f  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# The macros' inputs, by column
foreach column {0 1} {
    set pins [get_pins -quiet u_corner_turn.u_sram_h*_c${column}.u_macro/A_*]
    set pins [lsearch -all -inline -not -glob [lmap pin $pins { get_full_name $pin }] {*A_DOUT*}]
    set pins [lsearch -all -inline -not -glob $pins {*A_CLK}]
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $pins] -group_path_count 1 -sort_by_slack] 0]
    puts $report [format "%-22s %9.3f  %s -> %s" "macro inputs, c$column" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

set in [open $flow_dir/reports/groups.rpt]
puts [read $in]
close $in
