# ----------------------------------------------------------------------------
# handoff_sdc.tcl    Hand-off constraints with port delays as numbers
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl

set revision $::env(HANDOFF_REVISION)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set spef     $::env(HANDOFF_SPEF)
set output   $::env(HANDOFF_SDC_OUT)
set macro    $::env(MACRO_MASTER)
set mode_sdc constraints/afft_$mode.sdc

# ----------------------------------------------------------------------------
# Mean clock arrival of this layout and corner
# ----------------------------------------------------------------------------

read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/$macro.lef
define_corners $corner
foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
}
read_db $flow_dir/6_final.odb

# The project's constraints find the mean arrival once the tree and its parasitics are known, as in
# sign-off. The SPEF is read again after them, because the timer takes their output loads only then.
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# The lines of a constraints file without its banner
proc lines {file} {
    set in [open $file]
    set text [split [string trimright [read $in]] \n]
    close $in
    if {[regexp {^# -+$} [lindex $text 0]] && [regexp {^# -+$} [lindex $text 2]]} {
        set text [lrange $text 3 end]
    }
    return $text
}

# ----------------------------------------------------------------------------
# Constraints of the mode with the common file inlined
# ----------------------------------------------------------------------------

# Each clock variable of the common file is set by at_mean_arrival; its mean arrival goes into every
# port delay that counts from it, added to an input's delay and taken from an output's
set arrival {}
set text {}
foreach line [lines $mode_sdc] {
    if {$line eq "source constraints/afft_common.sdc"} {
        lappend text {*}[lines constraints/afft_common.sdc]
    } else {
        lappend text $line
    }
}

# The project's constraints count each port delay from a reference register's clock arrival, which the
# timer takes late for a maximum delay and early for a minimum one. The clock tree is derated as a whole,
# so that arrival is the mean times the derate of its side.
set derate {}
foreach line $text {
    if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay} $line -> side factor]} {
        dict set derate $side $factor
    }
}
foreach side {early late} {
    if {![dict exists $derate $side]} {
        error "handoff_sdc: the constraints set no $side cell derate"
    }
}
foreach line $text {
    if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-net_delay} $line -> side factor] &&
            $factor != [dict get $derate $side]} {
        error "handoff_sdc: the $side net derate $factor differs from the cell derate"
    }
}

set body {}
foreach line $text {
    if {$line eq "source /opt/signoff/sdc.tcl"} {
        continue
    }
    if {[regexp {^set (\w+)\s+\[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        dict set arrival $variable [list $clock [format %.4f [mean_clock_arrival $clock]]]
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max |-min )?\s*(-?[0-9.]+)\s+(.*)$} $line \
            -> command variable side budget rest]} {
        if {![dict exists $arrival $variable]} {
            error "handoff_sdc: $variable is used before at_mean_arrival sets it: $line"
        }
        lassign [dict get $arrival $variable] clock mean
        set sides [string trim $side]
        if {$sides eq ""} {
            # One delay for both checks becomes one line each, since their arrivals differ
            set sides {-max -min}
        }
        foreach side $sides {
            set late [expr {$side eq "-max"}]
            set reference [expr {$mean * [dict get $derate [expr {$late ? "late" : "early"}]]}]
            set delay [expr {$command eq "set_input_delay" ? $budget + $reference : $budget - $reference}]
            lappend body [string trimright [format "%-16s -clock %-8s %-4s %8.4f %s" $command $clock $side $delay $rest]]
        }
        continue
    }
    if {[regexp {at_mean_arrival|/opt/signoff|\{\*\}\$|^\s*source\s} $line]} {
        error "handoff_sdc: no rule for the line '$line'"
    }
    lappend body $line
}
if {![dict size $arrival]} {
    error "handoff_sdc: $mode_sdc sets no port delay from at_mean_arrival"
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

set out [open $output w]
puts $out "# [string repeat - 76]"
puts $out "# [file tail $output]    $::env(DESIGN) $mode mode at the $corner corner"
puts $out "# [string repeat - 76]"
puts $out ""
puts $out "# Generated by flow/handoff_sdc.tcl for revision $revision from $mode_sdc and"
puts $out "# constraints/afft_common.sdc. Each port delay counts from the mean clock arrival at the block's"
puts $out "# registers, measured in the routed clock tree at this corner with spef/[file tail $spef], and"
puts $out "# derated as the constraints derate the tree: late ([dict get $derate late]) for a maximum delay and"
puts $out "# early ([dict get $derate early]) for a minimum one. That arrival is added to every input delay and"
puts $out "# taken from every output delay."
dict for {variable value} $arrival {
    lassign $value clock mean
    puts $out "#   mean clock arrival [format %-9s $clock] $mean ns"
}
foreach line $body {
    puts $out $line
}
close $out
puts "handoff_sdc: [file tail $output] [join [lmap {variable value} $arrival { join $value { } }] {, }]"
