# ----------------------------------------------------------------------------
# afft_150_exceptions.sdc    Timing exceptions of the 150 MHz speed grade afft_150, functional clocks
# ----------------------------------------------------------------------------

# The functional and layout mode files source this file after the common one; the shift mode does not.

# The macro's read access takes longer than a 150 MHz cycle, so no macro is accessed on two consecutive clk
# cycles, and the capture flops at the pin edges load a macro's read data only from the settle stage, at the
# second clk edge after the access or later, with no access of that macro in between (datasheet, Section 17.2).
# The check make sram-cycle-check asserts both on every bench run; on the one-cycle read schedule it fails.
set_multicycle_path 2 -setup -from [get_cells {u_corner_turn.u_sram_h*_c*.u_macro}]
# The data of the next access may reach the capture flops at the edge that takes the word, so hold stays
# checked at the launching edge, as for a one-cycle path
set_multicycle_path 1 -hold  -from [get_cells {u_corner_turn.u_sram_h*_c*.u_macro}]
