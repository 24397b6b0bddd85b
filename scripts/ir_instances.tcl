# Power of every leaf instance in one activity window, for the grid analysis.
# The window's power report comes first, from the same setup.
source [file join [file dirname [info script]] power_report.tcl]

# A leaf is counted as clock tree when every output it drives is a clock net.
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tgroup\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {[get_property $pin clocks] eq ""} { set clock 0; break }
  }
  set group [expr {[string match RM_IHPSG13_* $cell] ? "sram" : ($clock ? "clock" : "cells")}]
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  puts $table "[get_full_name $inst]\t$cell\t$group\t$watts"
}
close $table
puts "INSTANCES WRITTEN"
