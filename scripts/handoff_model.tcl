# Port slack of a level's timing model alone, for the views check

set out $::env(HANDOFF_OUT)
set design $::env(HANDOFF_DESIGN)
file mkdir $out
read_liberty $::env(HANDOFF_MODEL)

# A one-instance netlist round the model. Buses are declared whole, from
# the bits that the model lists.
set cell [lindex [get_lib_cells */$design] 0]
set ports {}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  set direction [get_property $pin direction]
  if {$direction ni {input output inout}} continue
  set name [get_name $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict set ports $base $direction
    dict lappend bits $base $index
  } else {
    dict set ports $name $direction
  }
}
set handle [open $out/model.v w]
puts $handle "module $design ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [dict get $bits $name]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $handle "  $direction $range$name;"
}
puts $handle "  $design model ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $handle endmodule
close $handle
read_verilog $out/model.v
link_design $design

# The model's check arcs hold the 5% derates it was written with, and its
# delay arcs hold none. The constraints' derates act on cell and net delays
# only, so they are read as they stand, as the chip must read them.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)

set handle [open $out/slack.txt.new w]
foreach side {max min} {
  puts $handle [format "worst %s %.4f" $side [worst_slack -$side]]
}
foreach port [concat [all_inputs] [all_outputs]] {
  puts $handle [format "port %s %s %s" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $handle
file rename -force $out/slack.txt.new $out/slack.txt
