# ----------------------------------------------------------------------------
# cts.tcl    Clock trees, macro clock advance, timing repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl

load_stage_corners 3_3_scan_stitch $::env(REPAIR_CORNERS)

set block [ord::get_db_block]
estimate_parasitics -placement

# The macros' clock pins run ahead of the registers by at least these times, and the tree is built for the
# aim, which leaves room for the wires to come. The 1024-word macro gives its read data 0.86 ns later, up to
# 7.58 ns at slow, which leaves about 0.05 ns of the cycle after uncertainty, derate and the capture setup, so
# its lead carries the read capture. The lead costs the macro inputs as much, where A_MEN and A_WEN need up
# to 0.97 ns of setup, and helps their hold of up to 1.38 ns at slow and 0.64 ns at fast. The capture hold at
# fast sees at least 2.64 ns of access, which bounds the fast lead at about 2.4 ns.
switch $::env(MACRO_MASTER) {
    RM_IHPSG13_1P_512x64_c2_bm_bist {
        set advance_aim  1.3
        set advance_slow 1.0
        set advance_fast 0.4
    }
    RM_IHPSG13_1P_1024x64_c2_bm_bist {
        set advance_aim  1.6
        set advance_slow 1.3
        set advance_fast 0.5
    }
    default {
        error "no clock advance is set for $::env(MACRO_MASTER)"
    }
}

proc clock_fanout {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Mean late arrival, which with the slow and fast corners loaded is the slow corner's
proc late_arrival {pins} {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder turns a latency on a clock pin into skew: the registers are delayed behind the taps
# of the macros
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::env(MACRO_MASTER)" *] -filter "name == A_CLK"]
set_clock_latency -$advance_aim $macro_clocks

clock_tree_synthesis \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew             $::env(CTS_MAX_SKEW) \
    -latency_as_skew

report_cts -out_file $flow_dir/reports/cts.rpt

# ----------------------------------------------------------------------------
# Leaves for the late changes
# ----------------------------------------------------------------------------

# The leaves that clock the butterflies' result registers and the status flags keep room for the two flops
# of the late changes. The sinks of a parent's leaves that have too many are dealt out again, by location,
# to as many leaves of the same cell as they need, all on the same parent. A parent that is full is split
# first: a copy of its driver takes the eastern half of its loads, and so on up the tree where needed, so
# every new cell keeps the level of the cell that it copies.
proc eco_flop {name} {
    foreach pattern $::env(ECO_LEAF_FLOPS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc room {net} {
    expr {$::env(CTS_CLUSTER_SIZE) - [clock_fanout $net]}
}

proc make_room {net} {
    global block
    if {[room $net] > 0} {
        return
    }
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        error "clock net [$net getName] is full and its driver [$driver getName] is no buffer"
    }
    set upper [[$driver findITerm A] getNet]
    make_room $upper

    set copy     [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split_$::split_drivers]
    set copy_net [odb::dbNet_create $block [$net getName]_split_$::split_drivers]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $upper
    [$copy getITerm [[$driver getFirstOutput] getMTerm]] connect $copy_net

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    set moved [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
    foreach load $moved {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    $copy setLocation \
        [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 1 }]] / double([llength $moved]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 2 }]] / double([llength $moved]))}]
    $copy setPlacementStatus PLACED
    incr ::split_drivers
}

set eco_leaves [dict create]
foreach inst [$block getInsts] {
    if {[eco_flop [$inst getName]]} {
        dict lappend eco_leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]
    }
}
if {![dict size $eco_leaves]} {
    error "no flop matches ECO_LEAF_FLOPS"
}

set limit [expr {$::env(ECO_LEAF_SINKS)}]
set parents [dict create]
dict for {name flops} $eco_leaves {
    set leaf [$block findNet $name]
    if {[clock_fanout $leaf] > $limit} {
        set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
        dict lappend parents [$parent getName] $leaf
    }
}

set added 0
set split_drivers 0
dict for {parent_name leaves} $parents {
    set parent  [$block findNet $parent_name]
    set drivers [lmap leaf $leaves { [$leaf getFirstOutput] getInst }]
    set master  [[lindex $drivers 0] getMaster]
    set sinks {}
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
    }
    set count [expr {([llength $sinks] + $limit - 1) / $limit}]

    # Sinks are dealt out in order of x, so each leaf takes a strip of its parent's area
    set sinks [lsort -real -index 1 $sinks]
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {$group * [llength $sinks] / $count}]
        set last  [expr {($group + 1) * [llength $sinks] / $count - 1}]
        set members [lrange $sinks $first $last]
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $members { lindex $sink 2 }]] / double([llength $members]))}]

        if {$group < [llength $drivers]} {
            set driver [lindex $drivers $group]
            set net    [lindex $leaves $group]
        } else {
            make_room $parent
            set driver [odb::dbInst_create $block $master [[lindex $drivers 0] getName]_eco_$group]
            set net    [odb::dbNet_create $block [[lindex $leaves 0] getName]_eco_$group]
            $net setSigType CLOCK
            [$driver findITerm A] connect $parent
            [$driver getITerm [[[lindex $drivers 0] getFirstOutput] getMTerm]] connect $net
            incr added
        }
        foreach sink $members {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
    }
}
puts "eco leaves: [dict size $eco_leaves] leaves hold the flops of the late changes, $added leaf buffers added, $split_drivers full drivers split"

