# times in ps, loads in fF
set clk_period 833.33
set hclk_period 4000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# test controls are low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only, so their arcs take 10%
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# compute clock ports
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -max 355 [get_ports code_in*]
set_input_delay {*}$compute -min 0 [get_ports code_in*]
set_output_delay {*}$compute -max 310 [get_ports code_out*]
set_output_delay {*}$compute -min 0 [get_ports code_out*]
set_input_delay {*}$compute -max 445 [get_ports {obs_* frame_strobe}]
set_input_delay {*}$compute -min 0 [get_ports {obs_* frame_strobe}]

# fabric clock ports
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# scan ports: chains 0 to 15 and 17 run on clk, chain 16 on hclk
set compute_scan_in {}
set compute_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 17} {
    lappend compute_scan_in [get_ports "scan_in\[$chain\]"]
    lappend compute_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$compute -max 445 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 310 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# crossings
# Every crossing is a toggle handshake or a two-register synchroniser whose
# data is held until the other side has taken it. One compute period keeps
# the held data ahead of the toggle that announces it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
# the clocks are asynchronous, so no hold relation holds across a crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous resets
# Each reset pin feeds its two-register synchroniser and, through the
# test_mode bypass that timing does not rule out, the reset logic of its
# registers. Neither path has a clock, so both are bounded by one compute
# period with no hold relation.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] $clk_period
set_false_path -hold -from [get_ports {rst_n hresetn}]
