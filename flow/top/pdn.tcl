source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_top_views
read_db $build/pins/$top.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer values} {
    dict with values {
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
            -pitch $pitch -offset $offset -snap_to_grid
    }
}

# rails in the top region and the margins, straps over the whole die; the
# tiles bring their own grid up to M6
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
strap top M7 $m7_strap
strap top M8 $m8_strap
strap top M9 $m9_strap
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# tiles: their M6 straps under the top's M7
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# memories: their M4 pins joined by M5 straps, and those by M6 straps to the
# top's M7 straps that cross the memory. Stacks from every M4 pin straight to
# M7 would close half the M6 tracks over the memories, where the wires of the
# memories behind them and of the west edge cross.
define_pdn_grid -name memories -macro -cells [list $code_capture_master $adc_capture_master $bank_master] \
    -voltage_domains CORE -halo $macro_halo
strap memories M5 $memory_m5_strap
strap memories M6 $memory_m6_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# Keep-outs beside the code pins while the grid is built. The rails on the
# north and south edges lie on the die edge, and their stacks up to M7 land on
# M5 there as pads 0.49 um wide, which need the wide-metal spacing to a pin.
# pdngen doesn't keep that spacing from pins, so each code pin gets an M5
# blockage that reaches that far to either side, and the stacks in it are left
# out. pdngen keeps some spacing from a blockage too, so a few stacks that
# would have passed go as well. The blockages go again before the database is
# written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($code_pin_grid_spacing * $dbu)}]
set keepouts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ne $code_pin_layer} continue
            lappend keepouts [odb::dbObstruction_create $block $layer \
                [expr {[$box xMin] - $keepout}] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
        }
    }
}
puts "grid: [llength $keepouts] $code_pin_layer keep-outs beside the code pins"

pdngen

foreach obstruction $keepouts { odb::dbObstruction_destroy $obstruction }

write_db $build/pdn/$top.odb
