foreach name {TILE_LIBS TILE_LEFS TILE_BUILD FLOW_HOME} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flow/tile/settings.tcl: $name is not set"
    }
}

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tile_libs $::env(TILE_LIBS)
set tile_lefs $::env(TILE_LEFS)
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27

# corners: the fast and typical views follow the slow ones by name
set corner_libs [dict create \
    SS $tile_libs \
    TT [string map {_SS_ _TT_} $tile_libs] \
    FF [string map {_SS_ _FF_} $tile_libs]]

# design
set top dpd_tile
set build $::env(TILE_BUILD)
set netlist $build/synth/dpd_tile.v
set sdc_func constraints/dpd_tile_func.sdc

# floorplan; the width and the rows follow from the cell area at the starting
# utilisation and the strip's ratio (flow/strip.tcl). Rows come in steps of 8
# (2.16 um, 45 M4 tracks), so that the top's grid keeps the pins on track.
set start_utilisation 0.58
set row_step 8
# release 1.0's outline, which later releases keep; the floorplan then checks
# that the cells fit it at the starting utilisation instead of deriving it
set released_outline {688 488}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set side_pin_layer M4
set wrap_pin_layer M6
set edge_pin_layer M5
# the feedthrough band starts this far below the north edge, under the input registers
set band_offset 6.0
set side_pin_pitch 0.096
set wrap_pin_pitch 0.96
set north_pin_margin 2.0

# scan
set scan_chains 16
set scan_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_column_width 2.16

# wrap lanes and their registers
set wrap_register_patterns {*.input_q* *.w1_q* *.w2_q* *.w1_wrap_q* *.w2_wrap_q*}
# The history lanes' capture registers take the largest SLVT scan flip-flop,
# whose setup and hold times leave about 3 ps more between the lanes' limits.
set lane_register_patterns {*.w1_q* *.w2_q*}
set lane_register_master SDFHx4_ASAP7_75t_SL
# launch and capture registers of the wrap, each fixed in the row of its port
# pin. The input registers stand at the east edge. W1 and W2 stand midway,
# since a history input needs about 20 um of wire to meet hold with its port buffer.
set wrap_register_places {
    u_alignment.input_q hist_out 0 east
    u_alignment.w1_q hist_in 0 middle
    u_alignment.w2_q hist_in 14 middle
}
# one repeater a lane: two SLVT buffers take 35 ps or more at the slow corner
set wrap_repeater BUFx6f_ASAP7_75t_SL
set slvt_suffix _SL
set slvt_share_limit 0.35

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.70
set port_buffer BUFx3_ASAP7_75t_L
set fast_port_buffer BUFx4f_ASAP7_75t_SL
# history inputs pick the one of these that centres their setup and hold slack
set history_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
# Sign-off reads a lane's setup about 3 ps lower and its hold about 1 ps higher
# than the router's estimate on extracted wires, so the choice aims setup this
# much above hold.
set lane_setup_bias 4.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN* DHL* DLL*}

# scan_en_out on the enable's tree, or on the port's own net through this buffer
set scan_enable_bypass 0
set scan_enable_repeater BUFx4_ASAP7_75t_R

# spares: 3 columns of 10 groups over the core, about 1.5% of the cell area
set spare_grid {3 10}
set spare_stagger 0
set spare_column_inset 6.2
set spare_halo {0 0}
set spare_share_limits {0.01 0.02}

# clock tree
set clock_wire_layer M5
# SLVT clock buffers: the timer takes 5% of the insertion on each side of a
# history input with no common-path credit, and a faster tree leaves those lanes
# about 9 ps more between setup and hold
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 30
set clock_max_slew 50
# The hand-off view's minimum period comes from the worst register path with
# the clock port ideal, about 3 ps tighter than the flow's own timing, so
# repair aims 10 ps past the setup limit.
set setup_margin 10
set hold_margin 10
set hold_buffer_share_limit 0.08
set wrap_spread_limit 15
set port_offset_limit 30

# routing and fill
set route_adjustment 0.25
set bottom_route_layer M2
set top_route_layer M6
set fill_cells {}
foreach vt {L R SL} {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# {x y orient} in database units of the free site in a row nearest x um, for a
# cell of the given width; placed and fixed cells count as taken
proc free_site {block row_index x width} {
    set row [lindex [$block getRows] $row_index]
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[$box yMin] == $row_y} { lappend spans [list [$box xMin] [$box xMax]] }
    }
    set site [$row getSpacing]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set start [expr {round($x * $dbu / $site) * $site}]
    for {set step 0} {$step < 800} {incr step} {
        foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} continue
            set clear 1
            foreach span $spans {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {$clear} { return [list $left $row_y [$row getOrient]] }
        }
    }
    error "no free site in row $row_index near $x um"
}

proc read_tile_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] { read_liberty -corner $corner $lib }
    }
}

proc read_tile_views {} {
    foreach lef $::tile_lefs { read_lef $lef }
    read_tile_libs
}

proc read_tile_libs {} {
    foreach lib $::tile_libs { read_liberty $lib }
}

# placement and repairs price power by the workload's activity at the ports,
# through the tool layer's hook where there is one
proc price_power {} {
    set hook tools/hooks/power_test.tcl
    if {[file exists $hook]} { source $hook }
}

proc read_tile_timing {} {
    read_sdc $::sdc_func
    source $::platform_dir/setRC.tcl
}

# the tile level of the 7:1 strip takes its outline and lanes from a file of its own
if {[info exists ::env(TILE_LEVEL)] && $::env(TILE_LEVEL) eq "dpd_tile_s7"} {
    source flow/tile/outline_s7.tcl
}
