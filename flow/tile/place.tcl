source flow/tile/settings.tcl
read_db $build/3_pdn.odb
read_tile_libs
read_tile_timing
price_power
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# wrap registers, fixed beside their pins ahead of placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*?)\\?\[(\d+)\\?\]\$} [$inst getName] -> base bit]} { dict set registers $base $bit $inst }
}
foreach {base port first side} $wrap_register_places {
    if {![dict exists $registers $base]} { error "no registers $base" }
    dict for {bit inst} [dict get $registers $base] {
        set box [[$block findBTerm "$port\[[expr {$first + $bit}]\]"] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set width [[$inst getMaster] getWidth]
        set x [dict get [list middle [expr {$tile_width / 2}] \
            east [expr {$tile_width - 0.5 - double($width) / $dbu}]] $side]
        lassign [free_site $block [expr {int($y / $row_height)}] $x $width] x row_y orient
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
    }
}

# first placement, then the chains by location and a second pass to shorten them
global_placement -timing_driven -density $place_density
source flow/tile/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# spare groups, fixed before the repairs and the legaliser
source flow/spares.tcl

# ports and electrical repair; scan_en_in is held by case analysis yet still needs its tree
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# the history lanes belong to the wrap path, whose budgets need SLVT port buffers
set fast_master [[ord::get_db] findMaster $fast_port_buffer]
foreach port [[ord::get_db_block] getBTerms] {
    if {![string match hist_* [$port getName]]} continue
    foreach iterm [[$port getNet] getITerms] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] getName] eq $port_buffer} { $cell swapMaster $fast_master }
    }
}

# On the 7:1 strip the enable's tree drove scan_en_out from a leaf, about
# 455 ps from scan_en_in a tile, and the 16 tiles in a row took 7.3 ns of the
# 10 ns shift period. There scan_en_out hangs on the port's own net through
# one buffer mid-way along its row, ahead of the tree, and repair leaves both.
if {$scan_enable_bypass} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en_in] getNet]
    set driver ""
    foreach iterm [[[$block findBTerm scan_en_out] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_en_out is not driven by a buffer"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $port_net
    $driver swapMaster [[ord::get_db] findMaster $scan_enable_repeater]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set box [[$block findBTerm scan_en_out] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    lassign [free_site $block [expr {int($y / $row_height)}] [expr {$die_width / 2}] [[$driver getMaster] getWidth]] x row_y orient
    $driver setOrient $orient
    $driver setLocation $x $row_y
    $driver setPlacementStatus PLACED
    $driver setDoNotTouch 1
    $port_net setDoNotTouch 1
    [[$driver findITerm Y] getNet] setDoNotTouch 1
    puts "scan_en_out: [$driver getName] on the port's net at [format %.3f [expr {$x / double($dbu)}]] um"
}
repair_design -case_ports
detailed_placement

# timing repair on the placed estimate
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# SLVT share of the cells, taps left out
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match "*$slvt_suffix" [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
puts [format "slvt share: %d of %d cells, %.1f%%" $slvt $cells [expr {100 * $share}]]
if {$share > $slvt_share_limit} { error "SLVT share [format %.3f $share] is over $slvt_share_limit" }

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/4_place.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/4_place.hold.rpt
check_setup -verbose
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/4_place.odb
write_def $build/4_place.def
