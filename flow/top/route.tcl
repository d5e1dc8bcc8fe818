source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] measure.tcl]
set_thread_count $threads

read_top_lefs
read_top_corners {SS FF}
read_db $build/cts/$top.odb
set ::clock_tree_built 1
read_top_timing
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $build/reports

# global route
global_route -congestion_report_file $build/reports/route_congestion.txt
estimate_parasitics -global_routing
report_wns -digits 1
report_worst_slack -min -digits 1

# repair on the global routes
keep_channel_nets
global_route -start_incremental
repair_all 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement
report_top_clock {SS FF}

# Fill and decap go in ahead of detailed routing, because decap cells placed
# after it can break spacing to the wires on M1.
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $build/reports/route_drc.txt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
check_antennas -report_file $build/reports/route_antenna.txt
write_db $build/route/$top.odb

# reports on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route/$top.spef
read_spef $build/route/$top.spef
report_top_clock {SS FF}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/route_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/route_hold.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
