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
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# design
set top dpd_top
set build $::env(TOP_BUILD)
set netlist $build/synth/dpd_top.v
set sdc_func constraints/dpd_top_func.sdc
set tile_master dpd_tile
set tile_abstract $::env(TILE_ABSTRACT)

# floorplan
# x positions keep to 0.432 um (8 sites, 12 M1 and M3 tracks, 9 M5 tracks);
# y positions of macros keep to 2.16 um (8 rows, 45 M4 tracks)
set x_grid 0.432
set y_grid 2.16
set tile_count 16
set tile_channel 3.888
# logic between the memories' halo and tile 0
set logic_band 29.5
set north_margin_rows 30
set south_margin_rows 16
# the tile order follows this hop from each tile to its east neighbour
set tile_hop {ctrl_out[0] ctrl_in[0]}
set code_capture_master fakeram7_256x256
set adc_capture_master fakeram_256x64
set bank_master fakeregfile_128x64
set memory_gap 2.0
set memory_channel 7.0
set macro_halo {2.0 0.54}

# pins
set code_pin_layer M5
set west_pin_layer M6
set east_pin_layer M4
set west_ports {ahb_* obs_* frame_strobe clk hclk rst_n hresetn irq test_mode scan_en scan_in* scan_out[16]}
set east_ports {scan_out[*]}

# power grid
set rail_width 0.018
set m7_strap {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 2.0 pitch 20.0 offset 4.0}
set m9_strap {width 1.6 spacing 23.4 pitch 50.0 offset 10.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# placement
set place_density 0.65
set place_padding 1
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN* DHL* DLL*}

# scan
set raw_reset_ports {rst_n hresetn}
set scan_enable_port scan_en
set scan_chains 16
set scan_column_width 2.16
set scan_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

proc read_top_views {} {
    foreach lef $::top_lefs { read_lef $lef }
    read_lef $::tile_abstract
    foreach lib $::top_libs { read_liberty $lib }
}

proc read_top_timing {} {
    read_sdc $::sdc_func
    source $::platform_dir/setRC.tcl
}
