source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_top_lefs
read_top_corners {SS}
read_db $build/eco/$top.odb
set ::clock_tree_built 1
read_top_timing
set_propagated_clock [all_clocks]
file mkdir $build/final $build/views

# layout and netlist; taps, fill and decap carry no logic
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/views/$top.v

# abstract: outline, pins, supply pins on M9, and each used layer blocked
# over the die; make cuts the blockages back to the outline
write_abstract_lef -bloat_occupied_layers $build/final/${top}_abstract.lef

# constraints as closed, with the port budgets on the tree's mean arrival
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$top.spef
read_spef $build/final/$top.spef
read_sdc $sdc_func
read_spef $build/final/$top.spef
write_sdc $build/views/$top.sdc
