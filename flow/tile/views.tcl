source flow/tile/settings.tcl
if {![info exists ::env(TILE_CORNER)] || ![dict exists $corner_libs $::env(TILE_CORNER)]} {
    error "flow/tile/views.tcl: TILE_CORNER must be one of [dict keys $corner_libs]"
}
set corner $::env(TILE_CORNER)

# one corner in the session, so that no other corner's delays reach the view
read_db $build/final/dpd_tile.odb
read_tile_corners [list $corner]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/views/dpd_tile_$corner.spef

set ::clock_tree_built 1
read_sdc $build/final/dpd_tile_model.sdc
set_propagated_clock [all_clocks]
read_spef $build/views/dpd_tile_$corner.spef
report_checks -path_delay max -digits 1 -format end
report_checks -path_delay min -digits 1 -format end
write_timing_model -library_name dpd_tile_$corner -cell_name dpd_tile $build/views/dpd_tile_$corner.lib
