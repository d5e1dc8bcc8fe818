source flow/tile/settings.tcl
read_db $build/7_eco.odb
read_tile_corners {SS}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
file mkdir $build/final $build/views

# layout and netlist; taps, fill and decap carry no logic
write_db $build/final/dpd_tile.odb
write_def $build/final/dpd_tile.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/final/dpd_tile.v

# abstract: outline, pins, supply pins on M6, and each used layer blocked over the tile
write_abstract_lef -bloat_occupied_layers $build/views/dpd_tile.lef

# constraints as closed, with the port budgets on the tree's mean arrival
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/dpd_tile.spef
read_spef $build/final/dpd_tile.spef
read_sdc $sdc_func
read_spef $build/final/dpd_tile.spef
write_sdc $build/views/dpd_tile.sdc

# The timing views are written from the constraints without set_driving_cell,
# since the timing model would count the clock port's driver into every arc.
set source [open $sdc_func]
set model [open $build/final/dpd_tile_model.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $model $line }
}
close $source
close $model
