# ----------------------------------------------------------------------------
# afft_150_clocks.sdc    Clock periods of the 150 MHz speed grade afft_150
# ----------------------------------------------------------------------------

# The only place that gives the speed grade's periods, in ns. The grade's mode files and its budgets read
# them, and the grade's design description and bench period are made from this file.
set clk_period      6.666
set axil_clk_period 13.332
set shift_period    40.0
