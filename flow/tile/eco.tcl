source flow/tile/settings.tcl
source flow/tile/measure.tcl
source flow/tile/lanes.tcl
source flow/eco_nets.tcl
read_db $build/6_route.odb
read_tile_corners {SS FF}
set ::clock_tree_built 1
read_sdc $sdc_func
price_power
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build/6_route.spef
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    lindex $text end
}

# setup, hold, slew and load misses on extracted wires
proc misses {} {
    dict create setup [worst_slack max] hold [worst_slack min] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
}

set before [misses]
puts "eco: before $before"
if {[dict get $before setup] >= $setup_margin && [dict get $before hold] >= 0
    && [dict get $before slew] == 0 && [dict get $before capacitance] == 0} {
    puts "eco: nothing to repair"
    file copy -force $build/6_route.odb $build/7_eco.odb
    file copy -force $build/6_route.spef $build/7_eco.spef
} else {
    set places [cell_places]

    # repair on the extracted wires, with the fill out of the way
    remove_fillers
    global_route -start_incremental
    centre_history_lanes
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement

    unroute_changed_nets $places
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $build/7_eco.drc.rpt -bottom_routing_layer $bottom_route_layer \
        -top_routing_layer $top_route_layer -verbose 1
    check_antennas -report_file $build/7_eco.antenna.rpt
    write_db $build/7_eco.odb

    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/7_eco.spef
    read_spef $build/7_eco.spef
    puts "eco: after [misses]"
}

# reports
report_tile_clock {SS FF}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/7_eco.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/7_eco.hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
