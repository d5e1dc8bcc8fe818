source flow/top/settings.tcl
source flow/top/measure.tcl
source flow/eco_nets.tcl
set_thread_count $threads

foreach name {ECO_START ECO_PATCH} {
    if {![info exists ::env($name)]} { error "flow/capture_eco/patch.tcl: $name is not set" }
}
set start $::env(ECO_START)

read_top_lefs
read_top_corners {SS FF}
read_db $start.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $start.spef
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $build/reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file rootname $::env(ECO_PATCH)].tcl
puts "eco: before [dict get $patch summary]"
report_wns -digits 1
report_worst_slack -min -digits 1

proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
    return $inst
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "eco: no cell $name" }
    return $master
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

# every net whose pins change loses its wires later
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc connect {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

proc net_of_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_[$inst getName]_$pin"]
        connect $iterm $net
    }
    return $net
}

set places [cell_places]
set old_insts [$block getInsts]
remove_fillers
keep_channel_nets
global_route -start_incremental

# new registers, as scan flip-flops under the names that synthesis gave them
set new_insts {}
set new_registers {}
foreach register [dict get $patch registers] {
    set master [dict get $register master]
    if {![dict exists $scan_map $master]} { error "eco: no scan twin for $master" }
    set inst [odb::dbInst_create $block [find_master [dict get $scan_map $master]] [db_name [dict get $register name]]]
    lappend new_insts $inst
    lappend new_registers [list $inst [find_inst [dict get $register clock_sibling]]]
}

# the new netlist's gates behind the changed endpoints
set new_nets {}
proc net_of {reference} {
    lassign $reference kind value
    switch $kind {
        new {
            if {![dict exists $::new_nets $value]} {
                dict set ::new_nets $value [odb::dbNet_create $::block "eco_net$value"]
            }
            return [dict get $::new_nets $value]
        }
        pin {
            lassign $value name pin
            return [net_of_pin [find_inst $name] $pin]
        }
        port {
            # after the port's own buffer, so that the port still meets a buffer alone
            set bterm [$::block findBTerm $value]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: no net at port $value" }
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_buffer $inst]} { return [net_of_pin $inst Y] }
            }
            error "eco: input port $value meets no buffer"
        }
        const {
            set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [odb::dbInst_create $::block [find_master $master] "eco_tie[incr ::ties]"]
            lappend ::new_insts $tie
            set net [odb::dbNet_create $::block "eco_net_tie$::ties"]
            connect [$tie findITerm [expr {$value ? "H" : "L"}]] $net
            return $net
        }
    }
    error "eco: unknown reference $reference"
}
set ties 0

foreach gate [dict get $patch gates] {
    set inst [odb::dbInst_create $block [find_master [dict get $gate master]] "eco[dict get $gate name]"]
    lappend new_insts $inst
    dict for {pin reference} [dict get $gate pins] {
        connect [$inst findITerm $pin] [net_of $reference]
    }
}

# Each changed endpoint takes its new driver at the head of the chain of
# buffers that feeds it alone, so that hold and port buffers stay in place.
proc chain_head {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return $iterm }
        set loads 0
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other } else { incr loads }
        }
        if {$driver eq "" || $loads != 1 || ![is_buffer [$driver getInst]]} { return $iterm }
        set iterm [[$driver getInst] findITerm A]
    }
}

proc port_head {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            if {[llength [$net getITerms]] == 1 && [is_buffer [$other getInst]]} {
                return [chain_head [[$other getInst] findITerm A]]
            }
        }
    }
    error "eco: output port $name is not driven through a buffer of its own"
}

set dead {}
foreach endpoint [dict get $patch endpoints] {
    if {[dict get $endpoint kind] eq "port"} {
        set load [port_head [dict get $endpoint port]]
    } else {
        set inst [find_inst [dict get $endpoint instance]]
        set load [chain_head [$inst findITerm [dict get $endpoint pin]]]
    }
    if {[$load getNet] ne "NULL"} { lappend dead [[$load getNet] getName] }
    connect $load [net_of [dict get $endpoint net]]
}

# gates that drive nothing any more go, back through their inputs
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed {}
while {[llength $dead]} {
    set net [$block findNet [lindex $dead 0]]
    set dead [lrange $dead 1 end]
    if {$net eq "NULL" || [has_loads $net] || [$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {![$master isCore] || [$driver findITerm CLK] ne "NULL"} continue
        set live 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set live 1 }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
        }
        if {$live} continue
        lappend removed "[$driver getName] [$master getName]"
        odb::dbInst_destroy $driver
        lappend dead {*}$inputs
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
set report [open $build/reports/eco_removed.txt w]
puts $report [join $removed \n]
close $report
puts "eco: [llength $new_insts] cells added, [llength $removed] removed"

# new flops join their sibling's clock leaf and scan enable, and the scan
# chain right after it
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [llength [$out getITerms]] == 2 && [scan_load $out] ne ""} { return $iterm }
        }
    }
    return ""
}

set by_sibling {}
foreach pair $new_registers {
    lassign $pair inst sibling
    connect [$inst findITerm CLK] [[$sibling findITerm CLK] getNet]
    connect [$inst findITerm SE] [[$sibling findITerm SE] getNet]
    dict lappend by_sibling [$sibling getName] $inst
}
dict for {name flops} $by_sibling {
    set sibling [$block findInst $name]
    set head [net_of_pin $sibling QN]
    set next [scan_load $head]
    if {$next eq ""} { error "eco: the scan chain does not continue from $name's output" }
    set net $head
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
        connect [$inst findITerm SI] $net
        set net [net_of_pin $inst QN]
    }
    connect $next $net
    puts "eco: [llength $flops] flops join the scan chain after $name"
}

# every new cell starts at the mean place of the cells it connects to, then
# is placed legally with every other cell held where it was
proc place_near {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return 0 }
    set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts { place_near $inst }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} { error "eco: [$inst getName] has no placed neighbour" }
}

proc hold_old_cells {status} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::places [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}
hold_old_cells LOCKED
detailed_placement
hold_old_cells PLACED
global_connect

# repair of the new logic only: the old cells keep their sizes
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]]} { $inst setDoNotTouch 1 }
}
report_wns -digits 1
report_worst_slack -min -digits 1
repair_all 1
hold_old_cells LOCKED
detailed_placement
hold_old_cells PLACED
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]]} { $inst setDoNotTouch 0 }
}

# the repair's own cells are named as the ECO's, apart from release 1.1's
set repaired 0
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] || [lsearch -exact $new_insts $inst] >= 0} continue
    $inst rename "eco_[$inst getName]"
    incr repaired
}
puts "eco: $repaired cells added by repair"

# routing of every net that changed
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
unroute_changed_nets $places
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/reports/eco_patch_drc.txt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
check_antennas -report_file $build/reports/eco_patch_antenna.txt
file mkdir $build/patch
write_db $build/patch/dpd_top.odb

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/patch/dpd_top.spef
read_spef $build/patch/dpd_top.spef
report_top_clock {SS FF}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/eco_patch_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/eco_patch_hold.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
