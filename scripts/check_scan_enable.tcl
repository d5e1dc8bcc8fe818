foreach name {CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF CHECK_TESTER_DELAY} {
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
link_design dpd_top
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

# the memories' clock gates and enable pins, and every other endpoint
set memory_pin_names {
    u_code_capture.u_macro/ce_in u_code_capture.u_gate.u_cell/ENA
    u_adc_capture.u_macro/ce_in u_adc_capture.u_gate.u_cell/ENA
}
foreach bank {0 1} {
    lappend memory_pin_names "bank\\\[$bank\\\].u_bank.u_macro/wen_in" "bank\\\[$bank\\\].u_bank.u_write_gate.u_cell/ENA" \
        "bank\\\[$bank\\\].u_bank.u_macro/ren_in" "bank\\\[$bank\\\].u_bank.u_read_gate.u_cell/ENA"
}
set memory_pins {}
foreach name $memory_pin_names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts "FAIL scan enable $corner: no pin $name"
        exit 1
    }
    lappend memory_pins $pin
}

set failed 0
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
