# ----------------------------------------------------------------------------
# settings.mk    Floorplan, grid and placement settings of afft
# ----------------------------------------------------------------------------

# Each stage script reads these from its environment; scripts/check_floorplan.py reads this file.
# Lengths in um.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN            = afft
# Views of the kit as the flow's platform holds them; sign-off reads the layout with these LEF files
export KIT_VIEWS         = $(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's copy of the macro Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF; the kit's own
# copy, as sign-off reads it, gives 0.064 pF
export MACRO_LIBERTY     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export SITE              = CoreSite
export MACRO_MASTER      = RM_IHPSG13_1P_512x64_c2_bm_bist
# Half and column of each macro, read from its instance path
export MACRO_PATTERN     = u_corner_turn[.]u_sram_h([01])_c([0-3])[.]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# First synthesis: 1,928,860 um2 with the eight macros (728,041 of cells). At 45 % that gives a core of
# 4.29 mm2, 3:1, snapped to 7,466 sites by 316 rows.
export TARGET_UTILIZATION = 45
export UTILIZATION_BAND   = 3
export CORE_WIDTH         = 3583.68
export CORE_HEIGHT        = 1194.48
# 42 sites and 6 rows
export CORE_MARGIN_X      = 20.16
export CORE_MARGIN_Y      = 22.68

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Half 0 lies along the north edge in R0 and half 1 along the south edge in MX, both with their pin edge
# towards the central band. Columns 0 to 3 run west to east, with the gap between columns 1 and 2.
export MACRO_COLUMNS      = 4
# West edge of each column; empty centres the row with the gap between columns 1 and 2
export MACRO_COLUMN_X     =
export MACRO_NORTH_ORIENT = R0
export MACRO_SOUTH_ORIENT = MX
export MACRO_GAP          = 200.16
export MACRO_SPACING      = 9.6
# Keep-out on the pin edge, and on the other edges
export MACRO_HALO_PIN     = 24.0
export MACRO_HALO_SIDE    = 9.6
# The flops that capture a macro's read data stay in a strip of four rows just outside its pin-edge keep-out
export CAPTURE_DEPTH      = 15.12

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL   = Metal4
export PINS_NORTH = s_axis_tdata[*] s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser[*]
export PINS_SOUTH = m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser[*]
export PINS_WEST  = clk axil_clk rst_n axil_rst_n s_axil_* irq scan_*

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export SIGNAL_LAYER_MIN   = Metal1
export SIGNAL_LAYER_MAX   = Metal5
export ROUTE_LAYER_MIN    = Metal2
# Share of each layer's tracks that global routing leaves to detailed routing
export ROUTE_ADJUSTMENTS  = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Worst setup miss on the global routes, in ns, with which detailed routing still starts
export ROUTE_SETUP_LIMIT  = 0.1
export ANTENNA_CELL       = sg13g2_antennanp
export ANTENNA_MARGIN     = 10
export FILL_CELLS         = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# The macro's layout holds placeholder cells with no shapes
export GDS_ALLOW_EMPTY    = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
export SUPPLY_LAYER_TOP   = TopMetal1
export FORBIDDEN_LAYERS   = TopMetal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export RAIL_WIDTH         = 0.44
export STRAP_TOP_WIDTH    = 2.2
export STRAP_TOP_PITCH    = 75.6
export STRAP_TOP_OFFSET   = 13.6
# Metal5 pairs over the macros; the first VDD strap of each lies in the 38.8 um VDD! band at the pin edge
export STRAP_MACRO_WIDTH  = 2.0
export STRAP_MACRO_SPACE  = 2.0
export STRAP_MACRO_PITCH  = 40.0
export STRAP_MACRO_OFFSET_R0 = 15.0
export STRAP_MACRO_OFFSET_MX = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_FLOPS   = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_ENABLE  = scan_en
# The reset synchronizers stay out of the chains
export SCAN_EXCLUDE = u_reset_core.* u_reset_axil.*
# Clock of each chain, chain 0 first; chains of one clock share its flops in equal parts
export SCAN_CHAIN_CLOCKS  = axil_clk clk clk clk clk clk clk clk
export SCAN_ENABLE_FANOUT = 8

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Liberty of the cells and of the macro at each corner, as sign-off reads them; the stages from the clock
# tree on repair setup and hold at REPAIR_CORNERS
export CORNER_CELLS   = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
export CORNER_MACROS  = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m55C
export REPAIR_CORNERS = slow fast

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock nets too. Times in ns.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW     = 0.15
export SETUP_MARGIN     = 0.1
# Share of the capacitance and slew limits kept free by repair, in percent
export REPAIR_CAP_MARGIN  = 15
export REPAIR_SLEW_MARGIN = 15
# Hold into the macros' inputs needs a margin that the wires after placement do not eat
export HOLD_MARGIN      = 0.1
# Clock leaves of the butterflies' rounding registers and of the clk status flags keep room for the flops
# of the late changes
export ECO_LEAF_FLOPS   = u_fft.g_butterfly*.u_butterfly.result_* u_fft.g_butterfly*.u_butterfly.saturation* u_regs.done_flag* u_regs.error_flag* u_regs.busy_flag* u_regs.done_clear_previous* u_regs.error_clear_previous*
export ECO_LEAF_SINKS   = 6

# ----------------------------------------------------------------------------
# Legalization before routing
# ----------------------------------------------------------------------------

# Cells that keep a free site on their right from the legalization before global routing on
export PADDED_CELLS     = sg13g2_mux4_1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A set of gates at each site, around the middle of the registers that the patterns name (separated by
# commas): the two butterflies' rounding stages, and the clk status flags with the read data registers that
# a change of a status bit rewires
export SPARE_SITES      = rounding_0:u_fft.g_butterfly*0*.u_butterfly.result_* rounding_1:u_fft.g_butterfly*1*.u_butterfly.result_* status:u_regs.*_flag*,u_regs.s_axil_rdata*
export SPARE_CELLS      = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_tiehi
export SPARE_TIE        = sg13g2_tielo
export SPARE_TIE_FANOUT = 6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.62
export PLACE_SEED         = 1
export DONT_USE_CELLS     = sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_2
