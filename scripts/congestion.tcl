# Global route of a placed stage, for its congestion report by layer
source flow/$::env(FLOW_LEVEL)/setup.tcl
load_stage $::env(FLOW_STAGE)

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $results/$::env(FLOW_STAGE).congestion.rpt
