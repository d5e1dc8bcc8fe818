source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_top_views
read_verilog $netlist
link_design $top_module
read_top_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# tile row order, west to east, from the neighbour hop
set tiles [instances_of $tile_master]
if {[llength $tiles] != $tile_count} {
    error "floorplan: [llength $tiles] instances of $tile_master, expected $tile_count"
}
lassign $tile_hop hop_out hop_in
set east_of {}
set has_west {}
foreach inst $tiles {
    set net [[$inst findITerm $hop_out] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] getName] eq $tile_master && [[$iterm getMTerm] getName] eq $hop_in} {
            dict set east_of [$inst getName] $other
            dict set has_west [$other getName] 1
        }
    }
}
set heads {}
foreach inst $tiles {
    if {![dict exists $has_west [$inst getName]]} { lappend heads $inst }
}
if {[llength $heads] != 1} {
    error "floorplan: the $hop_out to $hop_in hops leave [llength $heads] tiles without a west neighbour"
}
set row_order [lindex $heads 0]
while {[dict exists $east_of [[lindex $row_order end] getName]]} {
    lappend row_order [dict get $east_of [[lindex $row_order end] getName]]
}
if {[llength $row_order] != $tile_count} {
    error "floorplan: the tile hops make a row of [llength $row_order], not $tile_count"
}

# die from the tile outline
set tile_lef [[ord::get_db] findMaster $tile_master]
set tile_width [um [$tile_lef getWidth]]
set tile_height [um [$tile_lef getHeight]]
set tile_rows [expr {round($tile_height / $row_height)}]
if {abs($tile_rows * $row_height - $tile_height) > 1e-6} {
    error "floorplan: tile height $tile_height um is not a whole number of rows"
}
set tile_pitch [tile_pitch_of $tile_width]
set tile_y [expr {$south_margin_rows * $row_height}]
set die_height [die_height_of $tile_rows $row_height]

# memories by the strip's rule, in the order code capture, ADC capture, banks.
# The long capture's second pair takes a column of its own at the west edge,
# its code capture at the north and its ADC capture at the south as in the
# base, and the base's memories keep their places east of it. Its pins face
# east like theirs, and its wires cross the base's code capture above the
# memories' layers.
set code_capture [instances_of $code_capture_master]
set adc_capture [instances_of $adc_capture_master]
set banks [instances_of $bank_master]
set outer {}
foreach inst [concat $code_capture $adc_capture] {
    if {[string match $long_capture_scope [$inst getName]]} { lappend outer $inst }
}
proc without {list removed} {
    set kept {}
    foreach item $list {
        if {$item ni $removed} { lappend kept $item }
    }
    return $kept
}
set code_capture [without $code_capture $outer]
set adc_capture [without $adc_capture $outer]
if {[llength $code_capture] != 1 || [llength $adc_capture] != 1 || [llength $banks] != 2} {
    error "floorplan: expected one code capture, one ADC capture and two banks, besides the long capture's"
}
if {[llength $outer] ni {0 2}} {
    error "floorplan: the long capture has [llength $outer] memories, not a code and an ADC capture"
}
lassign $macro_halo halo_x halo_y
set places {}
set offset 0
if {[llength $outer] == 2} {
    set outer [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getHeight] - [[$a getMaster] getHeight]}
    }}} $outer]
    lassign $outer outer_code outer_adc
    set outer_width [um [[$outer_code getMaster] getWidth]]
    set outer_code_y [snap_down [expr {$die_height - [um [[$outer_code getMaster] getHeight]]}] $y_grid]
    set outer_adc_y [snap_down [expr {$outer_code_y - $memory_gap - [um [[$outer_adc getMaster] getHeight]]}] $y_grid]
    lappend places [list $outer_code 0 $outer_code_y] [list $outer_adc 0 $outer_adc_y]
    set offset [snap_up [expr {$outer_width + $memory_channel}] $x_grid]
}
set memories [concat $code_capture $adc_capture $banks]
set sizes {}
foreach inst $memories {
    set master [$inst getMaster]
    lappend sizes [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [memory_places $die_height $sizes] memory_xy east_edge
foreach inst $memories xy $memory_xy {
    lassign $xy x y
    lappend places [list $inst [expr {$x + $offset}] $y]
}
set east_edge [expr {$east_edge + $offset}]
set top_region [top_region_width $east_edge]
set die_width [expr {$top_region + $tile_count * $tile_pitch}]
puts [format "floorplan: tile %.3f x %.3f um, pitch %.3f um, top region %.3f um, die %.3f x %.3f um" \
    $tile_width $tile_height $tile_pitch $top_region $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# tiles
set phase 0
foreach inst $row_order {
    set x [expr {$top_region + $phase * $tile_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: phase %2d %s at %.3f %.3f R0" $phase [$inst getName] $x $tile_y]
    incr phase
}

# memories face east, toward the logic and tile 0
foreach place $places {
    lassign $place inst x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s (%s) at %.3f %.3f MY" [$inst getName] [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]]]
}

# blockages over the memories' column and over the tile row, with the rows
# under them cut away so that no tap or end cap lands there. The rows east of
# the last tile stay, so that the ties of its open capture inputs stand next
# to their pins rather than in the margins.
set memory_edge 0
foreach place $places {
    set inst [lindex $place 0]
    set memory_edge [expr {max($memory_edge, [[$inst getBBox] xMax])}]
}
set memory_edge [expr {$memory_edge + round($halo_x * $dbu)}]
set die [$block getDieArea]
set first_tile [[lindex $row_order 0] getBBox]
set last_tile [[lindex $row_order end] getBBox]
set blocked [list [list 0 0 $memory_edge [$die yMax]] \
    [list [$first_tile xMin] [$first_tile yMin] [$last_tile xMax] [$first_tile yMax]]]

set pieces 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
        lassign $area x0 y0 x1 y1
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set left {}
        foreach span $free {
            lassign $span a b
            if {$a < $x0} { lappend left [list $a [expr {min($b, $x0)}]] }
            if {$b > $x1} { lappend left [list [expr {max($a, $x1)}] $b] }
        }
        set free $left
    }
    if {[llength $free] == 1 && [lindex $free 0] eq [list [$box xMin] [$box xMax]]} continue
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    foreach span $free {
        lassign $span a b
        set first [expr {(($a - [$box xMin]) + $site_width - 1) / $site_width}]
        set start [expr {[$box xMin] + $first * $site_width}]
        set sites [expr {($b - $start) / $site_width}]
        if {$sites <= 0} continue
        odb::dbRow_create $block "${name}_$pieces" $site $start $y $orient HORIZONTAL $sites $site_width
        incr pieces
    }
}
foreach box $blocked { odb::dbBlockage_create $block {*}$box }

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

write_db $build/floorplan/$top.odb
