foreach name {CHECK_CORNER CHECK_MODE CHECK_DESIGN CHECK_LIBS CHECK_SDC CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL flat timing: $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set label "$mode $corner"
# a trial before the top is routed may give "none" for its parasitics, and never passes
set top_spef $::env(CHECK_TOP_SPEF)
set files [concat $::env(CHECK_LIBS) $::env(CHECK_SDC) $::env(CHECK_TOP_NETLIST) $::env(CHECK_TILE_NETLIST) $::env(CHECK_TILE_SPEF)]
if {$top_spef ne "none"} { lappend files $top_spef }
foreach file $files {
    if {![file readable $file]} {
        puts "FAIL flat timing $label: $file is missing"
        exit 1
    }
}

# the specification's limits, in ps
set insertion_limit 595.0
set skew_limit 100.0
set wrap_spread_limit 35.0
set port_offset_limit 30.0
set tiles 16

# one corner a session, as sign-off times them
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_DESIGN)
if {$top_spef ne "none"} { read_spef $top_spef }

proc tile_name {phase} { return "tile\[$phase\].u_tile" }
proc tile_pattern {phase} { return "tile\\\[$phase\\\].u_tile" }

set found [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dpd_tile" *] { get_full_name $cell }]]
set expected {}
for {set phase 0} {$phase < $tiles} {incr phase} { lappend expected [tile_name $phase] }
if {$found ne [lsort -dictionary $expected]} {
    puts "FAIL flat timing $label: tile instances are {$found}, expected $tiles named tile\[P\].u_tile"
    exit 1
}
for {set phase 0} {$phase < $tiles} {incr phase} {
    read_spef -path [tile_name $phase] $::env(CHECK_TILE_SPEF)
}

# port budgets of the constraints count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set failed 0
if {$top_spef eq "none"} {
    puts "FAIL flat timing $label: no parasitics read for the top's own nets, so no figure below is a result"
    set failed 1
}
proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        set ::failed 1
    }
}

# receiving pins of each hop as {phase port sending phase}
proc hop_pins {port width first last step {low 0}} {
    set list {}
    for {set phase $first} {$phase <= $last} {incr phase} {
        for {set bit $low} {$bit < $width} {incr bit} { lappend list $phase "$port\[$bit\]" [expr {$phase - $step}] }
    }
    return $list
}
if {$mode eq "func"} {
    # tile 1's W2 takes the wrapped phase 15 from tile 0's W1, over the history hop
    set groups [dict create \
        hist [hop_pins hist_in 28 1 15 1] \
        capt [hop_pins capt_in 210 0 14 -1] \
        coef [hop_pins coef_in 21 1 15 1] \
        ctrl [hop_pins ctrl_in 3 1 15 1] \
        wrap [hop_pins hist_in 28 0 0 -15] \
        wrap_tail [hop_pins hist_in 28 1 1 1 14]]
} elseif {$mode eq "shift"} {
    set groups [dict create scan [hop_pins scan_in 16 1 15 1]]
} else {
    puts "FAIL flat timing: CHECK_MODE must be func or shift, not $mode"
    exit 1
}

# wrap registers: input register and W1 of tile 15 launch, W1 and W2 of tile 0 and W2 of tile 1 capture
set wrap_launch [concat [get_pins "[tile_pattern 15]/u_alignment.input_q*/CLK"] [get_pins "[tile_pattern 15]/u_alignment.w1_q*/CLK"]]
set wrap_capture [concat [get_pins "[tile_pattern 0]/u_alignment.w1_q*/CLK"] [get_pins "[tile_pattern 0]/u_alignment.w2_q*/CLK"] \
    [get_pins "[tile_pattern 1]/u_alignment.w2_q*/CLK"]]
set wrap_registers [dict create \
    launch [lmap pin $wrap_launch { file dirname [get_full_name $pin] }] \
    wrap [lmap pin [lrange $wrap_capture 0 27] { file dirname [get_full_name $pin] }] \
    wrap_tail [lmap pin [lrange $wrap_capture 28 end] { file dirname [get_full_name $pin] }]]

