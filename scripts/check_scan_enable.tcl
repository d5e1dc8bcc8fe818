foreach name {CHECK_CORNER CHECK_DESIGN CHECK_MEMORIES CHECK_LIBS CHECK_SDC CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF CHECK_TESTER_DELAY} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL scan enable: $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_SDC) $::env(CHECK_TOP_NETLIST) $::env(CHECK_TILE_NETLIST) \
        $::env(CHECK_TOP_SPEF) $::env(CHECK_TILE_SPEF)] {
    if {![file readable $file]} {
        puts "FAIL scan enable $corner: $file is missing"
        exit 1
    }
}

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_TOP_SPEF)
foreach cell [get_cells -filter "ref_name == dpd_tile" *] {
    read_spef -path [get_full_name $cell] $::env(CHECK_TILE_SPEF)
}
read_sdc $::env(CHECK_SDC)

# Each mode holds scan_en, so no mode times its edges. Here it switches
# within the tester's delay after either clock, as the shift mode's other
# inputs do, and every path from it is timed in shift.
unset_case_analysis [get_ports scan_en]
set tester_delay $::env(CHECK_TESTER_DELAY)
set first 1
foreach clock {clk hclk} {
    set add [expr {$first ? {} : {-add_delay}}]
    set_input_delay {*}[at_mean_arrival $clock] -max $tester_delay {*}$add [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
    set first 0
}
# each clock's edge of scan_en is timed to that clock's endpoints only
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# the memories by their masters, with each enable pin and the clock gate
# behind each clock pin; every other endpoint follows
proc gate_behind {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_property $driver instance]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
        return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ENA"]
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $ref]} {
        return [gate_behind [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return ""
}

set memories {}
foreach cell [get_cells *] {
    if {[regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]]} { dict set memories [get_full_name $cell] $cell }
}
set names [lsort -dictionary [dict keys $memories]]
if {[llength $names] != $::env(CHECK_MEMORIES)} {
    puts "FAIL scan enable $corner: [llength $names] memories ([join $names {, }]), $::env(CHECK_MEMORIES) expected"
    exit 1
}
set memory_pins {}
foreach name $names {
    set cell [dict get $memories $name]
    set enables [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *en_in || lib_pin_name == ce_in"]
    set clocks [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
    if {[llength $enables] == 0 || [llength $clocks] == 0} {
        puts "FAIL scan enable $corner: $name has [llength $enables] enable and [llength $clocks] clock pins"
        exit 1
    }
    lappend memory_pins {*}$enables
    foreach clock $clocks {
        set gate [gate_behind $clock]
        if {[llength $gate] != 1} {
            puts "FAIL scan enable $corner: no clock gate drives [get_full_name $clock]"
            exit 1
        }
        lappend memory_pins $gate
    }
}
puts "INFO scan enable $corner: [llength $names] memories ([join $names {, }]), [llength $memory_pins] enable and clock gate pins"

set failed 0

# each memory pin on a timed path from scan_en, so that none drops out of the worst path below
set unreached {}
foreach pin $memory_pins {
    if {![llength [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay max]]} {
        lappend unreached [get_full_name $pin]
    }
}
if {[llength $unreached]} {
    puts "FAIL scan enable $corner: [llength $unreached] of [llength $memory_pins] memory pins on no path from scan_en: [join $unreached {, }]"
    set failed 1
} else {
    puts "PASS scan enable $corner: all [llength $memory_pins] memory pins on a path from scan_en"
}

foreach {label through} [list "the memory enables and gates" $memory_pins "every endpoint" {}] {
    foreach delay {max min} {
        set options [list -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
        if {$through ne ""} { lappend options -to $through }
        set paths [find_timing_paths {*}$options]
        if {[llength $paths] == 0} {
            puts "FAIL scan enable $corner: no $delay path from scan_en to the $label"
            set failed 1
            continue
        }
        set path [lindex $paths 0]
        set slack [expr {[get_property $path slack] * 1.0}]
        set endpoint [get_full_name [get_property $path endpoint]]
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
        if {$slack < 0} { set failed 1 }
        puts [format "%s scan enable %s %s to %s: %+.1f ps at %s" $verdict $corner $kind $label $slack $endpoint]
    }
}
report_checks -from [get_ports scan_en] -to $memory_pins -path_delay max -format full_clock_expanded -digits 1
exit $failed
