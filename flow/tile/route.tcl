source flow/tile/settings.tcl
read_db $build/5_cts.odb
read_tile_corners {SS FF}
set ::clock_tree_built 1
read_sdc $sdc_func
price_power
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# global route
global_route -congestion_report_file $build/6_route.congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1
report_worst_slack -min -digits 1

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

# Fill and decap go in ahead of detailed routing, because decap cells placed
# after it can break spacing to the wires on M1.
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $build/6_route.drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
check_antennas -report_file $build/6_route.antenna.rpt
write_db $build/6_route.odb

# reports on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
source flow/tile/measure.tcl
report_tile_clock {SS FF}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/6_route.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/6_route.hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
