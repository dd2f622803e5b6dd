# ----------------------------------------------------------------------------
# place_global.tcl    Pins, global placement and electrical repair
# ----------------------------------------------------------------------------

source flow/setup.tcl

load_stage 2_3_pdn

set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# The stream pins lie over the gaps of the macro rows and the rest on the west edge along the band
set north_edges {}
set south_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq $::env(MACRO_NORTH_ORIENT)} {
        lappend north_edges [microns [$box xMin]] [microns [$box xMax]]
        set band_top [microns [$box yMin]]
    } else {
        lappend south_edges [microns [$box xMin]] [microns [$box xMax]]
        set band_bottom [microns [$box yMax]]
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# The stream pins lie over the central gap of four columns; columns at the ends of the strip leave none,
# and such a layout takes its pins from a table
if {$::env(MACRO_COLUMNS) == 4} {
    set north_edges [lsort -real $north_edges]
    set south_edges [lsort -real $south_edges]
    set north_gap   [format %.2f-%.2f [lindex $north_edges 3] [lindex $north_edges 4]]
    set south_gap   [format %.2f-%.2f [lindex $south_edges 3] [lindex $south_edges 4]]
    set west_band   [format %.2f-%.2f \
        [expr {$band_bottom + $::env(MACRO_HALO_PIN)}] [expr {$band_top - $::env(MACRO_HALO_PIN)}]]

    set_io_pin_constraint -pin_names [port_names $::env(PINS_NORTH)] -region top:$north_gap
    set_io_pin_constraint -pin_names [port_names $::env(PINS_SOUTH)] -region bottom:$south_gap
    set_io_pin_constraint -pin_names [port_names $::env(PINS_WEST)]  -region left:$west_band
    puts "pins: north $north_gap, south $south_gap, west $west_band"
} elseif {![info exists ::env(PIN_PLACES)] || $::env(PIN_PLACES) eq ""} {
    error "pins: no central gap over the macro rows and no pin table"
}

# ----------------------------------------------------------------------------
# Read capture
# ----------------------------------------------------------------------------

# The macro's read data has most of the cycle behind it, so each flop that its outputs load is held to a
# strip along the pin edge, just outside the keep-out
set halo    [dbu $::env(MACRO_HALO_PIN)]
set depth   [dbu $::env(CAPTURE_DEPTH)]
set grouped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] eq $::env(MACRO_NORTH_ORIENT)} {
        set y0 [expr {[$box yMin] - $halo - $depth}]
        set y1 [expr {[$box yMin] - $halo}]
    } else {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo + $depth}]
    }
    set region [odb::dbRegion_create $block capture_$name]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region capture_$name]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {$cell ne $inst && [[$cell getMaster] isSequential]} {
                $group addInst $cell
                incr grouped
            }
        }
    }
}
puts "read capture: $grouped flops held next to their macros"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A first pass without pins gives the pin placer the cells' places
global_placement -skip_io -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
    # A layout that drops into a released slot takes every signal pin's shape from its table
    set tech   [[ord::get_db] getTech]
    set in     [open $::env(PIN_PLACES)]
    set placed 0
    foreach line [split [read $in] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            error "pin table: no port $name or layer $layer_name"
        }
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
        $pin setPlacementStatus PLACED
        incr placed
    }
    close $in
    set signal_ports [llength [lsearch -all -not [lmap bterm [$block getBTerms] { $bterm getSigType }] {[PG]*}]]
    if {$placed != $signal_ports} {
        error "pin table: $placed pins placed for $signal_ports signal ports"
    }
    puts "pins: $placed placed from [file tail $::env(PIN_PLACES)]"
} else {
    place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
}

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_tie_fanout
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "unconstrained endpoints"
}

report_units

save_stage 3_1_place_global

# The netlist of the last stage of the CI flow, for the equivalence check against the RTL
write_verilog $flow_dir/3_1_place_global.v
