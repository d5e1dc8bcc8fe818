source flow/tile/settings.tcl
read_tile_views
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$tech getDbUnitsPerMicron]

# cell area, each flop counted at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_map [$master getName]]} {
        set master [$db findMaster [dict get $scan_map [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Width and height together. Each width on the strip's grid gets the fewest
# rows that hold the cells at the starting utilisation, and the die that the
# strip then makes; the width whose die comes nearest the strip's ratio wins.
source flow/strip.tcl
set memory_sizes {}
foreach master [list $code_capture_master $adc_capture_master $bank_master $bank_master] {
    lappend memory_sizes [lef_macro_size $platform_dir/lef/$master.lef $master]
}
set grid_sites [expr {round($x_grid / $site_width)}]
set best_ratio ""
for {set sites $grid_sites} {$sites * $site_width < 100} {incr sites $grid_sites} {
    set width [expr {$sites * $site_width}]
    set rows [expr {int(ceil($cell_area / ($start_utilisation * $width * $row_height) / $row_step - 1e-9)) * $row_step}]
    set die_height [die_height_of $rows $row_height]
    lassign [memory_places $die_height $memory_sizes] places east_edge
    set die_width [expr {[top_region_width $east_edge] + $tile_count * [tile_pitch_of $width]}]
    set ratio [expr {$die_width / $die_height}]
    if {$best_ratio eq "" || abs($ratio - $die_ratio) < abs($best_ratio - $die_ratio)} {
        lassign [list $sites $rows $ratio $die_width $die_height] tile_sites tile_rows best_ratio best_width best_height
    }
}
set derived [list $tile_sites $tile_rows]
if {[llength $released_outline]} {
    lassign $released_outline tile_sites tile_rows
    set free [expr {$start_utilisation * $tile_sites * $site_width * $tile_rows * $row_height}]
    if {$cell_area > $free} {
        error [format "floorplan: %.1f um2 of cells do not fit the released outline of %d sites by %d rows at %.0f%% (%.1f um2)" \
            $cell_area $tile_sites $tile_rows [expr {100 * $start_utilisation}] $free]
    }
    set die_height [die_height_of $tile_rows $row_height]
    lassign [memory_places $die_height $memory_sizes] places east_edge
    set best_width [expr {[top_region_width $east_edge] + $tile_count * [tile_pitch_of [expr {$tile_sites * $site_width}]]}]
    set best_height $die_height
    set best_ratio [expr {$best_width / $best_height}]
    puts "floorplan: the released outline of $tile_sites sites by $tile_rows rows stands (derived: [lindex $derived 0] by [lindex $derived 1])"
}
set tile_width [expr {$tile_sites * $site_width}]
set tile_height [expr {$tile_rows * $row_height}]
puts [format "floorplan: %.1f um2 of cells with scan, %d sites by %d rows, %.3f x %.3f um, %.1f%% utilisation" \
    $cell_area $tile_sites $tile_rows $tile_width $tile_height [expr {100 * $cell_area / ($tile_width * $tile_height)}]]
puts [format "floorplan: pitch %.3f um, die %.3f x %.3f um, ratio %.2f" \
    [tile_pitch_of $tile_width] $best_width $best_height $best_ratio]

# outline: core and die are one, so tiles abut their channels with no margin
set outline [list 0 0 $tile_width $tile_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# strap edges in um across the straps; pdngen centres the first strap of each pair on the offset
proc strap_spans {strap extent} {
    set width [dict get $strap width]
    set first [expr {[dict get $strap offset] - $width / 2}]
    set second [expr {$first + $width + [dict get $strap spacing]}]
    set spans {}
    for {set base 0.0} {$base < $extent} {set base [expr {$base + [dict get $strap pitch]}]} {
        foreach edge [list $first $second] {
            lappend spans [list [expr {$base + $edge}] [expr {$base + $edge + $width}]]
        }
    }
    return $spans
}

# track centres in um across the layer's direction, less those within 0.1 um of a strap
proc free_tracks {layer spans} {
    set layer [$::tech findLayer $layer]
    set grid [$::block findTrackGrid $layer]
    set coords [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set tracks {}
    foreach coord $coords {
        set at [expr {double($coord) / $::dbu}]
        set blocked 0
        foreach span $spans {
            if {$at > [lindex $span 0] - 0.1 && $at < [lindex $span 1] + 0.1} { set blocked 1; break }
        }
        if {!$blocked} { lappend tracks $at }
    }
    return $tracks
}

# the free track nearest the target, or the highest at or below it, that keeps
# spacing from every track taken so far
proc claim_track {tracks_var taken_var target spacing {below 0}} {
    upvar $tracks_var tracks $taken_var taken
    set best ""
    foreach at $tracks {
        if {$below && $at > $target + 1e-6} continue
        set clear 1
        foreach other $taken {
            if {abs($at - $other) < $spacing - 1e-6} { set clear 0; break }
        }
        if {$clear && ($best eq "" || abs($at - $target) < abs($best - $target))} { set best $at }
    }
    if {$best eq ""} { error "no free track near $target um" }
    lappend taken $best
    return $best
}

proc edge_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

suppress_message PPL 70
set side_tracks [free_tracks $side_pin_layer {}]
set wrap_tracks [free_tracks $wrap_pin_layer [strap_spans $m6_strap $tile_height]]
set edge_tracks [free_tracks $edge_pin_layer [strap_spans $m5_strap $tile_width]]
set side_taken {}

# scan chains in horizontal bands, chain 0 at the north; each pair shares one track
set band [expr {$tile_height / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
    set y [claim_track side_tracks side_taken [expr {$tile_height - ($i + 0.5) * $band}] $side_pin_pitch]
    edge_pin "scan_in\[$i\]" $side_pin_layer 0 $y
    edge_pin "scan_out\[$i\]" $side_pin_layer $tile_width $y
}

# the other west and east pairs, north to south in the feedthrough band
set pairs {}
for {set i 0} {$i < 28} {incr i} { lappend pairs "hist_in\[$i\]" "hist_out\[$i\]" }
for {set i 0} {$i < 21} {incr i} { lappend pairs "coef_in\[$i\]" "coef_out\[$i\]" }
for {set i 0} {$i < 3} {incr i} { lappend pairs "ctrl_in\[$i\]" "ctrl_out\[$i\]" }
lappend pairs scan_en_in scan_en_out
for {set i 0} {$i < 224} {incr i} { lappend pairs "capt_out\[$i\]" [expr {$i < 210 ? "capt_in\[$i\]" : ""}] }

set y [expr {$tile_height - $band_offset + $side_pin_pitch}]
foreach {west east} $pairs {
    set y [claim_track side_tracks side_taken [expr {$y - $side_pin_pitch}] $side_pin_pitch 1]
    edge_pin $west $side_pin_layer 0 $y
    if {$east ne ""} { edge_pin $east $side_pin_layer $tile_width $y }
}

# wrap lanes on their own layer over the same band
set wrap_taken {}
set y [expr {$tile_height - $band_offset + $wrap_pin_pitch}]
for {set i 0} {$i < 28} {incr i} {
    set y [claim_track wrap_tracks wrap_taken [expr {$y - $wrap_pin_pitch}] $wrap_pin_pitch 1]
    edge_pin "wrap_out\[$i\]" $wrap_pin_layer 0 $y
    edge_pin "wrap_in\[$i\]" $wrap_pin_layer $tile_width $y
}

# north and south pins spread evenly, clock in the middle
set north {}
for {set i 3} {$i >= 0} {incr i -1} { lappend north "tile_index\[$i\]" }
for {set i 13} {$i >= 7} {incr i -1} { lappend north "code_in\[$i\]" }
lappend north clk
for {set i 6} {$i >= 0} {incr i -1} { lappend north "code_in\[$i\]" }
set south {}
for {set i 13} {$i >= 0} {incr i -1} { lappend south "code_out\[$i\]" }

foreach {names y} [list $north $tile_height $south 0] {
    set step [expr {($tile_width - 2 * $north_pin_margin) / ([llength $names] - 1)}]
    set taken {}
    set x $north_pin_margin
    foreach name $names {
        edge_pin $name $edge_pin_layer [claim_track edge_tracks taken $x 0.5] $y
        set x [expr {$x + $step}]
    }
}

# taps, with endcaps at both row ends since the tile edge is the row edge
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# wrap repeaters: the synthesized feedthrough buffer of each lane becomes an SLVT
# repeater, fixed on a free site mid-way along the lane and kept from repair
set repeater [$db findMaster $wrap_repeater]
for {set i 0} {$i < 28} {incr i} {
    set port [$block findBTerm "wrap_out\[$i\]"]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "wrap_out\[$i\] is not driven by a buffer"
    }
    $driver swapMaster $repeater
    $driver rename "wrap_repeater_$i"

    set box [$port getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [free_site $block [expr {int($y / $row_height)}] [expr {$tile_width / 2}] [$repeater getWidth]] x row_y orient
    $driver setOrient $orient
    $driver setLocation $x $row_y
    $driver setPlacementStatus FIRM
    $driver setDoNotTouch 1
    foreach pin {A Y} { [[$driver findITerm $pin] getNet] setDoNotTouch 1 }
}

write_db $build/1_floorplan.odb
