source [file join [file dirname [info script]] settings.tcl]
if {![info exists ::env(TOP_CORNER)] || ![dict exists $corner_libs $::env(TOP_CORNER)]} {
    error "flow/top/views.tcl: TOP_CORNER must be one of [dict keys $corner_libs]"
}
set corner $::env(TOP_CORNER)
set_thread_count $threads

# one corner in the session, so that no other corner's delays reach the reports
read_top_lefs
read_top_corners [list $corner]
read_db $build/final/$top.odb
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/views/${top}_$corner.spef

# The timing view is written from the constraints without set_driving_cell,
# since the timing model would count each port's driver into its arcs.
set source [open $sdc_func]
set model_sdc $build/views/${top}_model_$corner.sdc
set model [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $model $line }
}
close $source
close $model

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $build/views/${top}_$corner.spef
foreach clock {clk hclk} {
    foreach side {max min} {
        report_checks -path_delay $side -path_group $clock -digits 1 -format end
    }
}
report_tns -digits 1

write_timing_model -library_name ${top}_$corner -cell_name $top_module $build/views/${top}_$corner.lib
