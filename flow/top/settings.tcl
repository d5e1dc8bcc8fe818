foreach name {TOP_LIBS TOP_LEFS TOP_BUILD TILE_ABSTRACT FLOW_HOME} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flow/top/settings.tcl: $name is not set"
    }
}

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_libs $::env(TOP_LIBS)
set top_lefs $::env(TOP_LEFS)
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# corners: the fast and typical views follow the slow ones by name, the
# memories' typical view serves at all three
set corner_libs [dict create \
    SS $top_libs \
    TT [string map {_SS_ _TT_ _SS.lib _TT.lib} $top_libs] \
    FF [string map {_SS_ _FF_ _SS.lib _FF.lib} $top_libs]]

# design: the base, the long-capture product from the same RTL, or the base
# on the 7:1 strip; files take the product's name
set top [expr {[info exists ::env(TOP_DESIGN)] ? $::env(TOP_DESIGN) : "dpd_top"}]
set top_module [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : $top}]
set build $::env(TOP_BUILD)
set netlist $build/synth/$top.v
set sdc_func constraints/dpd_top_func.sdc
set sdc_shift constraints/dpd_top_shift.sdc
set tile_master dpd_tile
set tile_abstract $::env(TILE_ABSTRACT)

# floorplan: the strip's grids, margins and memory rule, shared with the tile
source [file join [file dirname [info script]] .. strip.tcl]
# memories of words 256 to 511, in the long-capture product alone
set long_capture_scope {high_half.*}
# the tile order follows this hop from each tile to its east neighbour
set tile_hop {ctrl_out[0] ctrl_in[0]}

# pins
set code_pin_layer M5
set west_pin_layer M6
set east_pin_layer M4
set west_ports {ahb_* obs_* frame_strobe clk hclk rst_n hresetn irq test_mode scan_en scan_in* scan_out[16] scan_out[17]}
set east_ports {scan_out[*]}

# power grid
# A pair of M7 straps crosses every memory (8.36 um wide at least), since a
# memory's own straps end at its outline. Each memory draws its 2 mW from a
# few square microns, and the wide M8 carries it to M9 straps up to 25 um away.
set rail_width 0.018
set m7_strap {width 0.544 spacing 0.096 pitch 5.4 offset 2.0}
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 3.0}
# M9 straps of 3.2 um: at 1.6 um the ground drop at bank 0, 25 um south of
# its nearest bump on the 148.5 um die, read 2.35% against 2.0%
set m9_strap {width 3.2 spacing 21.8 pitch 50.0 offset 10.0}
set memory_m5_strap {width 0.312 spacing 0.768 pitch 2.16 offset 0.5}
set memory_m6_strap {width 0.544 spacing 0.096 pitch 5.4 offset 2.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# M5 wider than 0.025 um keeps 0.072 um to other metal (the kit's spacing table)
set code_pin_grid_spacing 0.072

# placement
set place_density 0.65
set keep_tile_margins_clear [expr {$top eq "dpd_top_c512"}]
set place_padding 1
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN* DHL* DLL*}

# spares: two columns of 8 groups over the logic band, the east column a
# quarter of a row pitch above the west one. With the columns 6 um inside the
# band, no point of it lies more than about 18 um from a spare of each kind.
# A half-pitch stagger leaves the middle of the band's south and north edges
# over 20 um away, whatever the columns' places.
set spare_grid {2 8}
set spare_stagger 0.25
set spare_column_inset 6.0
set spare_halo $macro_halo
set spare_share_limits {0.01 0.02}

