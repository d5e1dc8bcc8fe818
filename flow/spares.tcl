# spare groups: kind, cell and the tie that holds its inputs
set spare_kinds {
    dff    SDFHx1_ASAP7_75t_L  low
    nand2  NAND2x1_ASAP7_75t_L high
    nor2   NOR2x1_ASAP7_75t_L  low
    inv_0  INVx1_ASAP7_75t_L   low
    inv_1  INVx1_ASAP7_75t_L   high
    buf    BUFx2_ASAP7_75t_L   low
    aoi22  AOI22x1_ASAP7_75t_L high
    oai22  OAI22x1_ASAP7_75t_L low
    xor2   XOR2x2_ASAP7_75t_L  low
    xnor2  XNOR2x2_ASAP7_75t_L high
    ao22   AO22x1_ASAP7_75t_L  high
    tiehi  TIEHIx1_ASAP7_75t_L {}
    tielo  TIELOx1_ASAP7_75t_L {}
}
# three abutting rows a group, from the south; each row is about 1.9 um long
set spare_cluster {
    {dff tielo inv_0 buf}
    {xor2 oai22 nor2 nand2}
    {tiehi inv_1 aoi22 xnor2 ao22}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# logic area: the core, or at the top the part of it between the memories'
# halos and the first tile
lassign $spare_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set area_x0 [$core xMin]
set area_x1 [$core xMax]
set macros {}
set east_master [expr {[info exists tile_master] ? $tile_master : ""}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[[$inst getMaster] getName] eq $east_master} { set area_x1 [expr {min($area_x1, [[$inst getBBox] xMin])}] }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $east_master && [$box xMax] < $area_x1} {
        set area_x0 [expr {max($area_x0, [$box xMax] + $halo_x)}]
    }
}
set area_y0 [$core yMin]
set area_y1 [$core yMax]
set area_width [expr {$area_x1 - $area_x0}]
set area_height [expr {$area_y1 - $area_y0}]
if {$area_width <= 0} { error "spares: no logic area between x [expr {$area_x0 / double($dbu)}] and [expr {$area_x1 / double($dbu)}]" }
puts [format "spares: logic area %.3f %.3f to %.3f %.3f um, %d macros" [expr {$area_x0 / double($dbu)}] \
    [expr {$area_y0 / double($dbu)}] [expr {$area_x1 / double($dbu)}] [expr {$area_y1 / double($dbu)}] [llength $macros]]

# rows by their y, and the spans that fixed cells, macros with their halos
# and blockages take in each
set rows {}
set spare_row_height 0
set spare_site 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set spare_row_height [expr {[$box yMax] - [$box yMin]}]
    set spare_site [[$row getSite] getWidth]
}
set taken {}
proc take_span {x0 y0 x1 y1} {
    set first [expr {max(0, ($y0 - $::area_y0) / $::spare_row_height)}]
    for {set y [expr {$::area_y0 + $first * $::spare_row_height}]} {$y < $y1} {incr y $::spare_row_height} {
        if {$y + $::spare_row_height > $y0} { dict lappend ::taken $y [list $x0 $x1] }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        take_span [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# a span is free where one row holds it whole, inside the logic area, and
# nothing takes any of it
proc span_free {y x0 x1} {
    if {$x0 < $::area_x0 || $x1 > $::area_x1 || ![dict exists $::rows $y]} { return "" }
    set orient ""
    foreach row [dict get $::rows $y] {
        lassign $row left right row_orient
        if {$left <= $x0 && $x1 <= $right && ($x0 - $left) % $::spare_site == 0} { set orient $row_orient }
    }
    if {$orient eq "" } { return "" }
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} { return "" }
        }
    }
    return $orient
}

set masters {}
set ties {}
foreach {kind name tie} $spare_kinds {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    dict set masters $kind $master
    dict set ties $kind $tie
}
set cluster_widths {}
foreach line $spare_cluster {
    lappend cluster_widths [tcl::mathop::+ {*}[lmap kind $line { [dict get $masters $kind] getWidth }]]
}
set cluster_width [tcl::mathfunc::max {*}$cluster_widths]

# targets: columns spread between the insets and rows at equal pitch. Odd
# columns sit the stagger, a share of the row pitch, above even ones.
lassign $spare_grid columns grid_rows
set inset [expr {round($spare_column_inset * $dbu)}]
set row_pitch [expr {$area_height / double($grid_rows)}]
set targets {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$columns == 1 ? $area_x0 + $area_width / 2.0
            : $area_x0 + $inset + ($area_width - 2 * $inset) * $column / double($columns - 1)}]
        set shift [expr {($column % 2 ? 0.5 : -0.5) * $spare_stagger}]
        lappend targets [list $x [expr {$area_y0 + $row_pitch * ($row + 0.5 + $shift)}]]
    }
}

