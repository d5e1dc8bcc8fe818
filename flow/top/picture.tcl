source [file join [file dirname [info script]] settings.tcl]
read_top_lefs
read_def $::env(TOP_PICTURE_DEF)
file mkdir [file dirname $::env(TOP_PICTURE)]

# the supply straps of M8 and M9 would cover everything else
save_image -resolution 0.5 -display_option {Layers/M9 false} -display_option {Layers/M8 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_PICTURE)
