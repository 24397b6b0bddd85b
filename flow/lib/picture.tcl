# Picture of a stage, from its DEF
source flow/$::env(FLOW_LEVEL)/setup.tcl
set stage $::env(FLOW_STAGE)

foreach lef $lefs {
  read_lef $lef
}
read_def $results/$stage.def

# Cells and macros over the outline; the grid's upper layers would hide them.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/Metal5 false} \
  $results/$stage.png
