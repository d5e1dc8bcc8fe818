source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] trunk.tcl]
source [file join [file dirname [info script]] measure.tcl]
set_thread_count $threads

read_top_lefs
read_top_corners {SS FF}
read_db $build/place/$top.odb
read_top_timing
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# The tree builder would put the memories on one tree with the tiles, far
# ahead of the registers, so their clock pins stay off until the register
# trees stand. A memory clock behind a clock gate is held off at the gate's
# clock pin, and the gate stands beside the memory's pin.
set memory_clocks {}
set memory_gates {}
set memory_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    set memory_edge [expr {max($memory_edge, [um [[$inst getBBox] xMax]])}]
    foreach name $memory_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set macro_pin $iterm
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
                lappend memory_gates [$gate getName]
                set iterm [$gate findITerm CLK]
            }
        }
        lappend memory_clocks [list $iterm [[$iterm getNet] getName] $macro_pin]
        $iterm disconnect
    }
}
puts "cts: [llength $memory_clocks] memory clock pins held off the trees, [llength $memory_gates] of them at clock gates"

# tile pins, west to east; they hang on the trunk
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set leaves {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $tile_master} continue
    set box [$iterm getBBox]
    lappend leaves [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
    set tile_edge [um [$box yMax]]
}
if {[llength $leaves] != $tile_count} { error "cts: [llength $leaves] tile clock pins on clk, expected $tile_count" }
foreach leaf $leaves { [lindex $leaf 1] disconnect }
set leaves [lsort -real -index 0 $leaves]

# register trees of both clocks, built by the tool layer's hook where there is one
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set hook tools/hooks/clock_tree.tcl
if {[file exists $hook]} {
    source $hook
} else {
    clock_tree_synthesis -buf_list $clock_buffers
}
report_cts
set register_roots [$clock_net getITerms]

# trunk: from the logic band beside the clock port up to the north margin,
# east to the middle of the row, then the binary tree
set ::trunk_buffers {}
set ::trunk_nets {}
set ::trunk_nodes {}
set ::trunk_count 0
set port_box [$clock_port getBBox]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set entry_x [expr {$memory_edge + [lindex $macro_halo 0] + 1.0}]
set tree_y [expr {$tile_edge + $trunk_row_offset}]
set middle [mean [lmap leaf $leaves { lindex $leaf 0 }]]
set entry [trunk_buffer $trunk_buffer $entry_x $port_y clock_trunk_0]
[$entry findITerm A] connect $clock_net
set net [trunk_net clock_trunk_0_out]
[$entry findITerm Y] connect $net
if {$register_tap_on_trunk} {
    # the trunk passes the tap on its way east, and a buffer stands there
    set west_half [lrange $leaves 0 [expr {[llength $leaves] / 2 - 1}]]
    set tap_x [mean [lmap leaf $west_half { lindex $leaf 0 }]]
    set tap_net [trunk_chain $net [list $entry_x $port_y] [list $tap_x $tree_y] $trunk_step $trunk_buffer clock_trunk v]
    set net [trunk_chain $tap_net [list $tap_x $tree_y] [list $middle $tree_y] $trunk_step $trunk_buffer clock_trunk h]
    trunk_tree $net $middle $leaves $tree_y $trunk_step $trunk_buffer clock_tile
} else {
    set net [trunk_chain $net [list $entry_x $port_y] [list $middle $tree_y] $trunk_step $trunk_buffer clock_trunk v]
    trunk_tree $net $middle $leaves $tree_y $trunk_step $trunk_buffer clock_tile

    # register tree on its tap
    set tap_node {}
    foreach node $::trunk_nodes {
        lassign $node level x
        if {$level == $register_tap_level && ($tap_node eq "" || $x < [lindex $tap_node 1])} { set tap_node $node }
    }
    if {$tap_node eq ""} { error "cts: the trunk has no node of level $register_tap_level" }
    lassign $tap_node level tap_x node_net tap_net
}
set tap [trunk_buffer $tap_buffer $tap_x $tree_y clock_tap_0]
[$tap findITerm A] connect $tap_net
set net [trunk_net clock_tap_0_out]
[$tap findITerm Y] connect $net
set root_x [mean [lmap root $register_roots { um [[[$root getInst] getBBox] xMin] }]]
set root_y [mean [lmap root $register_roots { um [[[$root getInst] getBBox] yMin] }]]
set register_net [trunk_chain $net [list $tap_x $tree_y] [list $root_x $root_y] $trunk_step $trunk_buffer clock_tap h 1]
foreach root $register_roots {
    $root disconnect
    $root connect $register_net
}
puts [format "cts: trunk of %d buffers, %d tile pins from x %.3f, register tree on %s at x %.3f" \
    [llength $::trunk_buffers] [llength $leaves] $middle \
    [expr {$register_tap_on_trunk ? "the trunk" : "level $register_tap_level"}] $tap_x]
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# The trunk is long wire, which placement estimates price far above what the
# router gives, so the trimming below and the repairs go by global routes.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/cts_congestion.txt
estimate_parasitics -global_routing
global_route -start_incremental

