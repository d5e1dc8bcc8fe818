source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_top_views
read_db $build/pdn/$top.odb
read_top_timing
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

proc is_flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

# what drives a pin, looked up through buffers and inverters: {port NAME},
# {inst INSTANCE} or nothing
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return {} }
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
        }
        if {[is_flop $driver] || [llength $inputs] != 1} { return [list inst $driver] }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# reset synchronisers: the two stages behind each raw reset pin stay plain
# flops, because test_mode bypasses them
set reset_stages {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    lassign [source_of [$inst findITerm D]] kind source
    if {$kind eq "port" && $source in $raw_reset_ports} { dict set reset_stages [$inst getName] 1 }
}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    lassign [source_of [$inst findITerm D]] kind source
    if {$kind eq "inst" && [dict exists $reset_stages [$source getName]]} { dict set reset_stages [$inst getName] 1 }
}
if {[dict size $reset_stages] != 2 * [llength $raw_reset_ports]} {
    error "place: found [dict size $reset_stages] reset synchroniser stages, expected [expr {2 * [llength $raw_reset_ports]}]"
}

# scan flops: every other flop becomes its scan twin under its own name
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_map $master] || [dict exists $reset_stages [$inst getName]]} continue
    set twin [$db findMaster [dict get $scan_map $master]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
set plain {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![string match SDF* [[$inst getMaster] getName]] && ![dict exists $reset_stages [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} { error "place: flops without a scan twin: [lrange $plain 0 9]" }
global_connect
puts "place: $swapped flops swapped for scan flops, [dict size $reset_stages] reset synchroniser stages kept"

# The long capture's band holds about a quarter more cells than the base's,
# and its north end spilled into the margin over tile 0, up to 19 um from the
# band and beyond the spares' reach. There placement keeps out of the margins
# over the tile row in global placement. The blockages go again before the
# port buffers, which stand beside their pins in those margins.
set margin_blockages {}
if {$keep_tile_margins_clear} {
    set row_x0 {}
    set row_x1 {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set box [$inst getBBox]
        if {$row_x0 eq "" || [$box xMin] < $row_x0} { set row_x0 [$box xMin] }
        if {$row_x1 eq "" || [$box xMax] > $row_x1} { set row_x1 [$box xMax] }
        set row_y0 [$box yMin]
        set row_y1 [$box yMax]
    }
    set die [$block getDieArea]
    lappend margin_blockages [odb::dbBlockage_create $block $row_x0 $row_y1 $row_x1 [$die yMax]]
    lappend margin_blockages [odb::dbBlockage_create $block $row_x0 [$die yMin] $row_x1 $row_y0]
    puts "place: margins over the tile row kept clear from x [expr {$row_x0 / double($dbu)}] um"
}

# global placement; the scan inputs stay plain wires to tile 0 until the
# chains are stitched, since the placer's repair would buffer them
set chain_heads [get_nets -of_objects [get_ports scan_in*]]
set_dont_touch $chain_heads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding
unset_dont_touch $chain_heads
foreach blockage $margin_blockages { odb::dbBlockage_destroy $blockage }

# scan chains by location
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# a chain runs west to east in columns, up and down in turn
proc snake {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set column [expr {int($x / $::scan_column_width)}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $entry 0 }
}

# The end of every chain (Ibarra-DPD specification, Scan): the flops that
# reach scan_out in the first shift edges after reset must hold known values.
# A flop counts as cleared by the reset when its D input is a constant with
# both reset pins low in test mode, where the synchronisers' bypass passes the
# pins straight to the reset logic. The functional constraints hold test_mode
# at 0, and that case is put back once the flops are sorted.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports $raw_reset_ports]
set domain {}
set scan_flops {}
set reset_cleared {}
foreach clock {clk hclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![is_flop $inst]} continue
        dict set domain [$inst getName] $clock
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict lappend scan_flops $clock $inst
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        if {[llength $pin] != 1} { error "place: no single D pin on [$inst getName]" }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict set reset_cleared [$inst getName] 1 }
    }
}
unset_case_analysis [get_ports $raw_reset_ports]
set_case_analysis 0 [get_ports test_mode]

# The start points behind each flop's D. A cleared flop stays a candidate for
# a chain's end only if each is an input port, which the tester drives, a
# reset synchroniser stage or a cleared flop, so that no flop without a reset
# and no memory output lies one level behind it. The test looks one level
# back, and the reset check on the final netlists proves the ends.
set sources {}
foreach clock {clk hclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![dict exists $domain [$inst getName]]} continue
        set name [$inst getName]
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set behind {}
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_port]} continue
            set source [$block findInst [get_full_name [get_property $start instance]]]
            if {$source eq "NULL"} { error "place: no cell for the start point [get_full_name $start]" }
            lappend behind [$source getName]
        }
        dict set sources $name [lsort -unique $behind]
    }
}
set lone {}
dict for {name behind} $sources {
    if {![dict exists $reset_cleared $name]} continue
    foreach source $behind {
        if {![dict exists $reset_cleared $source] && ![dict exists $reset_stages $source]} {
            lappend lone $name
            break
        }
    }
}
foreach name $lone { dict unset reset_cleared $name }
set stitched [expr {[llength [dict get $scan_flops clk]] + [llength [dict get $scan_flops hclk]]}]
if {$stitched != $swapped} { error "place: $stitched scan flops on clk and hclk, but $swapped were swapped" }

