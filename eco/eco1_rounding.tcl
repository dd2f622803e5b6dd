# ----------------------------------------------------------------------------
# eco1_rounding.tcl    ECO 1: round half to even in the stage shift
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/corners.tcl
source eco/eco_lib.tcl

eco_start $::env(ECO_START_DB)

# Half to even adds z[0] & z[1] where half up added z[0]. The rounding logic sees z[0] only through the
# low sum bit, so that bit's loads take low & (next | ~shift) in its place: with the shift, the carry and
# the kept bit then follow half to even, and without it the bit passes unchanged. The carry out of the
# low bit is the same under both rules, so nothing beyond the low bit changes.
set shift_tree [polarity_tree [register_output u_fft.u_ctrl.pipe_shift\[6\]]]

foreach butterfly {0 1} {
    set site rounding_$butterfly
    foreach part {sum_a_real sum_a_imag sum_b_real sum_b_imag} {
        set prefix u_fft.g_butterfly\[$butterfly\].u_butterfly.$part
        set low  [register_output $prefix\[0\]]
        set next [register_output $prefix\[1\]]

        # The stage shift from the net of its buffer tree nearest the low bit's register that has room for
        # another load, in either polarity
        lassign [[[$low getFirstOutput] getInst] getLocation] low_x low_y
        set shift {}
        dict for {tree_name entry} $shift_tree {
            lassign $entry tree_net polarity
            set sinks [expr {[llength [$tree_net getITerms]] - 1}]
            if {$sinks >= $::env(ECO_LEAF_LIMIT)} {
                continue
            }
            lassign [[[$tree_net getFirstOutput] getInst] getLocation] x y
            lappend shift [list $tree_net $polarity [expr {abs($x - $low_x) + abs($y - $low_y)}]]
        }
        if {$shift eq {}} {
            error "eco: no net of the stage shift has room for another load"
        }
        lassign [lindex [lsort -integer -index 2 $shift] 0] shift inverted

        set name    eco1_${butterfly}_$part
        set rounded [eco_net ${name}_low]
        set moved   [move_loads $low $rounded]

        # One part of each butterfly is built from the spare gates beside its rounding stage
        set inverter [take_spare $site sg13g2_inv_1]
        if {$inverter ne "NULL" && !$inverted} {
            set next_low    [eco_net ${name}_next_low]
            set either      [eco_net ${name}_either]
            set rounded_low [eco_net ${name}_rounded_low]
            use_spare $inverter [list A $next Y $next_low]
            use_spare [take_spare $site sg13g2_nand2_1] [list A $next_low B $shift Y $either]
            use_spare [take_spare $site sg13g2_nand2_1] [list A $low B $either Y $rounded_low]
            use_spare [take_spare $site sg13g2_inv_2] [list A $rounded_low Y $rounded]
        } elseif {$inverter ne "NULL"} {
            set neither [eco_net ${name}_neither]
            set low_low [eco_net ${name}_low_low]
            use_spare [take_spare $site sg13g2_nor2_1] [list A $next B $shift Y $neither]
            use_spare $inverter [list A $low Y $low_low]
            use_spare [take_spare $site sg13g2_nor2_1] [list A $low_low B $neither Y $rounded]
        } elseif {!$inverted} {
            set either [eco_net ${name}_either]
            eco_cell ${name}_nand sg13g2_nand2b_1 [list A_N $next B $shift Y $either]
            eco_cell ${name}_and  sg13g2_and2_1   [list A $low B $either X $rounded]
        } else {
            set either [eco_net ${name}_either]
            eco_cell ${name}_or  sg13g2_or2_1  [list A $next B $shift X $either]
            eco_cell ${name}_and sg13g2_and2_1 [list A $low B $either X $rounded]
        }
        puts "eco: [plain_name [$low getName]]: $moved loads moved to [$rounded getName]"
    }
}

fix_fanout eco1 $::env(ECO_LEAF_LIMIT) sg13g2_buf_2
eco_finish eco1_rounding
write_chain_report $::env(ECO_START_CHAINS)
