# Timer session on a level's hand-off views, one corner and one mode

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
file mkdir $out

# netlists and parasitics
# The top is read flat, with the partition's netlist in each instance, so
# that the clock latency counts every register behind the top's clk pin.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_DESIGN)

# The SDC's loads reach the nets only when the parasitics are read after it.
# The resolving session reads them before it too, since the constraints
# measure the clock tree.
proc read_parasitics {} {
  read_spef $::env(HANDOFF_SPEF)
  foreach instance $::env(HANDOFF_INSTANCES) {
    read_spef -path $instance $::env(HANDOFF_PARTITION_SPEF)
  }
}
if {$::env(HANDOFF_STEP) eq "resolve"} {
  read_parasitics
}

# constraints
# The level's own constraints are read as sign-off reads them, with the
# clocks propagated. The hand-off constraints must stand alone, so nothing
# is added to them.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
if {$::env(HANDOFF_STEP) eq "resolve"} {
  source $::env(HANDOFF_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  read_sdc $::env(HANDOFF_SDC)
}
sta::set_analysis_type_cmd on_chip_variation
read_parasitics

# slack at every port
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
if {$::env(HANDOFF_STEP) ne "resolve"} {
  exit
}
write_sdc -digits 4 $out/resolved.sdc

# Clock arrival of the rising edge at a pin, late and early, in ns
proc rise_arrival {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      if {$clock ne $clock_name} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } elseif {$side eq "max"} {
        dict set found $side [expr {max($time, [dict get $found $side])}]
      } else {
        dict set found $side [expr {min($time, [dict get $found $side])}]
      }
    }
    $iterator finish
  }
  return $found
}

# Mean clock latency at the rising-edge registers of each clock, late and
# early. SRAMs and cells whose output is a clock (gates) are no sinks.
set memory_pattern $::env(HANDOFF_MEMORIES)
set handle [open $out/latency.txt.new w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match $memory_pattern [get_property $cell ref_name]]} continue
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} continue
    set arrival [rise_arrival $pin $name]
    if {![dict exists $arrival max] || ![dict exists $arrival min]} continue
    lappend late [dict get $arrival max]
    lappend early [dict get $arrival min]
  }
  if {![llength $late]} {
    error "no register is on clock $name"
  }
  puts $handle [format "clock %s registers %d late %.4f early %.4f" $name [llength $late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}
close $handle
file rename -force $out/latency.txt.new $out/latency.txt
puts "hand-off timer $corner $mode: [string trim [exec cat $out/latency.txt]]"
