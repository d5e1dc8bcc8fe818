# Synthesis times the tile's logic against the functional constraints. The
# lane and hop ports are flop to pin, with no logic between but a port buffer,
# so their budgets rest on where the layout fixes those registers and on the
# clock tree's arrival there, which synthesis cannot see. Timed in synthesis,
# they read as a missed clock and the datapath was built 1.5% larger, past
# the starting utilisation. Their delays are therefore zero here only; layout
# and sign-off time them with the functional constraints. The load bus, the
# control inputs and the strap feed logic and keep their budgets.
source [file join [file dirname [info script]] dpd_tile_func.sdc]

set registered_inputs [get_ports {hist_in* wrap_in* capt_in* scan_in* scan_en_in}]
set registered_outputs [get_ports {hist_out* wrap_out* capt_out* coef_out* ctrl_out* scan_out* scan_en_out}]
set_input_delay 0 -clock clk $registered_inputs
set_output_delay 0 -clock clk $registered_outputs
