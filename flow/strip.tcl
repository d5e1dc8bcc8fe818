# The strip: the top region at the west end, then the tiles at one pitch.
# Both levels' floorplans source this file, so that the tile's outline and the
# top's die come from the same rule.

# x positions keep to 0.432 um (8 sites, 12 M1 and M3 tracks, 9 M5 tracks);
# y positions of macros keep to 2.16 um (8 rows, 45 M4 tracks)
set x_grid 0.432
set y_grid 2.16
set tile_count 16
set tile_channel 3.888
set north_margin_rows 30
# The tile row starts 32 rows (8.64 um) up, the least height at which rows, M4
# tracks (0.048 um) and M6 tracks (0.064 um) meet again, so that the tile's
# side pins on M4 and M6 lie on the top's tracks.
set south_margin_rows 32
# about 5:1, or 7:1 for the second chip's lower strip
set die_ratio [expr {[info exists ::env(STRIP_RATIO)] ? double($::env(STRIP_RATIO)) : 5.0}]

# memories and the top's logic
set code_capture_master fakeram7_256x256
set adc_capture_master fakeram_256x64
set bank_master fakeregfile_128x64
set memory_gap 2.0
set memory_channel 7.0
set macro_halo {2.0 0.54}
set logic_band 29.5

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# {width height} in um of a macro, from its LEF
proc lef_macro_size {lef master} {
    set file [open $lef]
    set text [read $file]
    close $file
    set start [string first "MACRO $master" $text]
    if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
        error "no size for $master in $lef"
    }
    list $width $height
}

# Memory places in a die of the given height: the code capture against the
# west edge at the north, the ADC capture and the banks from the south, each
# in the first stack where it fits. A stack under the code capture ends below
# it; a stack of its own to the east is as tall as the die. An ADC capture
# too tall for the space under the code capture takes a column of its own at
# the west edge instead, level with the code capture's south edge, and the
# code capture and the banks move east of it. The code capture's write port
# and the banks then still face the logic, and the ADC capture's wires cross
# the code capture, over which only west pins run, rather than the banks.
# Sizes are {width height} pairs, the code capture first; the result is the
# list of {x y} places in the same order and the east edge of the memories.
proc memory_places {die_height sizes} {
    lassign [lindex $sizes 0] code_width code_height
    set code_y [snap_down [expr {$die_height - $code_height}] $::y_grid]
    set under_limit [expr {$code_y - $::memory_gap}]
    lassign [lindex $sizes 1] adc_width adc_height
    set west 0
    if {$adc_height > $under_limit} {
        set west [snap_up [expr {$adc_width + $::memory_channel}] $::x_grid]
    }
    set places [list [list $west $code_y]]
    set under_width 0
    set stacks {}
    set east_edge [expr {$west + $code_width}]
    set index 0
    foreach size [lrange $sizes 1 end] {
        incr index
        if {$index == 1 && $west > 0} {
            lappend places [list 0 $code_y]
            continue
        }
        lassign $size width height
        set placed 0
        for {set stack 0} {$stack < [llength $stacks]} {incr stack} {
            lassign [lindex $stacks $stack] x y limit
            if {$y + $height <= $limit + 1e-6} {
                lappend places [list $x $y]
                lset stacks $stack [list $x [snap_up [expr {$y + $height + $::memory_gap}] $::y_grid] $limit]
                set placed 1
                break
            }
        }
        if {$placed} continue

        # a new stack: under the code capture, at its west edge and then against
        # its pin edge, while there is room, else east of all memories
        if {$height <= $under_limit && $under_width == 0} {
            set x $west
            set limit $under_limit
            set under_width $width
        } elseif {$height <= $under_limit && $under_width + $::memory_channel + $width <= $code_width} {
            set x [expr {$west + [snap_down [expr {$code_width - $width}] $::x_grid]}]
            set limit $under_limit
            set under_width $code_width
        } else {
            set x [snap_up [expr {$east_edge + $::memory_channel}] $::x_grid]
            set limit $die_height
            set east_edge [expr {$x + $width}]
        }
        lappend places [list $x 0]
        lappend stacks [list $x [snap_up [expr {$height + $::memory_gap}] $::y_grid] $limit]
    }
    list $places $east_edge
}

proc top_region_width {east_edge} {
    snap_up [expr {$east_edge + [lindex $::macro_halo 0] + $::logic_band}] $::x_grid
}

proc tile_pitch_of {tile_width} {
    snap_up [expr {$tile_width + $::tile_channel}] $::x_grid
}

proc die_height_of {tile_rows row_height} {
    expr {($::south_margin_rows + $tile_rows + $::north_margin_rows) * $row_height}
}
