# usage: openroad -exit -no_init scripts/layout_picture.tcl
# with PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS (tech LEF first) and, optionally, PICTURE_WIDTH in pixels
# and PICTURE_DENSITY (0 shows the signal wires in place of the placement density)

foreach lef [regexp -all -inline {\S+} $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

set density 1
if {[info exists ::env(PICTURE_DENSITY)]} {
  set density $::env(PICTURE_DENSITY)
}

# supply straps hidden and cells shown by their density, so that the floorplan reads at a glance
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" [expr {$density ? "true" : "false"}]] \
  [file normalize $::env(PICTURE_PNG)]
