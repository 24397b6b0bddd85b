# Timing model of the placed partition at one corner, for the top
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)

# One corner a session: with several loaded, every model would take the slow
# corner's clock-to-output. The model is written without the input driver,
# whose delay the top's own cells carry, and with ideal clocks as a first
# estimate.
load_stage 4_place $corner
set ::env(SDC_NO_DRIVERS) 1
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
