source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_top_lefs
read_top_corners {SS}
read_db $build/eco/dpd_top.odb
set ::clock_tree_built 1
read_top_timing
set_propagated_clock [all_clocks]
file mkdir $build/final $build/views

# layout and netlist; taps, fill and decap carry no logic
write_db $build/final/dpd_top.odb
write_def $build/final/dpd_top.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/views/dpd_top.v

# abstract: outline, pins, supply pins on M9, and each used layer blocked
# over the die; make cuts the blockages back to the outline
write_abstract_lef -bloat_occupied_layers $build/final/dpd_top_abstract.lef

# constraints as closed, with the port budgets on the tree's mean arrival
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/dpd_top.spef
read_spef $build/final/dpd_top.spef
read_sdc $sdc_func
read_spef $build/final/dpd_top.spef
write_sdc $build/views/dpd_top.sdc