proc ps {value} { format %.1f $value }

proc phase_of {name} {
    if {[regexp {^tile\[([0-9]+)\]\.u_tile/} $name -> phase]} { return $phase }
    return ""
}

# worst slack, total negative slack and coverage of one hop group; every
# receiving pin must lie on a timed path from the sending tile, and the wrap's
# paths must run between its own registers
proc judge_group {group side} {
    global label groups wrap_registers
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set pins {}
    set sender {}
    set absent {}
    set strays {}
    foreach {phase port from} [dict get $groups $group] {
        set name "[tile_name $phase]/$port"
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            lappend absent $name
            continue
        }
        lappend pins $pin
        dict set sender $phase $from
    }
    if {[llength $absent]} {
        verdict 0 "$kind $label $group: [llength $absent] receiving pins not found, first [lindex $absent 0]"
        return
    }

    # every receiving pin on a timed path
    set missing {}
    foreach pin $pins {
        if {![llength [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]]} {
            lappend missing [get_full_name $pin]
        }
    }
    if {[llength $missing]} {
        verdict 0 "$kind $label $group: [llength $missing] of [llength $pins] receiving pins on no timed path, first [lindex $missing 0]"
        return
    }

    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    set tns 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set phase [phase_of $end]
        if {$phase eq "" || ![dict exists $sender $phase] || [phase_of $start] ne [dict get $sender $phase]} {
            lappend strays "$start to $end"
        } elseif {$group eq "wrap" && [file dirname $start] ni [dict get $wrap_registers launch]} {
            lappend strays "$start to $end, from no launch register of the wrap"
        } elseif {[dict exists $wrap_registers $group] && [file dirname $end] ni [dict get $wrap_registers $group]} {
            lappend strays "$start to $end, to no capture register of the wrap"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_path "$start to $end"
        }
        if {$slack < 0} { set tns [expr {$tns + $slack}] }
    }
    if {[llength $strays]} {
        verdict 0 "$kind $label $group: [llength $strays] paths not between the hop's tiles, first [lindex $strays 0]"
        return
    }
    verdict [expr {$worst >= 0}] [format "%s %s %s: %d pins, %d endpoints, worst %s ps (%s), TNS %s ps" \
        $kind $label $group [llength $pins] [llength $paths] [ps $worst] $worst_path [ps $tns]]
}

proc report_figure {judged ok text} {
    if {$judged} { verdict $ok $text } else { puts "INFO $text" }
}

set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
    foreach group [dict keys $groups] { judge_group $group $side }
}

