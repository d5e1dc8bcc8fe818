source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] measure.tcl]
source flow/eco_nets.tcl
set_thread_count $threads

# Two rounds: the functional constraints first, then scan shift, where the
# raw resets are timed from their pins and need hold of their own. Only hold
# is repaired in shift, whose clocks run at 100 MHz.
set mode [expr {[info exists ::env(TOP_ECO_MODE)] ? $::env(TOP_ECO_MODE) : "func"}]
set rounds [dict create \
    func [list $sdc_func $build/route/$top $build/eco/func] \
    shift [list $sdc_shift $build/eco/func $build/eco/$top]]
if {![dict exists $rounds $mode]} { error "flow/top/eco.tcl: TOP_ECO_MODE must be one of [dict keys $rounds]" }
lassign [dict get $rounds $mode] sdc source target

read_top_lefs
read_top_corners {SS FF}
read_db $source.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $source.spef
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $build/reports

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    lindex $text end
}

# setup, hold, slew and load misses on extracted wires
proc misses {} {
    set setup [expr {$::mode eq "func" ? [worst_slack max] : 0}]
    dict create setup $setup hold [worst_slack min] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
}

set before [misses]
puts "eco: $mode before $before"
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0
    && [dict get $before slew] == 0 && [dict get $before capacitance] == 0
    && !($eco_scan_enable_slew && $mode eq "func")} {
    puts "eco: $mode, nothing to repair"
    foreach kind {odb spef} {
        file copy -force $source.$kind $target.$kind
        file mtime $target.$kind [clock seconds]
    }
} else {
    set places [cell_places]

    # repair on the extracted wires, with the fill out of the way
    remove_fillers
    keep_channel_nets
    global_route -start_incremental
    set scan_enable_free [expr {$eco_scan_enable_slew && $mode eq "func"}]
    repair_all [expr {$mode eq "func"}]
    detailed_placement

    unroute_changed_nets $places
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $build/reports/eco_${mode}_drc.txt -bottom_routing_layer $bottom_route_layer \
        -top_routing_layer $top_route_layer -verbose 1
    check_antennas -report_file $build/reports/eco_${mode}_antenna.txt
    write_db $target.odb

    extract_parasitics -ext_model_file $extraction_rules
    write_spef $target.spef
    read_spef $target.spef
    puts "eco: $mode after [misses]"
}

# reports
report_top_clock {SS FF}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/eco_${mode}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/eco_${mode}_hold.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
