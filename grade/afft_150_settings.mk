# ----------------------------------------------------------------------------
# afft_150_settings.mk    Settings of the 150 MHz speed grade afft_150 that differ from the base's
# ----------------------------------------------------------------------------

# Read after flow/settings.mk by the grade's flow (grade/grade.mk). The outline, macros, pins, grid and
# layers are the base's, so that the grade drops into the released slot.

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Sites on a grid across the logic band take the place of the base's three planned sites. The grid is
# centred on the core, and points that lie in no row are dropped. Columns every 430 um from the centre put
# one column in the column gap and one in each band end, and rows at 290, 620 and 950 um keep the ends of
# those full-height strips within reach. The farthest point of any row is then 280 um from a site, at the
# south-west corner of the gap, inside the 300 um reach. That gives 9 by 3 sites of 20 cells each.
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
# Clock tree and repair
# ----------------------------------------------------------------------------

# Repair keeps 0.4 ns of setup in hand, so that the grade's slack also covers the capacitance of the SoC's
# metal fill, which the block does not carry
export SETUP_MARGIN     = 0.4

# ----------------------------------------------------------------------------
# Read capture
# ----------------------------------------------------------------------------

# The read data are taken two cycles after the access, through the capture flops' load enable, so the
# flops need not stand in a strip at the pin edge. The enable and the repair's inverters take up to four levels.
export CAPTURE_CYCLES      = 2
export CAPTURE_LOGIC_DEPTH = 4

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin takes its released shape, so that the grade's abstract equals the released revisions'.
# make grade-pins writes the table again from ECO 3's routed DEF.
export PIN_PLACES = grade/afft_150_pins.txt

# The layout met no output pin that the base's padded cells guard, and is kept as signed off (run 41)
export PADDED_CELLS     =
