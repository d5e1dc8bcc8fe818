source flow/tile/settings.tcl
read_db $build/1_floorplan.odb
read_tile_libs

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en_in] getNet]

proc is_wrap_register {name} {
    foreach pattern $::wrap_register_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# every flop becomes its scan twin, and the wrap's registers take the SLVT one;
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name
set swapped 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_map $master]} continue
    set name [$inst getName]
    set twin [dict get $scan_map $master]
    if {[is_wrap_register $name]} {
        set twin [regsub {_[A-Z]+$} $twin $slvt_suffix]
        incr slvt
    }
    foreach pattern $lane_register_patterns {
        if {[string match $pattern $name]} { set twin $lane_register_master }
    }
    set scan_master [$db findMaster $twin]
    if {$scan_master eq "NULL"} { error "no master $twin" }

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# nothing sequential may be left without scan but the clock gates
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$master getName]
    if {[string match SDFH* $name] || [string match ICG* $name]} continue
    lappend left "[$inst getName] ($name)"
}
if {[llength $left]} { error "flops without a scan twin: [join [lrange $left 0 9] {, }]" }
if {$slvt == 0} { error "no wrap register matched $wrap_register_patterns" }
puts "scan_replace: $swapped flops swapped, $slvt of them to SLVT"

write_db $build/2_scan.odb
