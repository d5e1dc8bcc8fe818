foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CONSTRAINTS HANDOFF_SDC} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flow/handoff_sdc.tcl: $name is not set"
    }
}
set level $::env(HANDOFF_LEVEL)
if {$level ni {tile top}} {
    error "flow/handoff_sdc.tcl: HANDOFF_LEVEL must be tile or top, not $level"
}
source flow/$level/settings.tcl

set mode $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_CONSTRAINTS)
if {![file exists $mode_sdc]} {
    error "flow/handoff_sdc.tcl: no constraints $mode_sdc for mode $mode"
}

# final layout at the slow corner, the corner at which the flow wrote its own
# constraints, so that the port budgets take the same reference registers
if {$level eq "tile"} {
    read_db $build/final/$top.odb
    read_tile_corners {SS}
} else {
    set_thread_count $threads
    read_top_lefs
    read_top_corners {SS}
    read_db $build/final/$top.odb
}
source $platform_dir/setRC.tcl
read_spef $build/views/${top}_SS.spef

# the mode's constraints on the built clock tree
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
