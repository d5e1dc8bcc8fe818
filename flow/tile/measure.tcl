# {pin latency}: clock arrival at each rising-edge register of clk, midway
# between early and late, at one corner; clock gates are no sinks
proc register_arrivals {corner} {
    set head "(clk ^) r "
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

proc clock_pin_of {pin} {
    set inst [get_property $pin instance]
    get_full_name [get_pins -of_objects $inst -filter "direction == input && is_clock == 1"]
}

# clock pins of the registers that ports feed or that feed ports; the scan
# enable is held by case analysis and the clock is not data
proc port_registers {} {
    set inputs [get_ports -filter "direction == input"]
    set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(clk|scan_en_in)$}]
    set pins {}
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        if {![get_property $inst is_sequential]} continue
        dict set pins [clock_pin_of $pin] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set pins [get_full_name $pin] 1
    }
    dict keys $pins
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# insertion, skew, wrap register spread and port register offsets at each
# corner loaded, then the share of hold buffers and of SLVT cells
proc report_tile_clock {corners} {
    set wrap {}
    set ports [port_registers]
    foreach {corner} $corners {
        set arrivals [register_arrivals $corner]
        if {![dict size $arrivals]} { error "no clock arrivals at corner $corner" }
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set wrap_values {}
        set port_worst 0.0
        set port_name ""
        dict for {pin time} $arrivals {
            foreach pattern $::wrap_register_patterns {
                if {[string match "$pattern/CLK" $pin]} { lappend wrap_values $time; break }
            }
            if {$pin in $ports && abs($time - $mean) > $port_worst} {
                set port_worst [expr {abs($time - $mean)}]
                set port_name $pin
            }
        }
        puts [format "clock %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" $corner \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [spread $values]]
        puts [format "clock %s: %d wrap registers within %.1f ps (limit %s)" $corner \
            [llength $wrap_values] [spread $wrap_values] $::wrap_spread_limit]
        puts [format "clock %s: %d port registers, farthest %.1f ps from the mean (limit %s), %s" $corner \
            [llength $ports] $port_worst $::port_offset_limit $port_name]
    }

    set cells 0
    set area 0.0
    set hold_area 0.0
    set slvt 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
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
