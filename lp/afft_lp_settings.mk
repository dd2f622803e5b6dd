# ----------------------------------------------------------------------------
# afft_lp_settings.mk    Settings of the low-power stepping afft_lp
# ----------------------------------------------------------------------------

# Read after flow/settings.mk by the stepping's flow (lp/lp.mk). The outline, macros, pins, grid, layers and
# margins are the base's, so that the stepping drops into the released slot.

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# As the speed grade, which is also a new layout in this slot: sites on a grid across the logic band, centred
# on the core, with points that lie in no row dropped. Columns every 430 um and rows at 290, 620 and 950 um
# leave no row farther than 280 um from a site, inside the 300 um reach, so 9 by 3 sites of 20 cells each.
export SPARE_SITES      =
export SPARE_PITCH_X    = 430
export SPARE_PITCH_Y    = 330
export SPARE_REACH      = 300
export SPARE_CELLS      = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21o_1 sg13g2_tiehi
# The flop of each site is a scan flop on a clk chain, with its data input tied low and its reset tied high
export SPARE_FLOP       = sg13g2_sdfrbpq_1
export SPARE_FLOP_CLOCK = clk
export SPARE_TIE_HIGH   = sg13g2_tiehi

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin takes its released shape, so that the stepping's abstract equals ECO 3's. make lp-pins
# writes the table again from ECO 3's routed DEF.
export PIN_PLACES = lp/afft_lp_pins.txt

# The layout met no output pin that the base's padded cells guard, and is kept as signed off (run 41)
export PADDED_CELLS     =
