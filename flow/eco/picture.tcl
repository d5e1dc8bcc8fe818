source flow/top/settings.tcl
read_top_lefs
read_def $::env(ECO_PICTURE_DEF)
file mkdir [file dirname $::env(ECO_PICTURE)]

# the nets that the change moved, from its edit list, and the spares it took
set nets {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line]} continue
    set words [lassign $line op]
    switch -- $op {
        create { dict set nets [lindex $words 0] 1 }
        connect - disconnect { dict set nets [lindex $words 2] 1 }
    }
}
close $edits
set used [split [string trim [read [open $::env(ECO_USED)]]] "\n"]

# the top's logic area, or ECO_PICTURE_AREA in um, with the other signal wires
# and the grid hidden: the spares in the first colour, the routed nets in the second
set area [expr {[info exists ::env(ECO_PICTURE_AREA)] ? $::env(ECO_PICTURE_AREA) : {48 0 84 148.5}}]
foreach spare $used { select -type Inst -name $spare -highlight 0 }
foreach net [dict keys $nets] { select -type Net -name $net -highlight 1 }
save_image -area $area -resolution 0.02 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/M1 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(ECO_PICTURE)