puts "place: [dict size $reset_cleared] of $stitched scan flops are cleared by the reset and load only known values after it"

# a synchroniser's first stage: a flop with a flop of the other clock behind
# its D, through any logic (the reset synchronisers' bypass included); no chain
# ends on one
proc crossing_first_stage {inst} {
    set name [$inst getName]
    if {![dict exists $::sources $name]} { return 0 }
    foreach source [dict get $::sources $name] {
        if {[dict exists $::domain $source] && [dict get $::domain $source] ne [dict get $::domain $name]} { return 1 }
    }
    return 0
}

# the chain's last $chain_tail_length flops are the ones nearest its end in
# location order that the reset clears and that are no synchroniser's first
# stage; they keep their order among themselves
proc chain_tail {flops} {
    set tail {}
    for {set i [expr {[llength $flops] - 1}]} {$i >= 0 && [llength $tail] < $::chain_tail_length} {incr i -1} {
        set inst [lindex $flops $i]
        if {[dict exists $::reset_cleared [$inst getName]] && ![crossing_first_stage $inst]} {
            set tail [linsert $tail 0 $i]
        }
    }
    if {[llength $tail] < $::chain_tail_length} {
        error "place: only [llength $tail] flops that the reset clears for a chain's end of $::chain_tail_length"
    }
    set front {}
    set ordered_tail {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
        if {$i in $tail} { lappend ordered_tail [lindex $flops $i] } else { lappend front [lindex $flops $i] }
    }
    concat $front $ordered_tail
}

proc link_chain {head_net flops} {
    set flops [chain_tail $flops]
    if {[crossing_first_stage [lindex $flops end]]} { error "place: a chain ends on a synchroniser's first stage" }
    set net $head_net
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set out [$inst findITerm QN]
        set net [$out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "scan_[$inst getName]"]
            $out connect $net
        }
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "place: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# The tile chains run from scan_in[0..15] straight into the first tile, as the
# RTL connects them. The top's clk flops form chain 17 and its hclk flops
# chain 16; each replaces the RTL's tie on its scan output.
set first_tile ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    if {$first_tile eq "" || [[$inst getBBox] xMin] < [[$first_tile getBBox] xMin]} { set first_tile $inst }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head [port_net "scan_in\[$chain\]"]
    if {[[$first_tile findITerm "scan_in\[$chain\]"] getNet] ne $head} {
        error "place: scan_in\[$chain\] does not reach [$first_tile getName]"
    }
}

proc own_chain {chain flops} {
    set tail [link_chain [port_net "scan_in\[$chain\]"] [snake $flops]]
    set out [$::block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL"} { error "place: no port scan_out\[$chain\]" }
    set old [$out getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set cell [$iterm getInst]
            if {![string match TIE* [[$cell getMaster] getName]]} {
                error "place: scan_out\[$chain\] is driven by [$cell getName], not a tie cell"
            }
            odb::dbInst_destroy $cell
        }
        $out disconnect
        odb::dbNet_destroy $old
    }
    $out connect $tail
}
own_chain $fabric_chain [dict get $scan_flops hclk]
own_chain $compute_chain [dict get $scan_flops clk]
puts "place: [llength [dict get $scan_flops clk]] clk flops on chain $compute_chain,\
    [llength [dict get $scan_flops hclk]] hclk flops on chain $fabric_chain"
foreach chain [list $fabric_chain $compute_chain] {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set names {}
    while {[llength $names] < $chain_tail_length} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![dict exists $reset_cleared [$driver getName]]} {
            error "place: chain $chain does not end in $chain_tail_length flops that the reset clears"
        }
        lappend names [$driver getName]
        set net [[$driver findITerm SI] getNet]
    }
    puts "place: chain $chain ends in [join [lreverse $names] {, }]"
}

# spare groups, fixed before the repairs and the legaliser
source flow/spares.tcl

# port buffers, electrical repair and legal places
estimate_parasitics -placement
keep_channel_nets
buffer_ports
repair_design -slew_margin $slew_margin
detailed_placement
check_placement -verbose

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
report_wns > $build/reports/place_summary.txt
report_tns >> $build/reports/place_summary.txt
report_design_area >> $build/reports/place_summary.txt

write_db $build/place/$top.odb
write_def $build/place/$top.def
