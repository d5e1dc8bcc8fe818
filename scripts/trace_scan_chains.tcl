foreach name {CHECK_LIBS CHECK_NETLISTS CHECK_TOP CHECK_CHAINS CHECK_TABLE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL scan trace: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS)] {
    if {![file readable $file]} {
        puts "FAIL scan trace: $file is missing"
        exit 1
    }
}
set top $::env(CHECK_TOP)
set chains $::env(CHECK_CHAINS)

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
foreach netlist $::env(CHECK_NETLISTS) { read_verilog $netlist }
link_design $top

# chain links reached from a driver, each as {pin inverted}: scan inputs and
# scan output ports, also behind buffers and inverters. A flop's output and a
# repair buffer also feed functional logic, which is no link of the chain. The
# walk starts from the driver's net, since from the pin it stops at a tile's
# boundary, and crosses one cell at most, whose outputs are dropped.
proc next_links {driver inverted} {
    set found {}
    foreach load [get_fanout -from [get_nets -of_objects $driver] -levels 1] {
        if {$load eq $driver} continue
        if {[get_property $load is_port]} {
            if {[string match scan_out* [get_full_name $load]]} { lappend found [list $load $inverted] }
            continue
        }
        if {[get_property $load direction] ne "input"} continue
        set cell [get_property [get_property $load instance] ref_name]
        set pin [get_property $load lib_pin_name]
        if {[string match SDFH* $cell] && $pin eq "SI"} {
            lappend found [list $load $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $cell] && $pin eq "A"} {
            set output [get_pins -of_objects [get_property $load instance] -filter "direction == output"]
            set flip [expr {$inverted ^ [string match INV* $cell]}]
            lappend found {*}[next_links $output $flip]
        }
    }
    return $found
}

set tiles [llength [get_cells -hierarchical -filter "ref_name == dpd_tile" *]]
set failed 0
set table [open $::env(CHECK_TABLE) w]
set chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set driver [get_ports "scan_in\[$chain\]"]
    set parity 0
    set length 0
    set problem ""
    set segments {}
    while 1 {
        set links [next_links $driver $parity]
        if {[llength $links] == 0} {
            set problem "open after $length flops, at [get_full_name $driver]"
            break
        }
        if {[llength $links] > 1} {
            set names [lmap link $links { get_full_name [lindex $link 0] }]
            set problem "[llength $links] links after $length flops ([lrange $names 0 2])"
            break
        }
        lassign [lindex $links 0] target parity
        if {[get_property $target is_port]} {
            if {[get_full_name $target] ne "scan_out\[$chain\]"} { set problem "ends at [get_full_name $target]" }
            break
        }
        set flop [get_full_name [get_property $target instance]]
        if {[dict exists $chained $flop]} {
            set problem "$flop is met twice"
            break
        }
        dict set chained $flop $chain
        set segment [expr {[regexp {^tile\[([0-9]+)\]\.} $flop -> phase] ? $phase : "top"}]
        if {[lindex $segments end] ne $segment} { lappend segments $segment }
        incr length
        set parity [expr {$parity ^ 1}]
        set driver [get_pins -of_objects [get_property $target instance] -filter "direction == output"]
    }
    if {$problem ne "" || $length == 0} {
        puts "FAIL scan chain $chain: [expr {$problem eq "" ? "no flops" : $problem}]"
        set failed 1
        continue
    }
    # at the top, chains 0 to 15 run through tiles 0 to 15 and no top flop,
    # and the chains of the top's own flops stay in the top
    set through ""
    if {$tiles} {
        set expected top
        if {$chain < 16} {
            set expected {}
            for {set phase 0} {$phase < $tiles} {incr phase} { lappend expected $phase }
            set through ", through tiles 0 to [expr {$tiles - 1}]"
        }
        if {$segments ne $expected} {
            puts "FAIL scan chain $chain: runs through {$segments}, not {$expected}"
            set failed 1
            continue
        }
    }
    puts "PASS scan chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $length flops, [expr {$parity ? "inverting" : "not inverting"}]$through"
    puts $table "$chain $length $parity"
}
close $table

# every scan flop on exactly one chain, the spare flops on none, and no other
# flop but the reset synchronisers. A spare flop goes by its name (spare_NN_dff)
# and is checked against the count that the levels place.
set scan_flops 0
set spares {}
set plain {}
foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match SDFH* $ref] && [regexp {(^|/)spare_[0-9]+_dff$} $name]} {
        lappend spares $name
    } elseif {[string match SDFH* $ref]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $ref]} {
        lappend plain $name
    }
}
set spares_chained {}
foreach name $spares {
    puts "spare flop on no chain: $name"
    if {[dict exists $chained $name]} { lappend spares_chained $name }
}
set ok [expr {$scan_flops == [dict size $chained] - [llength $spares_chained] && $scan_flops > 0}]
puts "[expr {$ok ? "PASS" : "FAIL"}] scan flops on a chain: [expr {[dict size $chained] - [llength $spares_chained]}] of $scan_flops"
if {!$ok} { set failed 1 }

set expected [expr {[info exists ::env(CHECK_SPARE_FLOPS)] ? $::env(CHECK_SPARE_FLOPS) : 0}]
set ok [expr {[llength $spares] == $expected && ![llength $spares_chained]}]
set detail [expr {[llength $spares_chained] ? ", on a chain: [lrange $spares_chained 0 3]" : ""}]
puts "[expr {$ok ? "PASS" : "FAIL"}] spare flops on no chain: [llength $spares] (expected $expected)$detail"
if {!$ok} { set failed 1 }

set allowed [expr {[info exists ::env(CHECK_PLAIN_FLOPS)] ? $::env(CHECK_PLAIN_FLOPS) : 0}]
set ok [expr {[llength $plain] <= $allowed}]
puts "[expr {$ok ? "PASS" : "FAIL"}] flops without scan: [llength $plain] (at most $allowed)[expr {[llength $plain] ? ", [lrange $plain 0 3]" : ""}]"
if {!$ok} { set failed 1 }
exit $failed
