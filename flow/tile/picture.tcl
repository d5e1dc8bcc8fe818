source flow/tile/settings.tcl
foreach lef $tile_lefs { read_lef $lef }
read_def $build/final/dpd_tile.def
file mkdir [file dirname $::env(TILE_PICTURE)]
save_image -resolution 0.12 $::env(TILE_PICTURE)
