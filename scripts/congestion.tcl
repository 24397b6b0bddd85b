# Global route of a placed stage in the open router, for its congestion
# report by layer. The router's congestion heat map needs its display, which
# failed to write an image here, so the placed stage's picture goes with it.
source flow/$::env(FLOW_LEVEL)/setup.tcl
set stage $::env(FLOW_STAGE)

foreach lef $lefs {
  read_lef $lef
}
read_def $results/$stage.def

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $results/$stage.congestion.rpt
