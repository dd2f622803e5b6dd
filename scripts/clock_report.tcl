# ----------------------------------------------------------------------------
# clock_report.tcl    Insertion, skew and inter-clock slack at one corner
# ----------------------------------------------------------------------------

# One corner a session, so that no corner's latency mixes with another's

source flow/setup.tcl
source flow/corners.tcl

set stage  $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set output $::env(CLOCK_REPORT)

# The functional constraints with the port budgets that follow the tree
set ::clock_tree_built 1
set sdc_file $::env(TIMING_SDC)
load_stage_corners $stage [list $corner]
set_propagated_clock [all_clocks]

if {[design_is_routed]} {
    extract_parasitics -ext_model_file $views/rcx_patterns.rules -for_timing
    set parasitics "extracted with the platform's rules"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

set report [open $output w]
proc line {args} {
    global report
    puts $report [join $args]
}
proc rule {} {
    line [string repeat - 100]
}

rule
line "Clock tree of $stage at the $corner corner ([join [lmap file [corner_liberty $corner] { file tail $file }] {, }]),"
line "parasitics $parasitics. Insertion is the mean of the early and late arrival of the rising edge at"
line "each clock pin, derates included; skew is the latest less the earliest. The earliest and latest register of"
line "each clock are given with the centre of their cell and the worst slack of the paths that start or end there."
rule

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

# Register clock pins alone: clock gates and macros are no sinks of the tree
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc figures {times} {
    set sorted [lsort -real $times]
    set mean   [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

set macro_pins {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set times {}
    set sinks($clock) {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] eq $::env(MACRO_MASTER)} {
            lappend macro_pins $pin
            continue
        }
        if {[string match sg13g2_slgcp* [get_property $cell ref_name]]} {
            continue
        }
        set name [get_full_name $pin]
        set latency($name) [arrival $pin]
        lappend times $latency($name)
        lappend sinks($clock) $pin
    }
    if {![llength $times]} {
        error "clock_report: $clock has no register sink"
    }
    set insertion($clock) [figures $times]
}

line ""
line [format "%-10s %6s %10s %10s %10s %10s" clock sinks "first ns" "mean ns" "last ns" "skew ns"]
foreach clock [lsort [array names insertion]] {
    line [format "%-10s %6d %10.3f %10.3f %10.3f %10.3f" $clock {*}$insertion($clock)]
}

# ----------------------------------------------------------------------------
# Earliest and latest sinks
# ----------------------------------------------------------------------------

# Group of a register: its hierarchy without the register's own name
proc group_of {cell} {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[string match spare_* $name]} {
        return "spare flop"
    }
    set parts [split $name .]
    expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] .] : "top"}
}

