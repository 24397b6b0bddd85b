# Clock tree helpers: arrivals, the buffer tree's own nets, and macro clock
# pins that are moved to an earlier branch once the tree is built

# Clock arrival of the rising edge at a pin in one scene, midway between early
# and late, in ns; empty where no clock reaches it. Of several clocks the
# first reported is taken unless one is named.
proc clock_arrival {pin scene {clock {\S+}}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# Mean clock arrival over the clock pins of instances in one scene
proc mean_clock_arrival_of {insts pin_name scene {clock {\S+}}} {
  set sum 0.0
  set count 0
  foreach inst $insts {
    set time [clock_arrival [get_pins [$inst getName]/$pin_name] $scene $clock]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {$count == 0} {
    error "no clock reaches the $pin_name pins of [llength $insts] instances"
  }
  expr {$sum / $count}
}

proc is_tree_buffer {master} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]
}

proc is_inverter {master} {
  regexp {^sg13g2_inv_} [$master getName]
}

# Nets of the ungated buffer tree below a root net that carry the clock
# upright: a list of {net driver_iterm}, the driver empty on the root net.
proc clock_tree_taps {root_net} {
  set taps [list [list $root_net {}]]
  set queue [list [list $root_net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![is_tree_buffer $master]} continue
      set output [lindex [lmap term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set term
      }] 0]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      set next_inverted [expr {$inverted ^ [is_inverter $master]}]
      if {!$next_inverted} {
        lappend taps [list $next $output]
      }
      lappend queue [list $next $next_inverted]
    }
  }
  return $taps
}

# Takes the clock pins of macros off their net before the tree is built, so
# that the tree balances registers alone.
proc detach_clock_pins {insts pin_names} {
  foreach inst $insts {
    foreach name $pin_names {
      [$inst findITerm $name] disconnect
    }
  }
}

proc iterm_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Puts the clock pins of one macro on a net and buffer of their own, the
# buffer at the pins and its input still open. Returns the buffer.
proc attach_clock_buffer {inst pin_names buffer_master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation {*}[iterm_centre [$inst findITerm [lindex $pin_names 0]]]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Moves the input of a macro's clock buffer to the tap of the tree below
# root_net at which the macro's clock pin comes nearest to target (ns, in
# scene). Of the taps that the clock reaches before latest, the ones nearest
# to the buffer are tried in turn, each timed where it stands.
proc choose_clock_tap {buffer pin root_net target latest scene {tries 12}} {
  lassign [iterm_centre [$buffer findITerm X]] pin_x pin_y
  set input [$buffer findITerm A]
  set own [[$buffer findITerm X] getNet]
  set candidates {}
  foreach entry [clock_tree_taps $root_net] {
    lassign $entry net driver
    if {$net eq $own || [tap_arrival $net $scene] >= $latest} continue
    set distance 1e12
    if {$driver ne ""} {
      lassign [iterm_centre $driver] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    lappend candidates [list $distance $net]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $candidates] 0 [expr {$tries - 1}]] {
    set net [lindex $entry 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement

    # A tap that no rising clock edge reaches is passed over.
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} continue
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net]
    }
  }
  if {$best ne ""} {
    $input disconnect
    $input connect [lindex $best 1]
  }
  estimate_parasitics -placement
  puts [format "clock: %s on %s, at %.3f ns for %.3f ns (%s)" [get_full_name $pin] \
    [[$input getNet] getName] [clock_arrival $pin $scene] $target $scene]
}

# Arrival at a tap net: at its driver, or 0 at a port
proc tap_arrival {net scene} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]
    }
  }
  return 0.0
}

# Clock latency and skew at register clock pins in each scene
proc report_clock_tree {name} {
  global results
  set report $results/$name.clock.rpt
  report_clock_latency -digits 3 > $report
  report_clock_skew -digits 3 >> $report
  report_clock_skew -hold -digits 3 >> $report
}

# Clock tree delay inside a hardened block from its Liberty view: the rising
# table of kind (max_clock_tree_path or min_clock_tree_path) at a clock pin,
# read at the given input slew, in ns.
proc liberty_tree_delay {file pin_name kind slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$file has no pin $pin_name"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  set pattern {timing_type : KIND;\s*cell_rise\((\w+)\) \x7b\s*values\("([^"]+)"\)}
  if {![regexp [string map [list KIND $kind] $pattern] $body -> template values]} {
    error "$file gives no $kind at $pin_name"
  }
  set pattern {lu_table_template\(TEMPLATE\) \x7b[^\x7d]*index_1\("([^"]+)"\)}
  regexp [string map [list TEMPLATE $template] $pattern] $text -> index
  set index [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Row that holds the point y (database units), and its orientation
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return [list [$box yMin] [$row getOrient]]
    }
  }
  error "no row at y $y"
}

# Buffered trunk on a clock net from the point x0 y0 to the point x1 y1
# (database units), upright first, then across: buffers evenly spaced, the
# last one 15 um short of the end. Returns the buffers; the last one drives
# a new net, which the loads are then moved to.
proc build_trunk {net x0 y0 x1 y1 count buffer_master last_master name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set reach [expr {int(15.0 * [$block getDefUnits])}]
  set buffers {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$i == $count ? $length - $reach : $length * $i / $count}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set master [expr {$i == $count ? $last_master : $buffer_master}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer_$i]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$i]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  puts [format "clock: trunk %s, %.0f um, %d buffers" $name [expr {$length / double([$block getDefUnits])}] $count]
  return $buffers
}

# Puts buffers at a clock root, one at a time, until the mean arrival of the
# registers comes within 50 ps of target (ns, in scene, for clock). The pins
# in held stay on the root, ahead of the new buffers. Returns that arrival.
proc delay_clock_root {driver held registers target scene clock buffer_master} {
  for {set round 0} {1} {incr round} {
    set net [$driver getNet]
    foreach pin $held {
      $pin connect $net
    }
    estimate_parasitics -placement
    set time [mean_clock_arrival_of $registers CLK $scene $clock]
    if {$time >= $target - 0.05 || $round == 40} break
    foreach pin $held {
      $pin disconnect
    }
    insert_buffer -net [$net getName] -buffer_cell $buffer_master \
      -buffer_name clock_delay -net_name clock_delay
  }
  puts [format "clock: %d buffers at %s, registers at %.3f ns for %.3f ns (%s, %s)" $round \
    [[$driver getInst] getName] $time $target $clock $scene]
  return $time
}

# The first cell ahead of a clock pin that is not a buffer or inverter of
# the tree
proc clock_source_cell {iterm} {
  while {1} {
    set driver {}
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![is_tree_buffer [$driver getMaster]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}

# Moves the clock input of a gate up the buffers ahead of it, one at a time,
# while the mean arrival of its registers comes nearer to target (ns, in
# scene, for clock). Returns that arrival.
proc advance_clock_gate {gate registers target scene clock} {
  set input [$gate findITerm CLK]
  estimate_parasitics -placement
  set time [mean_clock_arrival_of $registers CLK $scene $clock]
  set steps 0
  while {$time > $target} {
    set net [$input getNet]
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getMaster]] || [is_inverter [$driver getMaster]]} break
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set earlier [mean_clock_arrival_of $registers CLK $scene $clock]
    if {abs($earlier - $target) >= abs($time - $target)} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    set time $earlier
    incr steps
  }
  puts [format "clock: %s %d buffers earlier, on %s, registers at %.3f ns for %.3f ns (%s, %s)" \
    [$gate getName] $steps [[$input getNet] getName] $time $target $clock $scene]
  return $time
}

# The instance that drives a net, or empty at a port
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
