# clock arrival at a pin, midway between early and late, at one corner
proc arrival_at {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# {pin latency} of the top's own rising-edge registers of a clock; clock
# gates, memories and tiles are no sinks
proc register_arrivals {clock corner} {
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $master] || $master eq $::tile_master || $master in $::memory_masters} continue
        set time [arrival_at [get_full_name $pin] $clock $corner]
        if {$time ne ""} { dict set found [get_full_name $pin] $time }
    }
    return $found
}

# the tile's own tree, {min max} ps at the clock pin for a slew, from its view
proc tile_tree_latency {corner slew} {
    set view [lsearch -inline -glob [dict get $::corner_libs $corner] "*${::tile_master}_*"]
    set source [open $view]
    set text [read $source]
    close $source
    set pin [string first "pin(\"clk\")" $text]
    regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\s*\("([^"]*)"\)} $text -> index
    set index [split $index ,]
    set result {}
    foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path" $text $pin]
        regexp -start $at {cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $text -> values
        set values [split $values ,]
        set latency [lindex $values end]
        for {set step 1} {$step < [llength $index]} {incr step} {
            set low [lindex $index $step-1]
            set high [lindex $index $step]
            if {$slew <= $high} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set latency [expr {[lindex $values $step-1] + $share * ([lindex $values $step] - [lindex $values $step-1])}]
                break
            }
        }
        lappend result $latency
    }
    return $result
}

# {pin arrival earliest latest} at each tile: its clock pin, and its
# registers by its own tree
proc tile_arrivals {corner} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::tile_master} continue
        set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
        set time [arrival_at [get_full_name $pin] clk $corner]
        if {$time eq ""} { error "no clock arrival at [get_full_name $pin]" }
        lassign [tile_tree_latency $corner [get_property $pin slew_max]] low high
        lappend found [list [get_full_name $pin] $time [expr {$time + $low}] [expr {$time + $high}]]
    }
    return $found
}

# mean arrival at the tiles' registers, midway in each tile's own tree
proc tile_register_arrival {corner} {
    mean [lmap tile [tile_arrivals $corner] { expr {([lindex $tile 2] + [lindex $tile 3]) / 2} }]
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# insertion at the tile pins and, with each tile's own tree, at its
# registers; the top's registers on each clock; then the share of hold
# buffers and of SLVT cells
proc report_top_clock {corners} {
    set block [ord::get_db_block]
    foreach corner $corners {
        set tiles [tile_arrivals $corner]
        set pins [lmap tile $tiles { lindex $tile 1 }]
        set earliest [lmap tile $tiles { lindex $tile 2 }]
        set latest [lmap tile $tiles { lindex $tile 3 }]
        set registers [dict values [register_arrivals clk $corner]]
        set fabric [dict values [register_arrivals hclk $corner]]
        puts [format "clock %s: %d tile pins at %.1f to %.1f ps, mean %.1f, spread %.1f (limit %s)" $corner \
            [llength $pins] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [mean $pins] \
            [spread $pins] $::tile_pin_spread_limit]
        puts [format "clock %s: tile registers %.1f to %.1f ps, skew across tiles %.1f (limits %s and %s)" $corner \
            [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest] \
            [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}] \
            $::insertion_limit $::tile_skew_limit]
        puts [format "clock %s: %d clk registers at %.1f to %.1f ps, mean %.1f, skew %.1f; tile registers mean %.1f" \
            $corner [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
            [mean $registers] [spread $registers] [expr {([mean $earliest] + [mean $latest]) / 2}]]
        puts [format "clock %s: %d hclk registers at %.1f to %.1f ps, mean %.1f, skew %.1f" $corner \
            [llength $fabric] [tcl::mathfunc::min {*}$fabric] [tcl::mathfunc::max {*}$fabric] \
            [mean $fabric] [spread $fabric]]
    }

    set cells 0
    set area 0.0
    set hold_area 0.0
    set slvt 0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $cell_area}] }
        if {[string match "*$::slvt_suffix" [$master getName]]} { incr slvt }
    }
    puts [format "cells: %d, area %.1f um2, hold buffers %.1f um2 (%.1f%%, limit %g%%), slvt %d (%.1f%%, limit %g%%)" \
        $cells $area $hold_area [expr {100 * $hold_area / $area}] [expr {100 * $::hold_buffer_share_limit}] \
        $slvt [expr {100.0 * $slvt / $cells}] [expr {100 * $::slvt_share_limit}]]
}
