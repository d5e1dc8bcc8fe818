foreach name {TILE_DB TILE_ABSTRACT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flow/top/abstract.tcl: $name is not set"
    }
}

# the tile as the top sees it: outline, pins, its own supply pins on M6, and
# every layer it uses blocked over its whole area
read_db $::env(TILE_DB)
write_abstract_lef -bloat_occupied_layers $::env(TILE_ABSTRACT)
