# times in ps, loads in fF
set period 833.33

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en_in]

# port electrical environment
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx3_ASAP7_75t_L -pin Y [get_ports {code_in* tile_index* capt_in* coef_in* ctrl_in* scan_in* scan_en_in}]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_SL -pin Y [get_ports hist_in*]
set_driving_cell -lib_cell BUFx6f_ASAP7_75t_SL -pin Y [get_ports wrap_in*]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# neighbour hops, and the strap, which the top ties: 0.40 of the period on each side of the pin
set hop_delay [expr {0.60 * $period}]
set hop_inputs [get_ports {capt_in* coef_in* ctrl_in* scan_in* scan_en_in tile_index*}]
set hop_outputs [get_ports {capt_out* coef_out* ctrl_out* scan_out* scan_en_out}]
set_input_delay {*}$outside -max $hop_delay $hop_inputs
set_input_delay {*}$outside -min 0 $hop_inputs
set_output_delay {*}$outside -max $hop_delay $hop_outputs
set_output_delay {*}$outside -min 0 $hop_outputs

# History and wrap lanes carry the wrap path at the row's ends, so they take its
# segment budgets rather than the hop split. Each figure is the delay outside
# the tile: hist_out 833.3 - 27 - 69 - 40, hist_in 833.3 - 27 - 25 - 40 with the
# west neighbour's clock to output at the fast corner as its minimum, wrap_in
# 0.40 of the period, and wrap_out what is left after 27 ps inside and the
# uncertainty. Both lane ports count from the same register, so the one-cycle
# check itself holds the feedthrough to 27 ps.
set_output_delay {*}$outside -max 697.3 [get_ports hist_out*]
set_output_delay {*}$outside -min 0 [get_ports hist_out*]
set_input_delay {*}$outside -max 741.3 [get_ports hist_in*]
set_input_delay {*}$outside -min 20 [get_ports hist_in*]
set_input_delay {*}$outside -max 333.3 [get_ports wrap_in*]
set_input_delay {*}$outside -min 0 [get_ports wrap_in*]
# The 7:1 strip's tile is 8.2 um wider, and its feedthrough takes 29 ps
# inside: its flow and sign-off set WRAP_OUT_MAX to 444.0.
set wrap_out_max [expr {[info exists ::env(WRAP_OUT_MAX)] ? $::env(WRAP_OUT_MAX) : 446.0}]
set_output_delay {*}$outside -max $wrap_out_max [get_ports wrap_out*]
set_output_delay {*}$outside -min 0 [get_ports wrap_out*]

# codes: the top's port budgets plus 20 ps of wire over the margin
set_input_delay {*}$outside -max 375 [get_ports code_in*]
set_input_delay {*}$outside -min 0 [get_ports code_in*]
set_output_delay {*}$outside -max 330 [get_ports code_out*]
set_output_delay {*}$outside -min 0 [get_ports code_out*]
