# usage: openroad -exit -no_init scripts/layout_picture.tcl
# with PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS (tech LEF first) and, optionally, PICTURE_WIDTH in pixels

foreach lef [regexp -all -inline {\S+} $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# supply straps hidden and cells shown by their density, so that the floorplan reads at a glance
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  [file normalize $::env(PICTURE_PNG)]
