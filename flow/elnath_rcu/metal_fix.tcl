# Release 1.2 on the top's final database: saturating error counters and metal revision 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/spares.tcl
set fix_results $::env(METAL_FIX_RESULTS)

load_stage final
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Metal5 is kept as released, with the supply layers, so the fix's global
# routes get no room on it.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment Metal5 1.0
global_route -start_incremental

# Nets whose pins change, for the router
set changed [dict create]
proc mark_changed {net} {
  dict set ::changed [$net getName] $net
}

# Spare gates and ties are dont_touch, which holds again once the pin has moved.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    mark_changed $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  mark_changed $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "metal fix: net $name exists already"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc mean_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc is_output {iterm} {
  $iterm isOutputSignal
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Counters

# A counter's flops, bit 0 first, found by the nets on their outputs
proc counter_flops {name} {
  set flops {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set net [[ord::get_db_block] findNet "$name\[$bit\]"]
    if {$net eq "NULL"} {
      error "metal fix: no net $name\[$bit\]"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "metal fix: $name\[$bit\] has no driver"
    }
    set flop [$driver getInst]
    if {![[$flop getMaster] isSequential] || [$flop findITerm D] eq "NULL"} {
      error "metal fix: $name\[$bit\] is not driven by a flop"
    }
    lappend flops $flop
  }
  return $flops
}

# The gates that feed the counter's flops and nothing else: a gate belongs
# to the cone when every load of its output is a flop's D pin or a gate of
# the cone. The cone's inputs other than the counter's own outputs are the
# events that advance it.
proc own_cone {flops} {
  set sinks [dict create]
  foreach flop $flops {
    dict set sinks [[$flop findITerm D] getNet] 1
  }
  set members [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    set nets [dict keys $sinks]
    dict for {name inst} $members {
      foreach iterm [$inst getITerms] {
        if {![is_output $iterm] && [$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
    }
    foreach net [lsort -unique $nets] {
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[dict exists $members [$inst getName]] || [[$inst getMaster] isSequential]} continue
      set own 1
      foreach iterm [$net getITerms] {
        if {[is_output $iterm]} continue
        set load [$iterm getInst]
        set is_flop_d [expr {[lsearch -exact $flops $load] >= 0 && [[$iterm getMTerm] getName] eq "D"}]
        if {!$is_flop_d && ![dict exists $members [$load getName]]} {
          set own 0
          break
        }
      }
      if {[llength [$net getBTerms]]} {
        set own 0
      }
      if {$own} {
        dict set members [$inst getName] $inst
        set grown 1
      }
    }
  }
  return [dict values $members]
}

# The cone's input pins grouped by the net that drives them, leaving out the
# counter's own outputs
proc cone_inputs {flops cone} {
  set outputs [lmap flop $flops {[$flop findITerm Q] getNet}]
  set inputs [dict create]
  foreach inst $cone {
    foreach iterm [$inst getITerms] {
      if {[is_output $iterm] || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net in $outputs} continue
      set driver [net_driver $net]
      if {$driver ne "" && [$driver getInst] in $cone} continue
      dict lappend inputs [$net getName] $iterm
    }
  }
  return $inputs
}

# ---------------------------------------------------------------------------
# Spare clusters

proc spare_cell {cluster cell} {
  set inst [[ord::get_db_block] findInst "${cluster}_$cell"]
  if {$inst eq "NULL"} {
    error "metal fix: no spare ${cluster}_$cell"
  }
  return $inst
}

# A cluster is complete while every input of its gates sits on one of its
# own ties and every gate output is open.
proc is_complete_cluster {cluster} {
  set ties [lmap tie {tielo0 tielo1 tiehi} {
    set inst [[ord::get_db_block] findInst "${cluster}_$tie"]
    if {$inst eq "NULL"} {
      return 0
    }
    tie_net $cluster $tie
  }]
  foreach {cell master} $::spare_cells {
    if {$cell in {tielo0 tielo1 tiehi flop gate}} continue
    set inst [[ord::get_db_block] findInst "${cluster}_$cell"]
    if {$inst eq "NULL"} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![is_output $iterm]} continue
      set net [$iterm getNet]
      if {[is_output $iterm]} {
        if {$net ne "NULL"} {
          return 0
        }
      } elseif {$net eq "NULL" || $net ni $ties} {
        return 0
      }
    }
  }
  return 1
}

proc tie_net {cluster tie} {
  set inst [spare_cell $cluster $tie]
  foreach iterm [$inst getITerms] {
    if {[is_output $iterm]} {
      return [$iterm getNet]
    }
  }
  error "metal fix: $cluster $tie has no output"
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_nand2$} [$inst getName] -> cluster] && [is_complete_cluster $cluster]} {
    set cells [lmap {cell master} $spare_cells {spare_cell $cluster $cell}]
    dict set clusters $cluster [mean_centre $cells]
  }
}
puts "metal fix: [dict size $clusters] complete spare clusters"