proc centre {cell} {
    set instance [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$instance eq "NULL"} {
        error "clock_report: [get_full_name $cell] is not in the database"
    }
    set box [$instance getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst slack of the paths that start or end at a register
proc touching {side cell} {
    set slacks {}
    foreach direction {-from -to} {
        set paths [find_timing_paths -path_delay $side $direction $cell -group_path_count 1]
        if {[llength $paths]} {
            lappend slacks [get_property [lindex $paths 0] slack]
        }
    }
    expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}
}

line ""
line [format "%-10s %-6s %7s %9s %9s %8s %8s   %-36s %s" clock sink ns "x um" "y um" setup hold group register]
foreach clock [lsort [array names insertion]] {
    set ordered [lsort -real -index 0 [lmap pin $sinks($clock) { list $latency([get_full_name $pin]) $pin }]]
    foreach {label row} [list first [lindex $ordered 0] last [lindex $ordered end]] {
        lassign $row time pin
        set cell [$pin instance]
        lassign [centre $cell] x y
        line [format "%-10s %-6s %7.3f %9.2f %9.2f %8s %8s   %-36s %s" $clock $label $time $x $y \
            [touching max $cell] [touching min $cell] [group_of $cell] [get_full_name $cell]]
    }
}

# ----------------------------------------------------------------------------
# Named registers
# ----------------------------------------------------------------------------

# A late change names the spare flops that it used (CLOCK_REPORT_REGISTERS), whose arrival and leaf are given
# against the mean of their clock
if {[info exists ::env(CLOCK_REPORT_REGISTERS)] && [llength $::env(CLOCK_REPORT_REGISTERS)]} {
    line ""
    line [format "%-26s %-10s %7s %8s %9s %9s %8s %8s   %s" register clock ns "to mean" "x um" "y um" setup hold leaf]
    foreach name $::env(CLOCK_REPORT_REGISTERS) {
        set cell [get_cells -quiet $name]
        if {![llength $cell]} {
            error "clock_report: no register $name"
        }
        set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        if {[llength $pin] != 1} {
            error "clock_report: $name has [llength $pin] clock pins"
        }
        set clock ""
        foreach candidate [array names sinks] {
            if {[lsearch -exact [lmap sink $sinks($candidate) { get_full_name $sink }] [get_full_name $pin]] >= 0} {
                set clock $candidate
            }
        }
        if {$clock eq ""} {
            error "clock_report: $name is clocked by no register clock"
        }
        set time [arrival $pin]
        lassign [centre $cell] x y
        set leaf [get_full_name [get_nets -of_objects $pin]]
        line [format "%-26s %-10s %7.3f %+8.3f %9.2f %9.2f %8s %8s   %s" $name $clock $time \
            [expr {$time - [lindex $insertion($clock) 2]}] $x $y [touching max $cell] [touching min $cell] $leaf]
    }
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro's advance is counted against the mean of its clock's registers and against the earliest of the
# registers that its read data and its inputs meet directly
line ""
line [format "%-44s %10s %12s %12s" "macro clock pin" "insertion" "advance" "on its own"]
set macro_times {}
set least_advance Inf
foreach pin [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $macro_pins] {
    set time [arrival $pin]
    lappend macro_times $time
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set mean  [lindex $insertion($clock) 2]
    set neighbours {}
    foreach macro_pin [get_pins -of_objects [$pin instance]] {
        set net [get_nets -quiet -of_objects $macro_pin]
        if {$net eq "" || [get_property $macro_pin is_clock]} {
            continue
        }
        foreach other [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
            set register [$other instance]
            if {$register eq [$pin instance] || ![get_property [get_lib_cells -of_objects $register] is_sequential]} {
                continue
            }
            set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
            if {$clock_pin ne "" && [info exists latency([get_full_name $clock_pin])]} {
                lappend neighbours $latency([get_full_name $clock_pin])
            }
        }
    }
    set own [expr {[llength $neighbours] ? [tcl::mathfunc::min {*}$neighbours] - $time : "Inf"}]
    set advance [expr {$mean - $time}]
    set least_advance [expr {min($least_advance, $advance, $own)}]
    line [format "%-44s %10.3f %12.3f %12s" [get_full_name $pin] $time $advance \
        [expr {$own eq "Inf" ? "none" : [format %.3f $own]}]]
}
if {[llength $macro_times]} {
    lassign [figures $macro_times] count first mean last skew
    line [format "%-44s %10.3f to %.3f, skew %.3f ns" "all $count macro clock pins" $first $last $skew]
    line [format "%-44s %10.3f ns" "least advance" $least_advance]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

proc worst {side from to} {
    set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
    if {![llength $paths]} {
        return [list none 0]
    }
    set path [lindex $paths 0]
    list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

line ""
line [format "%-22s %10s %10s   %s" crossing setup hold "worst setup end"]
foreach {from to} {clk axil_clk axil_clk clk} {
    lassign [worst max $from $to] setup setup_end
    lassign [worst min $from $to] hold
    line [format "%-22s %10s %10s   %s" "$from to $to" $setup $hold $setup_end]
}

# ----------------------------------------------------------------------------
# Macro read data
# ----------------------------------------------------------------------------

# The paths from the macros to the flops that take their read data, as the constraints time them (one
# cycle, or two where the read schedule allows it)
set macro_cells [get_cells [lsort -unique [lmap pin $macro_pins { get_full_name [$pin instance] }]]]

proc worst_read {side cells} {
    set paths [find_timing_paths -path_delay $side -from $cells -group_path_count 1]
    if {![llength $paths]} {
        error "clock_report: no path from the macros"
    }
    set path [lindex $paths 0]
    list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

lassign [worst_read max $macro_cells] setup setup_end
lassign [worst_read min $macro_cells] hold
line ""
line [format "%-22s %10s %10s   %s" "macro read data" setup hold "worst setup end"]
line [format "%-22s %10s %10s   %s" "all macros" $setup $hold $setup_end]

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# The worst setup and hold of each group of clock gates at their enable pins, with the index of a gate in its
# group dropped
proc worst_to {side pin} {
    set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

set gate_groups [dict create]
foreach pin [get_pins -hierarchical */GATE -filter "direction == input"] {
    set instance [get_full_name [$pin instance]]
    set group [regsub -all {\[[0-9]+\]} [regsub {\.u_gate$} $instance ""] {[N]}]
    foreach side {max min} {
        set slack [worst_to $side $pin]
        if {$slack eq ""} {
            error "clock_report: no timed path to $instance/GATE"
        }
        dict lappend gate_groups $group $side $slack
    }
}
line ""
line [format "%-58s %6s %10s %10s" "clock gates" count setup hold]
dict for {group slacks} $gate_groups {
    set setups {}
    set holds {}
    foreach {side slack} $slacks {
        if {$side eq "max"} { lappend setups $slack } else { lappend holds $slack }
    }
    line [format "%-58s %6d %10.3f %10.3f" $group [llength $setups] [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
}

close $report

set in [open $output]
puts [read $in]
close $in
