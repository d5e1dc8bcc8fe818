# times in ps, loads in fF
set period 888.89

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

# history lanes carry the wrap: 25 ps of wire past the launch register's
# 69 ps clock-to-output, and 25 ps from the pin to the 21 ps setup of W1 and W2,
# each under the late derate. The uncertainty is handed back because the wrap
# path counts it once, in the capturing tile.
set hist_out_delay [expr {$period - 27 - (69 + 25) * 1.05}]
set hist_in_delay [expr {$period - 27 - 21 - 25 * 1.05}]
set_output_delay {*}$outside -max $hist_out_delay [get_ports hist_out*]
set_output_delay {*}$outside -min 0 [get_ports hist_out*]
set_input_delay {*}$outside -max $hist_in_delay [get_ports hist_in*]
set_input_delay {*}$outside -min 0 [get_ports hist_in*]

# codes: the top's port budgets plus its port buffer and the short wire over the margin
set top_wire 20
set_input_delay {*}$outside -max [expr {355 + $top_wire}] [get_ports code_in*]
set_input_delay {*}$outside -min 0 [get_ports code_in*]
set_output_delay {*}$outside -max [expr {310 + $top_wire}] [get_ports code_out*]
set_output_delay {*}$outside -min 0 [get_ports code_out*]

# wrap lanes
set_input_delay {*}$outside 0 [get_ports wrap_in*]
set_output_delay {*}$outside 0 [get_ports wrap_out*]
# Each lane is a buffered feedthrough with 30 ps of the one-cycle wrap budget in
# every tile, so the bound replaces the single-cycle check. The clock's
# uncertainty, which the bound would also take, is handed back: the wrap path
# counts it once, at its capture in tile 0.
set_max_delay [expr {30 + 27}] -from [get_ports wrap_in*] -to [get_ports wrap_out*]