# each group at the free place nearest its target, by whole sites and rows
set cluster_rows [llength $spare_cluster]
set groups 0
set placed {}
foreach target $targets {
    lassign $target target_x target_y
    set base_left [expr {[$core xMin] + round(($target_x - $cluster_width / 2.0 - [$core xMin]) / $spare_site) * $spare_site}]
    set base_row [expr {round(($target_y - $area_y0) / double($spare_row_height) - $cluster_rows / 2.0)}]
    set found ""
    for {set step 0} {$step < 400 && $found eq ""} {incr step} {
        foreach row_shift {0 1 -1 2 -2} {
            foreach left [list [expr {$base_left + $step * $spare_site}] [expr {$base_left - $step * $spare_site}]] {
                set orients {}
                for {set line 0} {$line < $cluster_rows} {incr line} {
                    set y [expr {$area_y0 + ($base_row + $row_shift + $line) * $spare_row_height}]
                    set orient [span_free $y $left [expr {$left + [lindex $cluster_widths $line]}]]
                    if {$orient eq ""} break
                    lappend orients $orient
                }
                if {[llength $orients] == $cluster_rows} {
                    set found [list $left [expr {$area_y0 + ($base_row + $row_shift) * $spare_row_height}] $orients]
                    break
                }
            }
            if {$found ne ""} break
        }
    }
    if {$found eq ""} { error [format "spares: no free place near %.3f %.3f um" [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]] }

    set group [format %02d $groups]
    incr groups
    lassign $found left bottom orients
    set nets [dict create \
        low [odb::dbNet_create $block spare_${group}_low] \
        high [odb::dbNet_create $block spare_${group}_high]]
    foreach line $spare_cluster orient $orients width $cluster_widths {
        set x $left
        foreach kind $line {
            set master [dict get $masters $kind]
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $bottom
            $inst setPlacementStatus FIRM
            dict lappend placed [regsub {_\d$} $kind {}] [list $x $bottom]
            set tie [dict get $ties $kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "tiehi"} {
                    $iterm connect [dict get $nets high]
                } elseif {$kind eq "tielo"} {
                    $iterm connect [dict get $nets low]
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [dict get $nets $tie]
                }
            }
            set x [expr {$x + [$master getWidth]}]
        }
        take_span $left $bottom [expr {$left + $width}] [expr {$bottom + $spare_row_height}]
        set bottom [expr {$bottom + $spare_row_height}]
    }
}
global_connect

# out of the repairs' reach, and fixed for the legaliser
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# table and share of the standard-cell area; taps, fill, decap and macros aside
set cell_area 0.0
set spare_area 0.0
set counts {}
set kind_areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match spare_* [$inst getName]]} continue
    set spare_area [expr {$spare_area + $area}]
    set kind [regsub {_\d$} [regsub {^spare_\d+_} [$inst getName] {}] {}]
    dict incr counts $kind
    dict set kind_areas $kind [list [$master getName] $area]
}
set share [expr {$spare_area / $cell_area}]
puts "spares: $groups groups of [tcl::mathop::+ {*}[dict values $counts]] cells"
puts [format "  %-6s %-20s %6s %9s" kind cell cells um2]
foreach {kind name tie} $spare_kinds {
    if {$kind eq "inv_1"} continue
    set kind [regsub {_\d$} $kind {}]
    if {![dict exists $counts $kind]} { error "spares: no cell of kind $kind" }
    set count [dict get $counts $kind]
    lassign [dict get $kind_areas $kind] name area
    puts [format "  %-6s %-20s %6d %9.3f" $kind $name $count [expr {$count * $area}]]
}
puts [format "  spare area %.2f um2, %.2f%% of %.1f um2 of standard cells (limits %g%% to %g%%)" \
    $spare_area [expr {100 * $share}] $cell_area [expr {100 * [lindex $spare_share_limits 0]}] [expr {100 * [lindex $spare_share_limits 1]}]]

# a bound on the reach: the nearest spare of each kind from any point of the
# logic area, on a 1 um grid
set worst 0.0
set worst_kind ""
dict for {kind origins} $placed {
    for {set x $area_x0} {$x <= $area_x1} {incr x $dbu} {
        for {set y $area_y0} {$y <= $area_y1} {incr y $dbu} {
            set nearest ""
            foreach origin $origins {
                set distance [expr {abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $worst} { set worst $nearest; set worst_kind $kind }
        }
    }
}
puts [format "  farthest point of the logic area from a spare of one kind: %.1f um (%s)" [expr {$worst / double($dbu)}] $worst_kind]

if {$share < [lindex $spare_share_limits 0] || $share > [lindex $spare_share_limits 1]} {
    error [format "spares: %.2f%% of the standard-cell area, outside %g%% to %g%%" [expr {100 * $share}] \
        [expr {100 * [lindex $spare_share_limits 0]}] [expr {100 * [lindex $spare_share_limits 1]}]]
}