# ----------------------------------------------------------------------------
# Register clock root delay
# ----------------------------------------------------------------------------

# The crossing registers of both clocks, from the register paths between them
proc crossing_clock_pins {} {
    set pins {clk {} axil_clk {}}
    foreach {from to} {clk axil_clk axil_clk clk} {
        foreach side {max min} {
            foreach path [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set start [get_property $path startpoint]
                if {[get_property $start is_port]} {
                    continue
                }
                foreach {clock end} [list $from $start $to [get_property $path endpoint]] {
                    set clock_pin [get_pins -quiet [get_full_name [$end instance]]/CLK]
                    if {$clock_pin ne ""} {
                        dict lappend pins $clock [get_full_name $clock_pin]
                    }
                }
            }
        }
    }
    dict map {clock names} $pins { get_pins [lsort -unique $names] }
}

# axil_clk gets a chain of the buffer that the clk trunk uses most, between its port and its tree, so that
# it reaches its crossing registers when clk does, and follows clk across corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set trunk_masters [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* $master]} {
        continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {[string match *_clk [$output getName]] && ![string match *leaf* [$output getName]]} {
        dict incr trunk_masters $master
    }
}
set delay_master [lindex [lsort -integer -stride 2 -index 1 -decreasing $trunk_masters] 0]
puts "axil_clk root delay: clk trunk buffers $trunk_masters, chain of $delay_master"

set crossing   [crossing_clock_pins]
set core_time  [late_arrival [dict get $crossing clk]]
set gap        [expr {$core_time - [late_arrival [dict get $crossing axil_clk]]}]
set port_net   [[$block findBTerm axil_clk] getNet]
set port_box   [[lindex [[$block findBTerm axil_clk] getBPins] 0] getBBox]
set stages     0
set stage_time 0.0
while {$gap > $stage_time / 2} {
    if {[incr stages] > 64} {
        error "axil_clk root delay: clk still $gap ns later after 64 stages"
    }
    set stage [insert_buffer -buffer_cell $delay_master -net [$port_net getName] \
        -buffer_name axil_clk_root_delay -net_name axil_clk_root_delay \
        -location [list [expr {[microns [$port_box xMax]] + 6.0 * $stages}] [microns [$port_box yMin]]]]
    set_dont_touch [get_full_name $stage]
    estimate_parasitics -placement
    set next_gap   [expr {$core_time - [late_arrival [dict get $crossing axil_clk]]}]
    set stage_time [expr {$gap - $next_gap}]
    set gap        $next_gap
}
puts [format "axil_clk root delay: %d stages of %s, %.3f ns from clk at the %d and %d crossing registers" \
    $stages $delay_master $gap [llength [dict get $crossing clk]] [llength [dict get $crossing axil_clk]]]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers once the tree stands
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design -cap_margin $::env(REPAIR_CAP_MARGIN) -slew_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -setup -hold \
    -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $flow_dir/reports/cts_placement.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Clock nets keep the fanout limit, macro clock pins included
set nets   [lmap port {clk axil_clk} { [$block findBTerm $port] getNet }]
set widest 0
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set widest [expr {max($widest, [clock_fanout $net])}]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|inv_|slgcp)} $master]} {
            lappend nets [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
}
puts "clock nets: the widest drives $widest pins"
if {$widest > $::env(CTS_CLUSTER_SIZE)} {
    error "a clock net drives $widest pins, more than $::env(CTS_CLUSTER_SIZE)"
}

# Leaves of the late changes
dict for {name flops} $eco_leaves {
    foreach flop $flops {
        set leaf [[[$block findInst $flop] findITerm CLK] getNet]
        if {[clock_fanout $leaf] > $limit} {
            error "flop $flop sits on the clock leaf [$leaf getName] of [clock_fanout $leaf] sinks"
        }
    }
}

# Advance of the macro clock pins over the earliest register of their clock, at each corner
proc corner_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set register_clocks {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne $::env(MACRO_MASTER)} {
        lappend register_clocks $pin
    }
}
foreach {corner least} [list slow $advance_slow fast $advance_fast] {
    set first_register [tcl::mathfunc::min {*}[lmap pin $register_clocks { corner_arrival $pin $corner }]]
    set last_macro     [tcl::mathfunc::max {*}[lmap pin $macro_clocks { corner_arrival $pin $corner }]]
    set advance        [expr {$first_register - $last_macro}]
    puts [format "macro clock advance at %s: %.3f ns (least %.1f)" $corner $advance $least]
    if {$advance < $least} {
        error "the macro clock pins run only $advance ns ahead of the registers at $corner"
    }
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_units

save_stage 4_1_cts