# scan
set raw_reset_ports {rst_n hresetn}
set scan_enable_port scan_en
set scan_chains 16
set fabric_chain 16
set compute_chain 17
set scan_column_width 2.16
# a chain's last flops, which reach scan_out within the reset check's 8 shift
# edges after reset, and one more: each must be cleared by the reset
set chain_tail_length 9
set scan_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# clock tree
# The register tree is the tree builder's. The tile pins hang on a trunk of
# placed buffers: from the west edge to the middle of the row in the north
# margin, then a binary tree of equal branches over the 16 pins.
set clock_wire_layer M5
set clock_max_skew 15
set clock_max_slew 50
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set trunk_buffer BUFx16f_ASAP7_75t_SL
# a stage over 100 um of routed wire takes about as long as one over 230 um
# at the slow corner, so the trunk takes few long stages
set trunk_step 200
set trunk_row_offset 1.5
# The register tree hangs on the wire into the westmost node of this level of
# the binary tree, through a buffer of its own beside that node, so that the
# wire sees one small load more than its peers. Delay buffers at its root
# then bring the registers' mean arrival to this many ps after that of the
# tiles' registers at the fast corner, as the tree stage estimates it. The
# routed layout reads about 13 ps more: an aim of 0 here gave 12.7 ps routed,
# where hold into the tiles (code_in and the top's load bus) and out of them
# (code_out, capture) balance, and 5.8% of the cell area in hold buffers; an
# aim of 12 added a delay buffer, gave 28 ps routed and 8.4%.
set register_tap_level 1
# In the long-capture product the register tree takes one level more (2,702
# registers), and on the level 1 tap its registers arrived about 25 ps after
# the tiles' at the fast corner, which the hold repair paid for on the capture
# bus. There it hangs on the trunk where the trunk passes that node's place on
# its way east, which skips the trunk's run to the middle and back.
set register_tap_on_trunk [expr {$top eq "dpd_top_c512"}]
# The 7:1 strip keeps the level 1 tap. Its registers then arrive 7 ps (SS)
# and 11 ps (FF) after the tiles', and sign-off reads 38.7 ps of setup. Taps
# on the trunk left them 12 to 64 ps ahead at SS, which moved the port
# budgets away from the tiles' registers, or spread the tile pins over 20 ps
# near the middle, and with delay buffers they led at FF and lagged at SS.
set tap_buffer BUFx12f_ASAP7_75t_SL
set register_offset 0
# Each memory's clock pin (25 fF) gets a buffer of its own beside the memory.
# The memories' inputs need about 50 ps of hold, and a memory that leads the
# registers it talks to by about that much needs few hold buffers on its
# 1,000 inputs.
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
set memory_masters [list $code_capture_master $adc_capture_master $bank_master]
set memory_clock_pins {clk rclk wclk}
set memory_gate_master ICGx4_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL
set delay_buffers_most 4
set gate_lead_limit 10
# the kit's delay cells serve hold repair from the tree on; the weak-cell
# pattern of the placement keeps them out before. Setup repair doesn't get
# them: it once took one as a buffer with seven loads, whose slew sign-off
# read over the limit.
set hold_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}
# On the 7:1 strip the registers arrive 13 ps after the tiles' at FF, and a
# margin of 5 ps left 8.4% of the area in hold buffers; 3 ps left 7.5%, and
# sign-off then read 8.9 ps of hold.
set hold_margin [expr {$top eq "dpd_top_s7" ? 3 : 5}]
# Sign-off's extraction read slews up to 1.5% above the flow's, so electrical
# repair keeps 5% of each limit in hand.
set slew_margin 5
# Both modes hold scan_en by case analysis, so the timer gives its tree no
# slew and the repairs leave it alone. On the 7:1 strip sign-off read 333 ps
# of slew on the top's scan_en tree against the kit's 320 ps, so there the
# repair on extracted wires runs its electrical part with scan_en free.
set eco_scan_enable_slew [expr {$top eq "dpd_top_s7"}]
set scan_enable_free 0
set tile_pin_spread_limit 20
set tile_skew_limit 100
set insertion_limit 595
set hold_buffer_share_limit 0.08
set slvt_suffix _SL
set slvt_share_limit 0.35

# routing and fill
set route_adjustment 0.25
set bottom_route_layer M2
set top_route_layer M7
set fill_cells {}
foreach vt {L R SL} {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# electrical repair, then setup without the delay cells, then hold with them
proc repair_all {with_setup} {
    if {$with_setup} {
        if {$::scan_enable_free} { unset_case_analysis [get_ports $::scan_enable_port] }
        repair_design -slew_margin $::slew_margin
        if {$::scan_enable_free} { set_case_analysis 0 [get_ports $::scan_enable_port] }
        set_dont_use [get_lib_cells $::hold_cells]
        repair_timing -setup
        unset_dont_use [get_lib_cells $::hold_cells]
    }
    repair_timing -hold -hold_margin $::hold_margin
}

proc read_top_lefs {} {
    foreach lef $::top_lefs { read_lef $lef }
    read_lef $::tile_abstract
}

proc read_top_views {} {
    read_top_lefs
    foreach lib $::top_libs { read_liberty $lib }
}

proc read_top_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] { read_liberty -corner $corner $lib }
    }
}

# Every net between two tile pins must stay a plain wire across its channel,
# so the repairs leave these nets alone and their hold closes inside the tiles.
proc keep_channel_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
        set tile_pins_only 1
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne $::tile_master} { set tile_pins_only 0; break }
        }
        if {$tile_pins_only} { lappend nets [get_nets [$net getName]] }
    }
    if {![llength $nets]} { error "no nets between tile pins" }
    set_dont_touch $nets
    puts "channel nets kept from repair: [llength $nets]"
}

proc read_top_timing {} {
    read_sdc $::sdc_func
    source $::platform_dir/setRC.tcl
}
