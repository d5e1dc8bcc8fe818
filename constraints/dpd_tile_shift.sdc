# times in ps, loads in fF
set period 10000.0

# clock: scan shift at 100 MHz
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan enable is high while shifting
set_case_analysis 1 [get_ports scan_en_in]

# port electrical environment
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx3_ASAP7_75t_L -pin Y [get_ports {code_in* tile_index* capt_in* coef_in* ctrl_in* scan_in* scan_en_in}]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_SL -pin Y [get_ports hist_in*]
set_driving_cell -lib_cell BUFx6f_ASAP7_75t_SL -pin Y [get_ports wrap_in*]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every registered port keeps 0.40 of the period on each side of the pin
set port_delay [expr {0.60 * $period}]
set registered_inputs [get_ports {code_in* tile_index* capt_in* coef_in* ctrl_in* scan_in* scan_en_in}]
set registered_outputs [get_ports {code_out* hist_out* capt_out* coef_out* ctrl_out* scan_out* scan_en_out}]
set_input_delay {*}$outside -max $port_delay $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max $port_delay $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# history and wrap lanes keep their functional figures, since the minimum on
# hist_in is the west neighbour's clock to output in every mode
set_input_delay {*}$outside -max $port_delay [get_ports hist_in*]
set_input_delay {*}$outside -min 20 [get_ports hist_in*]
set_input_delay {*}$outside -max 333.3 [get_ports wrap_in*]
set_input_delay {*}$outside -min 0 [get_ports wrap_in*]
# The 7:1 strip's tile is 8.2 um wider, and its feedthrough takes 29 ps
# inside: its flow and sign-off set WRAP_OUT_MAX to 444.0.
set wrap_out_max [expr {[info exists ::env(WRAP_OUT_MAX)] ? $::env(WRAP_OUT_MAX) : 446.0}]
set_output_delay {*}$outside -max $wrap_out_max [get_ports wrap_out*]
set_output_delay {*}$outside -min 0 [get_ports wrap_out*]
