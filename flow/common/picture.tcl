source flow/common/kit.tcl
set vts $::env(LAYOUT_VT)
read_kit_lef $vts
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
