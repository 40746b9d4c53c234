# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage from its DEF
# ----------------------------------------------------------------------------

# Run in openroad with QT_QPA_PLATFORM=offscreen; FLOW_DEF names the layout,
# FLOW_IMAGE the picture, FLOW_IMAGE_WIDTH its width in pixels and
# FLOW_IMAGE_HIDE the routing layers to leave out.

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(FLOW_DEF)

# Cells, macros and pins, without the supply grid and taps. The routing
# layers named in FLOW_IMAGE_HIDE are left out too, so that the upper ones
# do not cover the rest.
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1000}]
set hidden {}
if {[info exists ::env(FLOW_IMAGE_HIDE)]} {
  foreach layer $::env(FLOW_IMAGE_HIDE) {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
save_image -width $width {*}$hidden \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  [file normalize $::env(FLOW_IMAGE)]
