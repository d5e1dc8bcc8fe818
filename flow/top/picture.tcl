source [file join [file dirname [info script]] settings.tcl]
read_top_lefs
read_def $::env(TOP_PICTURE_DEF)
file mkdir [file dirname $::env(TOP_PICTURE)]

# the supply straps of M8 and M9 would cover everything else; an area in um
# gives a closer view of part of the die
set view_options {}
if {[info exists ::env(TOP_PICTURE_AREA)] && $::env(TOP_PICTURE_AREA) ne ""} {
    set view_options [list -area $::env(TOP_PICTURE_AREA) -resolution 0.1]
} else {
    set view_options [list -resolution 0.5]
}
save_image {*}$view_options -display_option {Layers/M9 false} -display_option {Layers/M8 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_PICTURE)
