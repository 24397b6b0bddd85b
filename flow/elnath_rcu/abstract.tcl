# Abstract of the routed top, for the chip
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_STAGE)
set block [ord::get_db_block]

# Signals route on Metal2 to Metal5 and the grid takes TopMetal1, so the chip
# may route over none of them. TopMetal2 keeps the straps' own shapes, so that
# the chip grid can reach the supply taps between them.
set die [$block getDieArea]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_factor 0 $::env(FLOW_VIEWS)/$design.lef
