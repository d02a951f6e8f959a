# ==========================================================================
# picture.tcl  PNG picture of a layout from its DEF
# ==========================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl
# with KIT_TCL, PICTURE_DEF, PICTURE_PNG and, for a top, PICTURE_LEFS set.
# PICTURE_WIDTH sets the width in pixels.

source $::env(KIT_TCL)
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and the M4, M6 and M7 supply straps; rails, the M5
# straps and the mesh above M7 would hide the cells.
set hidden {}
foreach layer {M1 M2 M3 M5 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(PICTURE_PNG)
