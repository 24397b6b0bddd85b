# Abstract of the routed partition, for the top
source [file join [file dirname [info script]] setup.tcl]
load_stage 7_eco
set block [ord::get_db_block]

# The partition routes its own signals on Metal1 to Metal5, so the top may
# route over none of them. Every such layer is closed over the whole outline
# before the abstract is written.
set die [$block getDieArea]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $results/$design.lef
