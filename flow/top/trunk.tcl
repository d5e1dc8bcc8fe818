# clock trunk of placed buffers; positions in um, snapped to sites and rows
proc trunk_buffer {master x y name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set row [expr {round($::row_height * $dbu)}]
    set site [expr {round($::site_width * $dbu)}]
    $inst setLocation [expr {round($x * $dbu / $site) * $site}] [expr {round($y * $dbu / $row) * $row}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_buffers $inst
    return $inst
}

proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::trunk_nets $net
    return $net
}

# buffers from {x0 y0} toward {x1 y1} along one bend (vertical leg first
# with order v, horizontal first with order h), at most step um apart; the
# last one stands at the end unless open_end is set, and the net that leaves
# the last is returned
proc trunk_chain {net from to step master prefix order {open_end 0}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set across [expr {abs($x1 - $x0)}]
    set up [expr {abs($y1 - $y0)}]
    set length [expr {$across + $up}]
    set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
    set last [expr {$open_end ? $count - 1 : $count}]
    for {set index 1} {$index <= $last} {incr index} {
        set distance [expr {$length * $index / double($count)}]
        set first [expr {$order eq "v" ? $up : $across}]
        set along [expr {min($distance, $first)}]
        set rest [expr {max(0.0, $distance - $first)}]
        if {$order eq "v"} {
            set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        }
        set name "${prefix}_[incr ::trunk_count]"
        set buffer [trunk_buffer $master $x $y $name]
        [$buffer findITerm A] connect $net
        set net [trunk_net "${name}_out"]
        [$buffer findITerm Y] connect $net
    }
    return $net
}

# a binary tree over leaves {x iterm}, sorted by x, from a node at x: each
# half gets a node at its mean x, and a pair's node drives both pins. Nodes
# are recorded as {level x net feed}, feed being the net into the node.
proc trunk_tree {net x leaves y step master prefix {level 1}} {
    set half [expr {[llength $leaves] / 2}]
    foreach part [list [lrange $leaves 0 $half-1] [lrange $leaves $half end]] {
        if {[llength $part] == 1} {
            [lindex $part 0 1] connect $net
            continue
        }
        set places [lmap leaf $part { lindex $leaf 0 }]
        set centre [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}]
        set node [trunk_chain $net [list $x $y] [list $centre $y] $step $master $prefix h]
        set feed [[[lindex $::trunk_buffers end] findITerm A] getNet]
        lappend ::trunk_nodes [list $level $centre $node $feed]
        trunk_tree $node $centre $part $y $step $master $prefix [expr {$level + 1}]
    }
}

# buffers of a tree from a net down, not behind a clock gate
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend found $inst {*}[tree_buffers [$output getNet]]
    }
    return $found
}

# clock pins of the registers on a net, through tree buffers
proc tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[tree_sinks [$output getNet]]
        } else {
            lappend found [get_full_name [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]]
        }
    }
    return $found
}

# a buffer right behind the driver of a net, on a clock net of its own
proc delay_buffer {net master prefix} {
    set name "${prefix}_[incr ::trunk_count]"
    set buffer [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_net]
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
    foreach pin {A Y} {
        set net [[$buffer findITerm $pin] getNet]
        $net setSigType CLOCK
        lappend ::trunk_nets $net
    }
    lappend ::trunk_buffers $buffer
    return $buffer
}
