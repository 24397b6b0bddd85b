#!/usr/bin/env tclsh
# Share of flops behind clock gates, for the partition, the top's own flops and the chip
#
#   tclsh scripts/clock_gating.tcl -liberty LIB -partition NETLIST [-top NETLIST] [-target PERCENT] [-ungated FILE]

proc fail {message} {
  puts stderr "clock gating: $message"
  puts "CLOCK GATING FAIL"
  exit 1
}

# Cell classes and pin directions from Liberty
proc read_liberty {path} {
  if {[catch {open $path} handle]} {
    fail "cannot read $path"
  }
  set cells [dict create]
  set cell ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      dict set cells $cell kind logic
      dict set cells $cell inputs {}
      dict set cells $cell outputs {}
      set pin ""
    } elseif {$cell eq ""} {
      continue
    } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*(pg_pin|bundle)\s*\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(input|output|inout)"?} $line -> direction]} {
      set list [expr {$direction eq "input" ? "inputs" : "outputs"}]
      set pins [dict get $cells $cell $list]
      if {$pin ni $pins} {
        dict set cells $cell $list [linsert $pins end $pin]
      }
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      dict set cells $cell kind gate
    } elseif {[regexp {^\s*ff\s*\(} $line] && [dict get $cells $cell kind] ne "gate"} {
      dict set cells $cell kind flop
    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
      dict set cells $cell clock $pin
    }
  }
  close $handle
  if {[dict size $cells] == 0} {
    fail "no cells in $path"
  }
  return $cells
}

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Ports, instances and net drivers of the one module in a flat netlist. Pin
# directions of cells not in Liberty come from the modules given in blocks.
proc read_netlist {path cells blocks} {
  if {[catch {open $path} handle]} {
    fail "cannot read $path"
  }
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text

  set design [dict create name "" inputs {} outputs {} instances {} drivers {}]
  set drivers [dict create]
  set instances [dict create]
  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq "" || $statement eq "endmodule"} continue
    if {[regexp {^endmodule ?(.*)$} $statement -> statement]} {
      if {$statement eq ""} continue
    }
    if {[regexp {^module (\S+?) ?\(} $statement -> name]} {
      dict set design name $name
      incr modules
    } elseif {[regexp {^(input|output|inout) (?:\[(\d+):(\d+)\] )?(.+)$} $statement -> direction msb lsb names]} {
      foreach name [split $names ","] {
        set name [net_name $name]
        set bits [list $name]
        if {$msb ne ""} {
          set bits {}
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits "$name\[$bit\]"
          }
        }
        foreach bit $bits {
          dict lappend design ${direction}s $bit
        }
      }
    } elseif {[regexp {^wire } $statement]} {
    } elseif {[regexp {^assign (.+?) ?= ?(.+)$} $statement -> target source]} {
      dict set drivers [net_name $target] [list assign [net_name $source]]
    } elseif {[regexp {^(\S+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> master name connections]} {
      set name [net_name $name]
      if {[dict exists $cells $master]} {
        set outputs [dict get $cells $master outputs]
      } elseif {[dict exists $blocks $master]} {
        set outputs [dict get $blocks $master outputs]
      } else {
        fail "$path: cell $master of $name is in no Liberty or netlist given"
      }
      set pins [dict create]
      set found [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections]
      if {[llength $found] / 3 != [regexp -all {\.\w+\s*\(} $connections]} {
        fail "$path: cannot read the connections of $name"
      }
      foreach {- pin expression} $found {
        set expression [string trim $expression]
        if {$expression eq ""} continue
        if {[regexp {^\{(.*)\}$} $expression -> list]} {
          set nets [lmap element [split $list ","] {net_name $element}]
          set bit [llength $nets]
          foreach net $nets {
            incr bit -1
            dict set pins "$pin\[$bit\]" $net
            if {"$pin\[$bit\]" in $outputs || $pin in $outputs} {
              dict set drivers $net [list $name "$pin\[$bit\]"]
            }
          }
        } else {
          set net [net_name $expression]
          dict set pins $pin $net
          if {$pin in $outputs} {
            dict set drivers $net [list $name $pin]
          }
        }
      }
      dict set instances $name [list $master $pins]
    } else {
      fail "$path: cannot read \"[string range $statement 0 80]\""
    }
  }
  if {$modules != 1} {
    fail "$path: expected one module, found $modules"
  }
  dict set design instances $instances
  dict set design drivers $drivers
  return $design
}

# Follows a clock net back to an input port. The result is the port and
# whether a clock gate stood on the way, and that gate. A test clock mux is followed on A0,
# its functional input.
proc trace_clock {design cells net} {
  global traced
  set key [dict get $design name],$net
  if {[info exists traced($key)]} {
    return $traced($key)
  }
  set path {}
  set result ""
  while {$result eq ""} {
    lappend path $net
    if {$net in [dict get $design inputs]} {
      set result [list $net 0]
      break
    }
    if {![dict exists $design drivers $net]} {
      fail "[dict get $design name]: clock net $net has no driver"
    }
    lassign [dict get $design drivers $net] instance pin
    if {$instance eq "assign"} {
      set net $pin
      continue
    }
    lassign [dict get $design instances $instance] master pins
    if {![dict exists $cells $master]} {
      fail "[dict get $design name]: clock net $net comes from the block $instance"
    }
    set inputs [dict get $cells $master inputs]
    if {[dict get $cells $master kind] eq "gate"} {
      set result [list "" 1 $instance]
    } elseif {[lsort $inputs] eq {A0 A1 S}} {
      set net [dict get $pins A0]
    } elseif {[llength $inputs] == 1} {
      set net [dict get $pins [lindex $inputs 0]]
    } else {
      fail "[dict get $design name]: cell $master ($instance) on the clock path of $net"
    }
    if {[llength $path] > 1000} {
      fail "[dict get $design name]: clock path through $net does not end"
    }
  }
  foreach step $path {
    set traced([dict get $design name],$step) $result
  }
  return $result
}

# Spare flops (spare_*) by the gate that clocks them. An unused spare flop
# is clocked by its cluster's gate, whose clock input is held by one of the
# cluster's tie cells. Once a fix uses the gate, its clock input is traced
# on like any clock, and a spare flop on a clock without a gate counts as
# ungated in the figures.
proc spare_gates {design cells flops} {
  set own 0
  set other 0
  set ungated 0
  foreach flop [lsearch -all -inline -glob -index 0 $flops spare_*] {
    lassign $flop instance - gated gate
    if {!$gated} {
      incr ungated
      continue
    }
    lassign [dict get $design instances $gate] master pins
    set net [dict get $pins [dict get $cells $master clock]]
    set tied 0
    if {[dict exists $design drivers $net]} {
      set driver [lindex [dict get $design drivers $net] 0]
      if {$driver ne "assign"} {
        set driver_master [lindex [dict get $design instances $driver] 0]
        set tied [expr {[dict exists $cells $driver_master]
          && [llength [dict get $cells $driver_master inputs]] == 0}]
      }
    }
    if {!$tied} {
      trace_clock $design $cells $net
    }
    if {$tied && [regexp {^(spare_\d+)_} $instance -> prefix] && $gate eq "${prefix}_gate"} {
      incr own
    } else {
      incr other
    }
  }
  puts "[dict get $design name]: [expr {$own + $other + $ungated}] spare flops, $own behind their own\
    spare gate with a tied clock, $other behind another or a used gate, $ungated without a gate"
}

# Flops of a design with the port that clocks each and its gating
proc flop_clocks {design cells} {
  set flops {}
  dict for {instance entry} [dict get $design instances] {
    lassign $entry master pins
    if {![dict exists $cells $master] || [dict get $cells $master kind] ne "flop"} continue
    if {![dict exists $cells $master clock]} {
      fail "flop cell $master has no clock pin in Liberty"
    }
    set clock [dict get $cells $master clock]
    if {![dict exists $pins $clock]} {
      fail "[dict get $design name]: flop $instance has no clock net"
    }
    lappend flops [list $instance {*}[trace_clock $design $cells [dict get $pins $clock]]]
  }
  return $flops
}

# Flops and gated flops of a list, with and without the spare flops
proc counts {flops} {
  set spares [lsearch -all -inline -glob -index 0 $flops spare_*]
  set total [llength $flops]
  set gated [llength [lsearch -all -index 2 $flops 1]]
  set spare_gated [llength [lsearch -all -index 2 $spares 1]]
  list $total $gated [expr {$total - [llength $spares]}] [expr {$gated - $spare_gated}]
}

proc report {label flops gated note} {
  if {$flops == 0} {
    fail "$label has no flops"
  }
  set share [expr {100.0 * $gated / $flops}]
  puts [format "%-32s %7d %7d %7.2f%%  %s" $label $flops $gated $share $note]
  return $share
}

# arguments
set options [dict create -liberty "" -partition "" -top "" -target 90 -ungated ""]
foreach {option value} $argv {
  if {![dict exists $options $option]} {
    fail "unknown option $option"
  }
  dict set options $option $value
}
if {[dict get $options -liberty] eq "" || [dict get $options -partition] eq ""} {
  fail "usage: clock_gating.tcl -liberty LIB -partition NETLIST \[-top NETLIST\] \[-target PERCENT\]"
}
set target [dict get $options -target]
set cells [dict create]
foreach library [dict get $options -liberty] {
  set cells [dict merge $cells [read_liberty $library]]
}
if {[lsearch -exact [lmap {name cell} $cells {dict get $cell kind}] gate] < 0} {
  fail "no clock gate cell in the Liberty given"
}

# partition alone
set partition [read_netlist [dict get $options -partition] $cells {}]
set part_name [dict get $partition name]
set part_flops [flop_clocks $partition $cells]
lassign [counts $part_flops] part_total part_gated part_plain part_plain_gated
puts "clock gating: [dict get $options -partition]"
puts [format "%-32s %7s %7s %8s" level flops gated share]
set failed 0
foreach label [list $part_name "$part_name, no spares"] total [list $part_total $part_plain] \
    gated [list $part_gated $part_plain_gated] {
  if {[report $label $total $gated "target ${target}%"] < $target} {
    set failed 1
  }
}
spare_gates $partition $cells $part_flops

# top's own flops, then the chip through the partition instances
if {[dict get $options -top] ne ""} {
  set blocks [dict create $part_name [dict create outputs [dict get $partition outputs]]]
  set top [read_netlist [dict get $options -top] $cells $blocks]
  set top_flops [flop_clocks $top $cells]
  lassign [counts $top_flops] top_total top_gated top_plain top_plain_gated
  puts "clock gating: [dict get $options -top]"
  report "[dict get $top name] own" $top_total $top_gated "for information, no target"
  report "[dict get $top name] own, no spares" $top_plain $top_plain_gated "for information, no target"
  spare_gates $top $cells $top_flops

  set chip_total $top_total
  set chip_gated $top_gated
  set chip_plain $top_plain
  set chip_plain_gated $top_plain_gated
  set copies 0
  dict for {instance entry} [dict get $top instances] {
    lassign $entry master pins
    if {$master ne $part_name} continue
    incr copies
    foreach flop $part_flops {
      lassign $flop name port gated
      if {!$gated} {
        if {![dict exists $pins $port]} {
          fail "$instance: clock port $port is not connected"
        }
        lassign [trace_clock $top $cells [dict get $pins $port]] - gated
      }
      incr chip_total
      incr chip_gated $gated
      if {![string match spare_* $name]} {
        incr chip_plain
        incr chip_plain_gated $gated
      }
    }
  }
  if {$copies == 0} {
    fail "the top holds no instance of $part_name"
  }
  foreach label [list "chip ($copies x $part_name + top)" "chip, no spares"] total [list $chip_total $chip_plain] \
      gated [list $chip_gated $chip_plain_gated] {
    if {[report $label $total $gated "target ${target}%"] < $target} {
      set failed 1
    }
  }
}

# ungated flops of each level, with the port that clocks them
if {[dict get $options -ungated] ne ""} {
  set handle [open [dict get $options -ungated] w]
  foreach flop $part_flops {
    if {![lindex $flop 2]} {
      puts $handle "$part_name [lindex $flop 0] [lindex $flop 1]"
    }
  }
  if {[info exists top_flops]} {
    foreach flop $top_flops {
      if {![lindex $flop 2]} {
        puts $handle "[dict get $top name] [lindex $flop 0] [lindex $flop 1]"
      }
    }
  }
  close $handle
}

if {$failed} {
  puts "CLOCK GATING FAIL: below ${target}%"
  exit 1
}
puts "CLOCK GATING PASS"
