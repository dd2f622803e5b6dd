# ----------------------------------------------------------------------------
# afft_narrow_settings.mk    Settings of the narrow-slot derivative afft_narrow that differ from the base's
# ----------------------------------------------------------------------------

# Read after flow/settings.mk by the derivative's flow (narrow/narrow.mk). The clocks, constraints, grid
# layers, widths and pitches, macros, keep-outs and read capture strips are the base's; only what the
# narrower outline asks for differs here.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The released frozen area of 1,930,440 um2 (cells and macros) at 60 % in a core of the released width,
# 3583.68 um, needs 897.79 um of height, 237.5 rows of 3.78 um: the core takes 238 rows, 899.64 um, and
# starts at 59.88 %. With the released margins of 42 sites and 6 rows the die is 3624.00 x 945.00 um,
# 3,424,680 um2. The macro rows stay on the core's north and south edges, so they come 294.84 um closer
# and leave 516.96 um between their pin edges.
export TARGET_UTILIZATION = 60
export CORE_HEIGHT        = 899.64

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The north and south pins keep their released shapes (north ones on the lower north edge), and the 129
# west pins their released order, every 3.36 um (eight Metal3 tracks) over the band between the macro
# keep-outs, from 238.02 to 706.98 um. make narrow-pins writes the table again from ECO 3's routed DEF.
export PIN_PLACES     = narrow/afft_narrow_pins.txt
export PIN_WEST_BAND  = 238.02 706.98
export PIN_WEST_PITCH = 3.36

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Sites on a grid laid out for the narrow band take the place of the base's three planned sites. Columns
# every 430 um from the centre, as in the speed grade, put one column in the column gap and one in each
# band end. Rows every 235 um, moved half a pitch north of the centre, fall at 120, 355, 590 and 825 um:
# the middle two cross the band and the outer two lie in the gap and the band ends, between the macros.
# That gives 24 sites of 20 cells each, with the farthest row point about 244 um from a site.
export SPARE_SITES      =
export SPARE_PITCH_X    = 430
export SPARE_PITCH_Y    = 235
export SPARE_OFFSET_Y   = 117.5
export SPARE_REACH      = 300
export SPARE_CELLS      = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21o_1 sg13g2_tiehi
# The flop of each site is a scan flop on a clk chain, with its data input tied low and its reset tied high
export SPARE_FLOP       = sg13g2_sdfrbpq_1
export SPARE_FLOP_CLOCK = clk
export SPARE_TIE_HIGH   = sg13g2_tiehi

# The layout met no output pin that the base's padded cells guard, and is kept as signed off (run 41)
export PADDED_CELLS     =

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off times the slow corner at 1.12 times the extraction rules' capacitance, so the base's margin of
# 15 % leaves about 3 % for routes longer than the estimate that the repair sees. The long nets across
# this outline's narrower band need more: one inverter's two-load net, under 255 fF at global route, came
# out of the router at 279.8 fF and read 312.3 fF against the 300 fF limit at slow. With 25 % the repair
# keeps such a net under 225 fF, which leaves 19 % for the router before the limit.
export REPAIR_CAP_MARGIN = 25
