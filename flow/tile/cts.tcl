source flow/tile/settings.tcl
read_db $build/4_place.odb
read_tile_corners {SS FF}
read_sdc $sdc_func
source $platform_dir/setRC.tcl
price_power
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock tree, built by the tool layer's hook where there is one
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set hook tools/hooks/clock_tree.tcl
if {[file exists $hook]} {
    source $hook
} else {
    clock_tree_synthesis -buf_list $clock_buffers
}
report_cts

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# history lanes ahead of repair
source flow/tile/lanes.tcl
centre_history_lanes
estimate_parasitics -placement

# timing repair: setup at the slow corner, hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
source flow/tile/measure.tcl
report_tile_clock {SS FF}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/5_cts.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/5_cts.hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/5_cts.odb
