# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage from its DEF
# ----------------------------------------------------------------------------

# Run in openroad with QT_QPA_PLATFORM=offscreen; FLOW_DEF names the layout
# and FLOW_IMAGE the picture.

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(FLOW_DEF)

# Cells, macros and pins, without the supply grid and taps
save_image -width 1000 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  [file normalize $::env(FLOW_IMAGE)]
