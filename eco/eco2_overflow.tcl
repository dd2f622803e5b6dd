# ----------------------------------------------------------------------------
# eco2_overflow.tcl    ECO 2: sticky overflow flag in STATUS bit 4
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
source eco/eco_lib.tcl

eco_start $::env(ECO_START_DB)

# ----------------------------------------------------------------------------
# Clock leaves and chains of the new flops
# ----------------------------------------------------------------------------

# Each new flop takes the clock leaf, reset, scan enable and chain place of a reference flop. The clk flops
# join the status flags' leaves, which the base revision keeps at six sinks or fewer. The clear strobe goes
# on the axil_clk leaf with the fewest sinks among the register file's flops, nearest the status flags.
proc leaf_sinks {inst} {
    expr {[llength [[pin_net $inst CLK] getITerms]] - 1}
}

set status [find_register u_regs.done_flag]
lassign [$status getLocation] status_x status_y
set best {}
dict for {name insts} $::eco_registers {
    set inst [lindex $insts 0]
    if {![string match u_regs.* $name] || ![string match *axil_clk* [[pin_net $inst CLK] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend best [list $name [leaf_sinks $inst] [expr {abs($x - $status_x) + abs($y - $status_y)}]]
}
set strobe_reference [lindex [lsort -integer -index 1 [lsort -integer -index 2 $best]] 0 0]
puts "eco: clear strobe beside $strobe_reference"

set ::eco_reference [dict create \
    u_regs.overflow_seen         u_regs.done_flag \
    u_regs.overflow_flag         u_regs.error_flag \
    u_regs.overflow_clear_strobe $strobe_reference]

# Each new flop joins the shortest chain of its clock, after the flop of that chain nearest its reference,
# so that the chains of one clock stay within one flop of each other
set chains [read_chains $::env(ECO_START_CHAINS)]
set ::eco_chain_reference [dict create]
set taken {}
foreach {name clock} {u_regs.overflow_seen clk u_regs.overflow_flag clk u_regs.overflow_clear_strobe axil_clk} {
    lassign [[find_register [dict get $::eco_reference $name]] getLocation] x y
    lassign [balanced_chain_place $chains $clock $x $y $taken] index length distance place
    dict set ::eco_chain_reference $name $place
    lappend taken $index
    puts [format "eco: %s joins scan chain %d (%d flops) after %s, %.1f um away" $name $index $length \
        [plain_name [$place getName]] [microns $distance]]
}

# ----------------------------------------------------------------------------
# Cones of the patched synthesis
# ----------------------------------------------------------------------------

# Cells of the cones take the spare gates beside the status flags first
set ::eco_spare_site status
source $::env(ECO_CONES)
unset ::eco_spare_site
fix_fanout eco2 $::env(ECO_LEAF_LIMIT) sg13g2_buf_2

dict for {name reference} $::eco_reference {
    set clock_leaf [pin_net [find_register $reference] CLK]
    puts "eco: $name on [$clock_leaf getName], [check_leaf $clock_leaf $::env(ECO_LEAF_LIMIT)] sinks"
}

eco_finish eco2_overflow
write_chain_report $::env(ECO_START_CHAINS)
