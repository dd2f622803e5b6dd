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
set mode_sdc [expr {[info exists ::env(HANDOFF_MODE_SDC)] ? $::env(HANDOFF_MODE_SDC) : "constraints/afft_$mode.sdc"}]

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
# The router's timer shortens a gate's delay where two of its inputs switch together; the sign-off's timer
# and a parent's stand-alone timer do not, so the hand-off is timed without that correction (run 44)
set_joint_inputs 0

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
# Constraints of the mode with its sourced files inlined
# ----------------------------------------------------------------------------

set number_setting {^set\s+(\w+)\s+(-?[0-9]+(?:\.[0-9]+)?)\s*$}

# A file of numeric settings alone (the periods) gives values and no text, since every later line
# takes its numbers in place of the variables
proc settings_only {text} {
    global number_setting
    set found 0
    foreach line $text {
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {![regexp $number_setting $line]} {
            return 0
        }
        set found 1
    }
    return $found
}

# The text of a file with every constraints file that it sources in place of its source line
proc inline {file} {
    global inlined
    set text {}
    foreach line [lines $file] {
        if {![regexp {^source\s+(constraints/[\w.]+\.sdc)$} $line -> sourced]} {
            lappend text $line
            continue
        }
        if {$sourced in $inlined} {
            error "handoff_sdc: $sourced is sourced twice"
        }
        lappend inlined $sourced
        set lines [inline $sourced]
        if {[settings_only $lines]} {
            set lines [lsearch -all -inline -regexp $lines {^set\s}]
        }
        lappend text {*}$lines
    }
    return $text
}

set inlined {}
set text [inline $mode_sdc]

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

# A clock defined on period variables is written with the evaluated period and waveform, which must
# agree with the clock that the timer took from the same lines
proc clock_line {line} {
    set safe [interp create -safe]
    $safe eval {
        proc get_ports {args} { return "\[get_ports $args\]" }
        proc create_clock {args} { return $args }
    }
    if {[catch {$safe eval $line} options]} {
        interp delete $safe
        error "handoff_sdc: cannot evaluate '$line': $options"
    }
    interp delete $safe
    if {[llength $options] != 7 || [lindex $options 0] ne "-name" || [lindex $options 2] ne "-period" ||
            [lindex $options 4] ne "-waveform" || ![string match {\[get_ports *\]} [lindex $options 6]]} {
        error "handoff_sdc: no rule for the clock '$line'"
    }
    lassign $options -> name -> period -> waveform ports
    set timed [get_property [get_clocks $name] period]
    if {abs($timed - $period) > 1e-6} {
        error "handoff_sdc: clock $name has a period of $period ns here and of $timed ns in the timer"
    }
    format "create_clock -name %-8s -period %6s -waveform %-9s %s" $name $period "{$waveform}" $ports
}

# Numeric variables set in the constraints (the periods) go into every later line as numbers, and the
# lines that set them are dropped. Port collections stay as variables of the file.
set values {}
set collections {}
set text [lmap line $text {
    if {[regexp $number_setting $line -> variable value]} {
        dict set values $variable $value
        continue
    }
    if {[regexp {^set\s+(\w+)\s+\[get_ports\s} $line -> variable]} {
        lappend collections $variable
    }
    set used [regexp -all -inline {\$\{?(\w+)\}?} $line]
    set original $line
    foreach {reference variable} $used {
        if {[dict exists $values $variable]} {
            set line [string map [list $reference [dict get $values $variable]] $line]
        }
    }
    if {[regexp {^create_clock\s} $line] && $line ne $original} {
        set line [clock_line $line]
    }
    foreach {reference variable} [regexp -all -inline {\$\{?(\w+)\}?} $line] {
        if {$variable ni $collections && ![regexp "\\{\\*\\}\\$$variable\\M" $line]} {
            error "handoff_sdc: $variable is no number or port collection set before '$original'"
        }
    }
    set line
}]

# Each clock variable of the common file is set by at_mean_arrival; its mean arrival goes into every
# port delay that counts from it, added to an input's delay and taken from an output's
set arrival {}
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
    if {[regexp {at_mean_arrival|/opt/signoff|\{\*\}\$|^\s*source\s|\[expr\M} $line]} {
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
set origin [list $mode_sdc {*}$inlined]
puts $out "# Generated by flow/handoff_sdc.tcl for revision $revision from $mode_sdc[expr {[llength $origin] > 2 ? "," : " and"}]"
if {[llength $origin] > 2} {
    puts $out "# [join [lrange $origin 1 end-1] {, }] and"
}
puts $out "# [lindex $origin end]. Each port delay counts from the mean clock arrival at the block's"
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