# every path of the array, and each tile's own paths, since a tile alone is
# timed with ideal neighbours and its own view of the clock
set launch {}
set capture {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set phase [phase_of [get_full_name $pin]]
    if {$phase ne ""} { dict lappend launch $phase $pin }
}
foreach pin [all_registers -edge_triggered -data_pins] {
    set phase [phase_of [get_full_name $pin]]
    if {$phase ne ""} { dict lappend capture $phase $pin }
}
proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [lindex $worst 0]} {
            set worst [list [get_property $path slack] \
                "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"]
        }
    }
    return $worst
}
foreach side $sides {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [worst_of [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
    set inside ""
    for {set phase 0} {$phase < $tiles} {incr phase} {
        if {![dict exists $launch $phase] || ![dict exists $capture $phase]} continue
        set own [worst_of [find_timing_paths -from [dict get $launch $phase] -to [dict get $capture $phase] \
            -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
        if {$own ne "" && ($inside eq "" || [lindex $own 0] < [lindex $inside 0])} { set inside $own }
    }
    if {$worst eq "" || $inside eq ""} {
        verdict 0 "$kind $label every path: [expr {$worst eq "" ? "no timed path" : "no timed path inside a tile"}]"
        continue
    }
    verdict [expr {[lindex $worst 0] >= 0 && [lindex $inside 0] >= 0}] \
        "$kind $label every path: worst [ps [lindex $worst 0]] ps ([lindex $worst 1]), inside a tile [ps [lindex $inside 0]] ps ([lindex $inside 1])"
}

# clock arrival at every register of the tiles, midway between early and late
if {$mode eq "func"} {
    set arrival {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match "tile\\\[*\\\].u_tile/*" $name]} continue
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            verdict 0 "clock $label: no arrival at $name"
            continue
        }
        dict set arrival $name [expr {($late + $early) / 2.0}]
    }
    set registers [dict size $arrival]
    if {$registers == 0} {
        verdict 0 "clock $label: no tile register has a clock arrival"
    } else {
        set values [dict values $arrival]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set judged [expr {$corner eq "SS"}]
        report_figure $judged [expr {$high <= $insertion_limit}] \
            "insertion $label: [ps $low] to [ps $high] ps at $registers registers of $tiles tiles (limit [ps $insertion_limit])"
        report_figure $judged [expr {$high - $low <= $skew_limit}] \
            "skew $label: [ps [expr {$high - $low}]] ps across all tiles (limit [ps $skew_limit])"

        set wrap_times {}
        foreach pin [concat $wrap_launch $wrap_capture] {
            set name [get_full_name $pin]
            if {[dict exists $arrival $name]} { lappend wrap_times [dict get $arrival $name] }
        }
        if {[llength $wrap_times] != 70} {
            verdict 0 "wrap registers $label: [llength $wrap_times] found, 70 expected"
        } else {
            set spread [expr {[tcl::mathfunc::max {*}$wrap_times] - [tcl::mathfunc::min {*}$wrap_times]}]
            report_figure $judged [expr {$spread <= $wrap_spread_limit}] \
                "wrap registers $label: 28 launch and 42 capture within [ps $spread] ps (limit [ps $wrap_spread_limit])"
        }

        # port registers of tile 0 by fan-out and fan-in, the same in every tile
        set inputs {}
        set outputs {}
        foreach pin [get_pins "[tile_pattern 0]/*"] {
            set port [file tail [get_full_name $pin]]
            if {[regexp {^(clk|scan_en_in)$} $port]} continue
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
        set local {}
        foreach pin [get_fanout -from $inputs -endpoints_only] {
            set inst [get_property $pin instance]
            if {$inst eq "" || ![get_property $inst is_sequential]} continue
            if {[string match ICG* [get_property $inst ref_name]]} continue
            set clock [get_pins -of_objects $inst -filter "direction == input && is_clock == 1"]
            dict set local [string range [get_full_name $clock] [string length [tile_name 0]] end] 1
        }
        foreach pin [get_fanin -to $outputs -startpoints_only] {
            if {[get_property $pin is_port]} continue
            set inst [get_property $pin instance]
            if {![get_property $inst is_sequential] || [string match ICG* [get_property $inst ref_name]]} continue
            dict set local [string range [get_full_name $pin] [string length [tile_name 0]] end] 1
        }
        set port_times {}
        set unmatched {}
        for {set phase 0} {$phase < $tiles} {incr phase} {
            foreach suffix [dict keys $local] {
                set name "[tile_name $phase]$suffix"
                if {[dict exists $arrival $name]} {
                    lappend port_times [list $name [dict get $arrival $name]]
                } else {
                    lappend unmatched $name
                }
            }
        }
        if {[llength $unmatched] || [dict size $local] == 0} {
            verdict 0 "port registers $label: [llength $unmatched] of [expr {$tiles * [dict size $local]}] without an arrival, first [lindex $unmatched 0]"
        } else {
            set mean [expr {[tcl::mathop::+ {*}[lmap entry $port_times { lindex $entry 1 }]] / [llength $port_times]}]
            set far 0.0
            foreach entry $port_times {
                if {abs([lindex $entry 1] - $mean) >= $far} {
                    set far [expr {abs([lindex $entry 1] - $mean)}]
                    set far_name [lindex $entry 0]
                }
            }
            report_figure $judged [expr {$far <= $port_offset_limit}] \
                "port registers $label: [llength $port_times] of $tiles tiles, mean [ps $mean] ps, farthest [ps $far] ps off ($far_name) (limit [ps $port_offset_limit])"
        }
    }
}

exit $failed
