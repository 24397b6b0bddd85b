# Timing model of the routed partition at one corner, for the top
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)

# One corner a session: with several loaded, every model would take the slow
# corner's clock-to-output. The model is written without the input driver,
# whose delay the top's own cells carry. The merged mode keeps the scan arcs,
# which the functional mode's case analysis would drop.
load_stage 7_eco $corner
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules -for_timing
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

# The model's clock tree delay is that of the latest register. The top
# balances its own registers against the mean, which goes beside the model.
set handle [open $results/${design}_$corner.latency w]
puts $handle [format %.4f [mean_clock_arrival clk]]
close $handle