# The tree builder leaves a gate's registers about 30 ps ahead of the rest,
# which scan links between the two groups can't hold. Buffers behind each
# gate take up the lead.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $memory_gates} continue
    set gated [tree_sinks [[$inst findITerm GCLK] getNet]]
    for {set added 0} {1} {incr added} {
        set inside {}
        set outside {}
        dict for {pin time} [register_arrivals clk SS] {
            if {$pin in $gated} { lappend inside $time } else { lappend outside $time }
        }
        set lead [expr {[mean $outside] - [mean $inside]}]
        puts [format "cts: %d registers behind %s lead the rest by %.1f ps" [llength $inside] [$inst getName] $lead]
        if {$lead < $gate_lead_limit || $added == $delay_buffers_most} break
        delay_buffer [[$inst findITerm GCLK] getNet] $delay_buffer clock_gate_delay
        estimate_parasitics -global_routing
    }
}

# The registers' mean arrival is trimmed to its place after the tiles'
# registers. A delay buffer moves it by about 20 ps at the fast corner, so
# an arrival up to 10 ps short of the aim stands.
for {set added 0} {1} {incr added} {
    set tiles [tile_register_arrival FF]
    set offset [expr {[mean [dict values [register_arrivals clk FF]]] - $tiles}]
    puts [format "cts: registers %.1f ps after the tiles' registers at FF (aim %s)" $offset $register_offset]
    if {$offset > $register_offset - 10} break
    if {$added == $delay_buffers_most} {
        error [format "cts: the registers stay %.1f ps after the tiles' registers with %d delay buffers, aim %s" \
            $offset $added $register_offset]
    }
    delay_buffer $register_net $delay_buffer clock_register_delay
    set register_net [[[lindex $::trunk_buffers end] findITerm Y] getNet]
    estimate_parasitics -global_routing
}

# Memories back on the register trees, each by a buffer of its own beside it.
# Those of clk share a driver on the register tree's root, those of hclk hang
# on the clock port, so that each leads the registers it talks to.
set memory_driver ""
foreach memory $memory_clocks {
    lassign $memory iterm clock macro_pin
    set pin_box [$macro_pin getBBox]
    set gated [expr {[$iterm getInst] ne [$macro_pin getInst]}]
    # a gate of the memory's clock stands at the pin, sized for the pin's load,
    # and takes the place of the memory's own buffer, so that the memory
    # still leads the registers that it talks to
    if {$gated} {
        set gate [$iterm getInst]
        $gate swapMaster [[ord::get_db] findMaster $memory_gate_master]
        set site [expr {round($site_width * $dbu)}]
        set row [expr {round($row_height * $dbu)}]
        set gate_x [expr {[um [$pin_box xMax]] + [lindex $macro_halo 0]}]
        $gate setLocation [expr {round($gate_x * $dbu / $site) * $site}] [expr {round([um [$pin_box yMin]] * $dbu / $row) * $row}]
        $gate setPlacementStatus PLACED
    }
    if {$clock eq "clk"} {
        if {$memory_driver eq ""} {
            set memory_driver [trunk_buffer $memory_clock_buffer $entry_x $root_y "clock_memory_[incr ::trunk_count]"]
            [$memory_driver findITerm A] connect $register_net
            [$memory_driver findITerm Y] connect [trunk_net "[$memory_driver getName]_out"]
        }
        set net [[$memory_driver findITerm Y] getNet]
    } else {
        set net [[$block findBTerm $clock] getNet]
    }
    if {!$gated} {
        set buffer [trunk_buffer $memory_clock_buffer $entry_x [um [$pin_box yMin]] "clock_memory_[incr ::trunk_count]"]
        [$buffer findITerm A] connect $net
        set net [trunk_net "[$buffer getName]_out"]
        [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
}
estimate_parasitics -global_routing
foreach clock {clk hclk} {
    set registers [mean [dict values [register_arrivals $clock SS]]]
    foreach memory $memory_clocks {
        lassign $memory iterm net_name macro_pin
        if {$net_name ne $clock} continue
        set pin "[get_full_name [get_cells [[$macro_pin getInst] getName]]]/[[$macro_pin getMTerm] getName]"
        puts [format "cts: %s clocked %.1f ps ahead of the registers of %s" $pin \
            [expr {$registers - [arrival_at $pin $clock SS]}] $clock]
    }
}

set_dont_touch [lmap buffer $::trunk_buffers { get_cells [$buffer getName] }]
set_dont_touch [lmap net $::trunk_nets { get_nets [$net getName] }]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_top_clock {SS FF}

# timing repair: setup at the slow corner, hold at the fast one
keep_channel_nets
global_route -start_incremental
repair_all 1
detailed_placement
global_route -end_incremental
check_placement

# reports
estimate_parasitics -global_routing
report_top_clock {SS FF}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/cts_hold.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/cts/$top.odb
