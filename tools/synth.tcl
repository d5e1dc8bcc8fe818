proc env_required {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [env_required SYNTH_TOP]
set files [env_required SYNTH_FILES]
set sdc [env_required SYNTH_SDC]
set libs [env_required SYNTH_LIBS]
set netlist [env_required SYNTH_OUT]
set threads [env_required SYNTH_THREADS]
set dont_use [expr {[info exists ::env(SYNTH_DONT_USE)] ? $::env(SYNTH_DONT_USE) : {}}]
set sdc_dir [expr {[info exists ::env(SYNTH_SDC_DIR)] ? $::env(SYNTH_SDC_DIR) : [file dirname $sdc]}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
set reports [file rootname $netlist]

set_thread_count $threads

# libraries
foreach lib $libs { read_liberty $lib }
if {[llength $dont_use]} { set_dont_use $dont_use }
set_tie_cells -per_port

# sources; a hardened block without a view yet stays a black box of its ports
set box_options {}
foreach box $blackboxes { lappend box_options -blackbox $box }
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend box_options -define $define }
}
read_rtl -top $top {*}$box_options {*}$files

# keep every register of the RTL by name, constant and equal ones too, so
# that the layout's checks can pair them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $sdc_dir $sdc

# power priced on the workload's activity at the ports, where a dump is given
set power_options {}
if {[info exists ::env(SYNTH_ACTIVITY)] && $::env(SYNTH_ACTIVITY) ne ""} {
    read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) $::env(SYNTH_ACTIVITY)
    set power_options [list -power $::env(SYNTH_POWER_WEIGHT)]
}

if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    lappend power_options -effort $::env(SYNTH_EFFORT)
}

synthesize {*}$power_options
report_results > $reports.results.txt
report_cell_usage > $reports.cells.txt
report_checks -path_count 20 -group_path_count 20 > $reports.paths.txt
write_netlist $netlist
write_register_record $reports.registers.txt
