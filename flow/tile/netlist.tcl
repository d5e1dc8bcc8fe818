source flow/tile/settings.tcl
read_db $build/4_place.odb
read_tile_libs

# taps carry no logic
write_verilog -remove_cells [list $tap_master] $build/4_place.v
