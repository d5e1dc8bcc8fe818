source flow/top/settings.tcl
source flow/top/measure.tcl
source flow/eco_nets.tcl
set_thread_count $threads

if {![info exists ::env(ECO_PATCH)]} { error "flow/capture_eco/hold.tcl: ECO_PATCH is not set" }
source [file rootname $::env(ECO_PATCH)].tcl

# Hold in scan shift, where the raw resets are timed from their pins, at the
# fast corner alone: with both corners in one session the fast corner's clock
# took slow delays, and the flow read +9 ps where sign-off's corners read -8 ps.
read_top_lefs
read_top_corners {FF}
read_db $build/patch/dpd_top.odb
set ::clock_tree_built 1
read_sdc $sdc_shift
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/patch/dpd_top.spef
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $build/reports $build/route

set block [ord::get_db_block]
report_worst_slack -min -digits 1

# the ECO's cells are its gates and repair cells (eco*) and its new registers
set new_registers {}
foreach register [dict get $patch registers] {
    dict set new_registers [string map {[ \\[ ] \\]} [dict get $register name]] 1
}
proc is_new {inst} {
    expr {[string match eco* [$inst getName]] || [dict exists $::new_registers [$inst getName]]}
}

proc hold_old_cells {status} {
    foreach inst [$::block getInsts] {
        if {![is_new $inst] && [$inst getPlacementStatus] in {PLACED LOCKED}} { $inst setPlacementStatus $status }
    }
}

# Only the nets that the ECO's cells drive take hold buffers. Their margin
# covers the flat array's view of the port paths, whose mean clock arrival
# counts the tiles' registers: the reset path into the capture engine's
# done toggle read 17.5 ps less there than here.
set eco_hold_margin 20
set places [cell_places]
remove_fillers
keep_channel_nets
foreach inst [$block getInsts] {
    if {![is_new $inst]} { $inst setDoNotTouch 1 }
}
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_new [$driver getInst]]} continue
    $net setDoNotTouch 1
    incr held_nets
}
puts "eco: $held_nets nets held from hold repair"
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
hold_old_cells LOCKED
detailed_placement
hold_old_cells PLACED
foreach inst [$block getInsts] {
    if {![is_new $inst]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }

set repaired 0
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]]} continue
    $inst rename "eco_[$inst getName]"
    incr repaired
}
puts "eco: $repaired cells added by hold repair in shift"

unroute_changed_nets $places
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/reports/eco_hold_drc.txt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
check_antennas -report_file $build/reports/eco_hold_antenna.txt
write_db $build/route/dpd_top.odb

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route/dpd_top.spef
read_spef $build/route/dpd_top.spef
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/eco_hold_hold.txt
report_worst_slack -min -digits 1
report_design_area
