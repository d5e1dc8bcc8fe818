# cell names with master, place and orientation
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# every net at a cell that is new, resized or moved since PLACES loses its
# wires, so that the incremental global route and the router take it again
proc unroute_changed_nets {places} {
    set touched {}
    dict for {name place} [cell_places] {
        if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets to route again"
}
