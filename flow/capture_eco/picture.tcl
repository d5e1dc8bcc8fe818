source flow/top/settings.tcl
source [file rootname $::env(ECO_PATCH)].tcl
read_top_lefs
read_def $::env(ECO_PICTURE_DEF)
file mkdir [file dirname $::env(ECO_PICTURE)]

# the west end of the top without its wires: the ECO's gates and buffers in
# the first colour, its flip-flops in the second
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option "Layers/$layer false"
}
select -type Inst -name eco* -highlight 0
foreach register [dict get $patch registers] {
    select -type Inst -name [string map {[ \\[ ] \\]} [dict get $register name]] -highlight 1
}
save_image -area {0 0 80 148.5} -resolution 0.1 {*}$hidden -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(ECO_PICTURE)
