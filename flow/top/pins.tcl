source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_top_views
read_db $build/floorplan/$top.odb
read_top_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }

proc tile_pin_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::tile_master} { return $iterm }
    }
    return ""
}

# codes: each port straight over or under its own tile's pin
set code_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match code_in* $name] && ![string match code_out* $name]} continue
    set iterm [tile_pin_of $bterm]
    if {$iterm eq ""} { error "pins: $name reaches no tile pin" }
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[string match code_in* $name] ? [um [$die yMax]] : 0}]
    place_pin -pin_name $name -layer $code_pin_layer -location [list $x $y] -force_to_die_boundary
    incr code_ports
}
puts "pins: $code_ports code ports over their tiles"

# chain ends: each at the height of its pin on the east end of the row
set east_tile ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    if {$east_tile eq "" || [[$inst getBBox] xMin] > [[$east_tile getBBox] xMin]} { set east_tile $inst }
}
set west_names [lmap port [get_ports $west_ports] { get_full_name $port }]
set east_placed {}
foreach port [get_ports $east_ports] {
    set name [get_full_name $port]
    if {$name in $west_names} continue
    set iterm [$east_tile findITerm $name]
    if {$iterm eq "NULL"} { error "pins: $name has no partner on [$east_tile getName]" }
    set box [$iterm getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $name -layer $east_pin_layer -location [list [um [$die xMax]] $y] -force_to_die_boundary
    lappend east_placed $name
}
puts "pins: [llength $east_placed] chain ends on the east edge"

# the rest on the west edge, over the memories, evenly spread in the order of
# the ports. The pin placer would keep them off the memories' stretch of the
# edge, although they sit above the memories' layers.
set step [expr {[um [$die yMax]] / ([llength $west_names] + 1)}]
set y [expr {[um [$die yMax]] - $step}]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $west_names} continue
    place_pin -pin_name [$bterm getName] -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $step}]
}
puts "pins: [llength $west_names] ports on the west edge"

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: not placed: $unplaced" }

write_db $build/pins/$top.odb
