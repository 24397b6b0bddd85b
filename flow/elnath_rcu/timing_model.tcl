# Timing model of the routed top at one corner and one mode, for the chip

# One corner a session: with several loaded, every arc would take the slow
# corner's clock-to-output. The model is written from the hand-off netlists
# and parasitics, with the partitions read flat, so that it holds what flat
# timing of the views sees.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_DESIGN)

# The hand-off constraints of the mode, without the input driver. The writer
# leaves out port delays and loads, and puts the derates into the check arcs
# but not into the delay arcs, so the chip derates the model's cell delays.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
foreach instance $::env(HANDOFF_INSTANCES) {
  read_spef -path $instance $::env(HANDOFF_PARTITION_SPEF)
}

write_timing_model -library_name $::env(HANDOFF_DESIGN)_${mode}_$corner \
  -cell_name $::env(HANDOFF_DESIGN) $::env(HANDOFF_MODEL)
