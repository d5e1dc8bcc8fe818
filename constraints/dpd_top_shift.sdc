# times in ps, loads in fF
set shift_period 10000
set tester_delay 2000

# clocks: both ports run at the tester's shift rate
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# scan shift: the reset synchronisers are bypassed and every scan flop takes
# its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# compute clock ports, the compute reset and chains 0 to 15 and 17
set compute [at_mean_arrival clk]
set compute_inputs [get_ports {code_in* obs_* frame_strobe rst_n}]
set compute_outputs [get_ports code_out*]
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 17} {
    lappend compute_inputs [get_ports "scan_in\[$chain\]"]
    lappend compute_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$compute -max $tester_delay $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max $tester_delay $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# fabric clock ports, the fabric reset and chain 16
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn scan_in[16]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq scan_out[16]}]
set_input_delay {*}$fabric -max $tester_delay $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $tester_delay $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# crossings
# No chain crosses between the clocks. The functional crossings keep the bound
# of functional operation, since the handshakes hold their data until the
# other side has taken it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 833.33
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 833.33
# In shift the bypass takes each reset pin straight to the other domain's
# synchroniser of that reset. The pin already spends the tester's delay, so its
# bound is that delay plus the functional crossing bound.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk] [expr {$tester_delay + 833.33}]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] [expr {$tester_delay + 833.33}]
# the tester's two clocks are taken as unrelated, so no hold relation holds across a crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
