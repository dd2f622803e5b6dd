# ----------------------------------------------------------------------------
# eco4_functions.txt    Functions that ECO 4 taps in the netlist
# ----------------------------------------------------------------------------

# Each line names a function of registers and ports in braces that a net of the derivative's routed
# netlist must carry, found by scripts/eco_nets.py
beat_keep     = {u_input.beat_loaded} & ~({u_input.hunting} & ~{u_input.beat_user})
last_wrong    = {u_input.beat_last} ^ ({u_input.beat_count[9:0]} == 1023)
last_position = {u_input.beat_count[9:0]} == 1023
beat_last     = {u_input.beat_last}
error_clear   = {u_regs.error_clear_strobe} & ~{u_regs.error_clear_previous}
status_select = {s_axil_araddr[11:2]} == 3
id_select     = {s_axil_araddr[11:2]} == 4
read_ready    = {u_regs.read_ready}
