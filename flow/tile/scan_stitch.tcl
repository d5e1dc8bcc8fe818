set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} { error "scan_stitch: only $count scan flops for $scan_chains chains" }
set flops [lsort -real -decreasing -index 2 $flops]

# a flop whose output nothing reads gets a net for the chain
set new_nets 0
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_link_[incr ::new_nets]"]
        $iterm connect $net
    }
    return $net
}

# equal chains by height, chain 0 at the north; each runs west to east in
# columns, up and down in turn
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]

    set ordered {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set column [expr {int($x / $scan_column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend ordered [list $inst $column $key]
    }
    set ordered [lsort -real -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    # chain input from the west pin
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "scan_stitch: no port scan_in\[$chain\]" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach entry $ordered {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # chain output to the east pin, in place of the RTL's tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "scan_stitch: no port scan_out\[$chain\]" }
    set old [$port getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set cell [$iterm getInst]
            if {![string match TIE* [[$cell getMaster] getName]]} {
                error "scan_stitch: scan_out\[$chain\] is driven by [$cell getName], not a tie cell"
            }
            odb::dbInst_destroy $cell
        }
        $port disconnect
        odb::dbNet_destroy $old
    }
    $port connect $net
    lappend lengths [llength $ordered]
}
puts "scan_stitch: $count flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
