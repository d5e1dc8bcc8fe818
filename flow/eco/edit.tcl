source flow/top/settings.tcl
source flow/eco_nets.tcl
set_thread_count $threads

# the routed top and the change's edit list
foreach name {ECO_START ECO_EDITS} {
    if {![info exists ::env($name)]} { error "flow/eco/edit.tcl: $name is not set" }
}
read_top_lefs
read_top_corners {SS FF}
read_db $::env(ECO_START).odb
set ::clock_tree_built 1
read_top_timing
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START).spef
set block [ord::get_db_block]
file mkdir $build/eco $build/reports

# The changed nets get guides on ECO_LAYERS alone (M2 to M5 unless set). The
# router keeps the flow's layer range, since it would route again every net
# with a wire above a lower top layer.
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M5"}]
set_routing_layers -signal $eco_layers
set_global_routing_layer_adjustment $eco_layers $route_adjustment

proc cell_count {} { llength [[ord::get_db_block] getInsts] }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin" }
    return $iterm
}

# driver and loads of a net as instance/pin names, sorted
proc net_ends {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { lappend driver $name } else { lappend loads $name }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend driver "PIN/[$bterm getName]" } else { lappend loads "PIN/[$bterm getName]" }
    }
    list $driver [lsort $loads]
}

set start_cells [cell_count]
set places [cell_places]
set touched {}
set freed {}

global_route -start_incremental

set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set words [lassign $line op]
    switch -- $op {
        expect {
            lassign $words net_name driver
            set loads [lsort [lrange $words 2 end]]
            set found [net_ends [find_net $net_name]]
            if {$found ne [list [list $driver] $loads]} {
                error "eco: net $net_name has driver and loads $found, not $driver $loads"
            }
        }
        create {
            set net_name [lindex $words 0]
            if {[$block findNet $net_name] ne "NULL"} { error "eco: net $net_name exists already" }
            odb::dbNet_create $block $net_name
            dict set touched $net_name 1
        }
        disconnect {
            lassign $words inst_name pin net_name
            set iterm [find_iterm $inst_name $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $net_name} {
                error "eco: $inst_name/$pin is not on $net_name"
            }
            foreach object [list [$iterm getInst] $net] { $object setDoNotTouch 0 }
            $iterm disconnect
            dict set touched $net_name 1
            if {[string match spare_* $inst_name]} { dict set freed "$inst_name/$pin" $net_name }
        }
        connect {
            lassign $words inst_name pin net_name
            set iterm [find_iterm $inst_name $pin]
            if {[$iterm getNet] ne "NULL"} { error "eco: $inst_name/$pin is connected already" }
            set net [find_net $net_name]
            [$iterm getInst] setDoNotTouch 0
            $net setDoNotTouch 0
            $iterm connect $net
            dict set touched $net_name 1
        }
        default { error "eco: unknown edit $op" }
    }
}
close $edits

if {[cell_count] != $start_cells || [cell_places] ne $places} {
    error "eco: a cell was added, removed, moved or resized"
}
puts "eco: spare inputs freed from their ties: [dict size $freed]"

# the changed nets lose their wires and are routed again, on the signal layers alone
foreach net_name [dict keys $touched] {
    set wire [[find_net $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_edit_drc.txt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
check_antennas -report_file $build/reports/eco_edit_antenna.txt

foreach net_name [dict keys $touched] {
    if {[[find_net $net_name] getWire] eq "NULL"} { error "eco: net $net_name has no wire after routing" }
}
write_db $build/eco/dpd_top.odb

# timing on the new wires; a metal-only change can't repair, so misses are only reported
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco/dpd_top.spef
read_spef $build/eco/dpd_top.spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/eco_edit_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/eco_edit_hold.txt
foreach net_name [lsort [dict keys $touched]] {
    report_checks -through [get_nets $net_name] -path_delay max -digits 1 -format end
    report_checks -through [get_nets $net_name] -path_delay min -digits 1 -format end
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
