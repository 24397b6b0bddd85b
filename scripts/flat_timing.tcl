# Flat timing of the top with its partitions, one corner and one mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set instances $::env(FLAT_INSTANCES)
file mkdir $out

# netlists and parasitics
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

proc read_parasitics {} {
  global instances
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
}
read_parasitics

# Report text of a command. Unlike with_output_to_variable, an error stops the
# session instead of leaving the text empty.
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# constraints
# Clock-path slew limits are noted as the SDC sets them, since the timer
# gives no way to read them back.
set clock_slew_limits {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set objects [lindex $args end]
    set names [lmap clock [get_clocks -quiet $objects] {get_name $clock}]
    lappend clock_slew_limits [list [lindex $args end-1] $names]
  }
  flat_set_max_transition {*}$args
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's loads reach the nets only when the parasitics are read again.
read_parasitics

# Every driver that has loads must have its wires. Outputs left open (the
# SRAMs' write-port data outputs) have none.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  lappend missing $name
}
set handle [open $out/annotation.rpt w]
puts $handle $annotation
close $handle
if {[llength $missing]} {
  error "[llength $missing] driven nets have no parasitics, such as [lrange $missing 0 3]; see $out/annotation.rpt"
}

# setup and hold
set paths $::env(FLAT_PATHS)
set report [open $out/timing.rpt w]
set summary [open $out/timing.txt.new w]
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts $summary [format "%s %s %s wns %.4f tns %.4f" $corner $mode $check $wns $tns]
  set text [capture {report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 3}]
  set handle [open $out/$check.ends.rpt w]
  puts $handle $text
  close $handle
  puts $report "$check at $corner in $mode: worst slack [format %.3f $wns] ns, total [format %.3f $tns] ns"
  puts $report $text
  set text [capture {report_checks -path_delay $side -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3}]
  puts $report $text
}
set text [capture {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}]
puts $report "check_setup\n$text"
close $report
close $summary
file rename -force $out/timing.txt.new $out/timing.txt
puts "flat timing $corner $mode:\n[string trim [exec cat $out/timing.txt]]"

# Clock arrival of the rising edge at a pin, late and early, in ns: the
# clock name, source edge and both times, one list per clock that reaches it
proc rise_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock edge]} continue
      set source [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
      set time [expr {([$path arrival] - $source) * 1e9}]
      set key "$clock $edge $side"
      if {![dict exists $found $key]} {
        dict set found $key $time
      } elseif {$side eq "max"} {
        dict set found $key [expr {max($time, [dict get $found $key])}]
      } else {
        dict set found $key [expr {min($time, [dict get $found $key])}]
      }
    }
    $iterator finish
  }
  return $found
}

proc level_of {name} {
  global instances
  set head [lindex [split $name /] 0]
  expr {$head in $instances ? $head : "top"}
}

# Sinks of the core clock: registers and the SRAMs' clock pins. A register
# whose output is a clock (a clock gate or divider) is part of the tree.
set clock_name $::env(FLAT_CLOCK)
if {[llength [get_clocks -quiet $clock_name]]} {
  set handle [open $out/clock.txt.new w]
  set memory_pattern $::env(FLAT_MEMORIES)
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match $memory_pattern [get_property $cell ref_name]]} continue
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} continue
    set name [get_full_name $pin]
    set arrivals [rise_arrivals $pin]
    if {[dict exists $arrivals "$clock_name ^ max"]} {
      puts $handle [format "register %s %s %.4f %.4f" [level_of $name] $name \
        [dict get $arrivals "$clock_name ^ max"] [dict get $arrivals "$clock_name ^ min"]]
    } else {
      puts $handle "other [level_of $name] $name [join [lsort -unique [lmap {key time} $arrivals {lindex $key 0}]]]"
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $memory_pattern"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match *CLK [get_name $pin]]} continue
      set name [get_full_name $pin]
      set arrivals [rise_arrivals $pin]
      if {[dict exists $arrivals "$clock_name ^ max"]} {
        puts $handle [format "memory %s %s %.4f %.4f" [level_of $name] $name \
          [dict get $arrivals "$clock_name ^ max"] [dict get $arrivals "$clock_name ^ min"]]
      } else {
        puts $handle "other [level_of $name] $name [join [lsort -unique [lmap {key time} $arrivals {lindex $key 0}]]]"
      }
    }
  }
  close $handle
  file rename -force $out/clock.txt.new $out/clock.txt
}

# Slew at every pin of the clock network against the SDC's clock-path
# limits. A limit set on no clock holds for all of them.
set handle [open $out/clock_slew.txt.new w]
if {[llength $clock_slew_limits]} {
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set limit {}
    foreach entry $clock_slew_limits {
      lassign $entry value names
      if {[llength $names] && ![llength [lmap name $names {if {$name ni $clocks} continue; set name}]]} continue
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
    if {$limit ne ""} {
      puts $handle [format "slew %s %.4f %.4f" [get_full_name $pin] $slew $limit]
    }
  }
} else {
  puts $handle "no clock-path slew limit in the SDC"
}
close $handle
file rename -force $out/clock_slew.txt.new $out/clock_slew.txt