# The counters, each with the cone inputs that the fix gates. The merger's
# cone has one input, the drop event. The sequencer's has three: the late
# start event, which feeds bits 0 and 1, and two factors of that event, the
# late condition (low when a start is late) and the frame launch, which
# form the carry into bit 2. Gating the event and the late condition holds
# every bit.
set counters {
  u_merger.report_drops    drops
  u_sequencer.late_starts  late_starts
}

set spares_used {}
proc use_spare {counter cluster cell} {
  lappend ::spares_used [list $counter $cluster $cell ${cluster}_$cell]
  spare_cell $cluster $cell
}

set plans [dict create]
foreach {counter short} $counters {
  set flops [counter_flops $counter]
  set cone [own_cone $flops]
  set inputs [cone_inputs $flops $cone]
  puts "metal fix: $counter, [llength $cone] gates of its own, inputs [dict keys $inputs]"
  foreach {net pins} $inputs {
    puts "metal fix:   $net -> [lmap pin $pins {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]"
  }

  if {$short eq "drops"} {
    if {[dict size $inputs] != 1} {
      error "metal fix: $counter has [dict size $inputs] cone inputs, not the drop event alone"
    }
    set gated [list [lindex [dict keys $inputs] 0] event]
  } else {
    if {[dict size $inputs] != 3} {
      error "metal fix: $counter has [dict size $inputs] cone inputs, not the event and its two factors"
    }

    # The event is the input driven from another input of the cone.
    set event {}
    set late {}
    foreach name [dict keys $inputs] {
      set driver [net_driver [$block findNet $name]]
      foreach iterm [[$driver getInst] getITerms] {
        if {![is_output $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in [dict keys $inputs]} {
          set event $name
          set late [[$iterm getNet] getName]
        }
      }
    }
    if {$event eq "" || ![string match sg13g2_nor2_* [[[[net_driver [$block findNet $event]] getInst] getMaster] getName]]} {
      error "metal fix: $counter: no late start event driven by a NOR of the late condition"
    }
    set gated [list $event event $late late_n]
  }
  dict set plans $counter [list $short $flops $inputs $gated [mean_centre $flops]]
}

# Four complete clusters per counter, the counters taking the nearest
# remaining cluster in turn
set taken [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach {counter short} $counters {
    set centre [lindex [dict get $plans $counter] 4]
    set best {}
    dict for {cluster position} $clusters {
      if {[dict exists $taken $cluster]} continue
      if {$best eq "" || [distance $position $centre] < [distance [dict get $clusters $best] $centre]} {
        set best $cluster
      }
    }
    if {$best eq ""} {
      error "metal fix: too few complete spare clusters"
    }
    dict set taken $best $counter
    dict lappend chosen $counter $best
  }
}

# ---------------------------------------------------------------------------
# The all-ones term and the gated nets, on spare gates
#
# Each cluster takes four bits: a NAND2 and an AOI21 with its B1 tied low
# form two NAND2 terms, and its NOR2 the AND of the four. The MUX2s of the
# third and fourth clusters, with A0 on their tie-low, and their inverters
# make two NAND8 terms, and the first cluster's OAI21, with B1 tied high, the
# AND of all sixteen. The first cluster's MUX2 passes the event unless all
# bits are set, and the second's forces the late condition high then.
foreach {counter short} $counters {
  lassign [dict get $plans $counter] short flops inputs gated centre
  set group_clusters [dict get $chosen $counter]

  # bit groups of four to clusters, nearest first
  set groups {0 1 2 3}
  set order {}
  foreach cluster $group_clusters {
    set best {}
    foreach group $groups {
      set position [mean_centre [lrange $flops [expr {4 * $group}] [expr {4 * $group + 3}]]]
      set d [distance $position [dict get $clusters $cluster]]
      if {$best eq "" || $d < $best_distance} {
        set best $group
        set best_distance $d
      }
    }
    lappend order $best
    set groups [lsearch -all -inline -not -exact $groups $best]
  }

  set and4 {}
  foreach cluster $group_clusters group $order {
    set q [lmap flop [lrange $flops [expr {4 * $group}] [expr {4 * $group + 3}]] {[$flop findITerm Q] getNet}]
    set low [new_net "eco_${short}_nand_[expr {2 * $group}]"]
    set high [new_net "eco_${short}_nand_[expr {2 * $group + 1}]"]
    set all4 [new_net "eco_${short}_and4_$group"]

    set nand [use_spare $counter $cluster nand2]
    connect_pin $nand A [lindex $q 0]
    connect_pin $nand B [lindex $q 1]
    connect_pin $nand Y $low

    set aoi [use_spare $counter $cluster aoi21]
    connect_pin $aoi A1 [lindex $q 2]
    connect_pin $aoi A2 [lindex $q 3]
    connect_pin $aoi B1 [tie_net $cluster tielo1]
    connect_pin $aoi Y $high

    set nor [use_spare $counter $cluster nor2]
    connect_pin $nor A $low
    connect_pin $nor B $high
    connect_pin $nor Y $all4
    lappend and4 $all4
  }

  set nand8 {}
  foreach index {0 1} cluster [lrange $group_clusters 2 3] {
    set all8 [new_net "eco_${short}_and8_$index"]
    set not8 [new_net "eco_${short}_nand8_$index"]
    set mux [use_spare $counter $cluster mux2]
    connect_pin $mux S [lindex $and4 [expr {2 * $index}]]
    connect_pin $mux A1 [lindex $and4 [expr {2 * $index + 1}]]
    connect_pin $mux X $all8
    set inv [use_spare $counter $cluster inv0]
    connect_pin $inv A $all8
    connect_pin $inv Y $not8
    lappend nand8 $not8
  }

  set first [lindex $group_clusters 0]
  set all16 [new_net "eco_${short}_all_ones"]
  set oai [use_spare $counter $first oai21]
  connect_pin $oai A1 [lindex $nand8 0]
  connect_pin $oai A2 [lindex $nand8 1]
  connect_pin $oai B1 [tie_net $first tiehi]
  connect_pin $oai Y $all16

  foreach {name role} $gated {
    set pins [dict get $inputs $name]
    set source [$block findNet $name]
    set held [new_net "eco_${short}_$role"]
    if {$role eq "event"} {
      set mux [use_spare $counter $first mux2]
      connect_pin $mux A0 $source
    } else {
      set second [lindex $group_clusters 1]
      set mux [use_spare $counter $second mux2]
      connect_pin $mux A0 $source
      connect_pin $mux A1 [tie_net $second tiehi]
    }
    connect_pin $mux S $all16
    connect_pin $mux X $held
    foreach pin $pins {
      set inst [$pin getInst]
      set mterm [[$pin getMTerm] getName]
      connect_pin $inst $mterm $held
      puts "metal fix: $counter, [$inst getName]/$mterm from $name to [$held getName]"
    }
  }
}

# ---------------------------------------------------------------------------
# Metal revision 1: revision bit 0's load moves from its tie-low to its tie-high
set low_cell [$block findInst "u_regs.u_metal_rev.g_bit\\\[0\\\].u_low"]
set high_cell [$block findInst "u_regs.u_metal_rev.g_bit\\\[0\\\].u_high"]
if {$low_cell eq "NULL" || $high_cell eq "NULL"} {
  error "metal fix: revision bit 0 has no tie pair"
}
set low_net [[$low_cell findITerm L_LO] getNet]
set high_net [[$high_cell findITerm L_HI] getNet]
set loads {}
foreach iterm [$low_net getITerms] {
  if {[$iterm getInst] ne $low_cell} {
    lappend loads $iterm
  }
}
if {![llength $loads]} {
  error "metal fix: revision bit 0 drives nothing from its tie-low"
}
foreach iterm $loads {
  set inst [$iterm getInst]
  set mterm [[$iterm getMTerm] getName]
  connect_pin $inst $mterm $high_net
  puts "metal fix: revision bit 0, [$inst getName]/$mterm from [$low_net getName] to [$high_net getName]"
}

# ---------------------------------------------------------------------------
# Routing of the changed nets, which lose their wires first
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The detailed router takes Metal5 off its tracks, so that it sees the other
# nets' Metal5 wires but lays none. With its range cut at Metal4 instead it
# would route every net with Metal5 wire anew, and with the range whole it
# leaves the guides for Metal5.
set metal5 [$tech findLayer Metal5]
odb::dbTrackGrid_destroy [$block findTrackGrid $metal5]
detailed_route -output_drc $fix_results/detailed_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1
make_tracks Metal5 -x_offset 0.48 -x_pitch 0.48 -y_offset 0.42 -y_pitch 0.42

check_placement
set antennas [check_antennas -report_file $fix_results/antenna.rpt]
set wiring [check_wiring]

# spares used and nets with new pins, for the run record
set handle [open $fix_results/spares_used.txt w]
foreach used $spares_used {
  lassign $used counter cluster cell inst
  lassign [centre [$block findInst $inst]] x y
  puts $handle [format "%s %s %s %s %.1f %.1f" $cluster $cell $inst $counter [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$y / [$block getDbUnitsPerMicron]}]]
}
close $handle
set handle [open $fix_results/nets_with_new_pins.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $handle $name
}
close $handle

set used_clusters [lsort -unique [lmap used $spares_used {lindex $used 1}]]
puts "metal fix: [llength $spares_used] spare cells from [llength $used_clusters] clusters ([join $used_clusters {, }]),\
  [dict size $changed] nets routed again, $antennas antenna violations, $wiring wiring faults"
if {$antennas || $wiring} {
  error "metal fix: the rerouted layout is not clean"
}

write_db $fix_results/elnath_rcu.odb
write_def $fix_results/elnath_rcu.def
write_verilog $fix_results/elnath_rcu.v
