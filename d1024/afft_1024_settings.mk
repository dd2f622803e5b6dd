# ----------------------------------------------------------------------------
# afft_1024_settings.mk    Settings of the 1024-word derivative afft_1024
# ----------------------------------------------------------------------------

# Read after flow/settings.mk by the derivative's flow (d1024/d1024.mk). The clocks, constraints, grid layers,
# widths and pitches, keep-outs and read capture strips are the base's; what the four 1024-word macros and the
# shorter strip ask for differs here.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The released frozen area of 729,620 um2 of cells with the four macros, 1,785,405 um2, at 45 % in a core of
# the released height needs 3321.60 um of width (6,920 sites). With the released margins the die is
# 3361.92 x 1239.84 um, 4,168,243 um2. The west edge stays and the east edge moves in by 262.08 um.
export CORE_WIDTH = 3321.60

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Two columns of two macros at the ends of the strip. Column 0 starts 300 um in from the west edge, which
# leaves the register file room between the west pins and the macros; column 1 ends at the east core edge.
# Half 0 stays north in R0 and half 1 south in MX, with their pin edges facing across the 521.56 um band.
export MACRO_MASTER   = RM_IHPSG13_1P_1024x64_c2_bm_bist
export MACRO_PATTERN  = u_corner_turn[.]u_sram_h([01])_c([01])[.]
export MACRO_COLUMNS  = 2
export MACRO_COLUMN_X = 300.00 2556.96

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin takes its released shape: the west pins their y, the north and south stream pins their
# x. The west pins stay in the released band between 238.02 and 1001.82 um, west of column 0. make
# d1024-pins writes the table again from the stepping's routed DEF.
export PIN_PLACES    = d1024/afft_1024_pins.txt
export PIN_WEST_BAND = 238.02 1001.82

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Sites on a grid laid out for this outline. Columns every 400 um from x = 30 um put one column in the west
# strip, four across the middle (1230 to 2430 um) and two over each macro column's band. Rows every 320 um
# from y = 139.92 um put two rows in the band (459.92 and 779.92 um) and one in each end of the middle and
# the west strip. Grid points over the macros are dropped, which leaves 28 sites of 20 cells each, and no
# row point is farther than about 290 um from a site.
export SPARE_SITES      =
export SPARE_PITCH_X    = 400
export SPARE_OFFSET_X   = -50.96
export SPARE_PITCH_Y    = 320
export SPARE_OFFSET_Y   = 160
export SPARE_REACH      = 300
export SPARE_CELLS      = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21o_1 sg13g2_tiehi
# The flop of each site is a scan flop on a clk chain, with its data input tied low and its reset tied high
export SPARE_FLOP       = sg13g2_sdfrbpq_1
export SPARE_FLOP_CLOCK = clk
export SPARE_TIE_HIGH   = sg13g2_tiehi

# The layout met no output pin that the base's padded cells guard, and is kept as signed off (run 41)
export PADDED_CELLS     =
