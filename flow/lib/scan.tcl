# Scan insertion on the database: flop swap after the floorplan, stitching by
# location after a first global placement

# Each flop is rebuilt on its scan twin with the same name and nets. The twins
# differ in their pin lists, so the master cannot simply be swapped.
proc replace_scan_flops {scan_map} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} continue
    set name [$inst getName]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set twin [$db findMaster [dict get $scan_map $master_name]]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    $scan_flop setOrient $orient
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops replaced"

  # Clock gates that synthesis inferred have their test enable tied low. It
  # joins scan_en, so every gated register shifts.
  set gates 0
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm SCD] ne "NULL"} continue
    set net [$enable getNet]
    if {$net eq "NULL" || ![is_tied $net]} continue
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
  puts "scan: $gates clock gates enabled by scan_en"
}

# A net driven by a tie cell
proc is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tie_cell [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# First stage of a synchronizer, found by the name of its flop (meta)
proc is_sync_first_stage {inst} {
  regexp {(^|[./])meta([^./]*)$} [$inst getName]
}

# Flop whose D pin reads the Q pin of inst, or empty
proc next_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  return {}
}

# A cell with no signal input
proc is_tie_cell {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

# Removes the tie cells and buffers that drive nothing any more, from net
# back towards its source, with the nets that they leave empty.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      return
    }
    set driver [[lindex $iterms 0] getInst]
    if {[[lindex $iterms 0] isInputSignal]} {
      return
    }
    set source "NULL"
    if {![is_tie_cell $driver]} {
      set inputs [lmap iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $inputs] != 1 || [llength [$driver getITerms]] > 4} {
        return
      }
      set source [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $source
  }
}

# Orders flops along a U inside one band: westward through the lower half,
# eastward back through the upper half, in columns that alternate up and down,
# so both chain ends lie near the east (port) edge.
proc order_band {flops column_width} {
  set dbu [[ord::get_db_block] getDefUnits]
  set by_y [lsort -integer -index 2 [lmap f $flops {
    set loc [$f getLocation]
    list $f [lindex $loc 0] [lindex $loc 1]
  }]]
  set half [expr {[llength $by_y] / 2}]
  set order {}
  foreach part [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]] \
          westward {1 0} {
    set columns [dict create]
    foreach entry $part {
      set column [expr {[lindex $entry 1] / int($column_width * $dbu)}]
      dict lappend columns $column $entry
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$westward} {
      set keys [lreverse $keys]
    }
    set up 1
    foreach key $keys {
      set column [lsort -integer -index 2 [dict get $columns $key]]
      if {!$up} {
        set column [lreverse $column]
      }
      foreach entry $column {
        lappend order [lindex $entry 0]
      }
      set up [expr {!$up}]
    }
  }
  return $order
}

# Indices of the scan_in ports that drive nothing yet, which are the level's
# own chains; the others pass on to hardened blocks.
proc free_scan_ports {} {
  set block [ord::get_db_block]
  set free {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free $index
    }
  }
  lsort -integer $free
}

# Stitches the scan flops into chains scan_in[k] -> scan_out[k] for each k of
# chains. The flops are cut into horizontal bands of equal count, one per
# chain. Each synchronizer's second stage is moved right behind its first
# stage, so no chain ends on a first stage and a first stage drives no other
# flop.
proc stitch_scan_chains {chains column_width buffer_master listing} {
  set block [ord::get_db_block]
  set handle [open $listing w]
  set db [ord::get_db]
  set flops [lmap inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set inst
  }]

  set followers [dict create]
  foreach inst $flops {
    if {[is_sync_first_stage $inst]} {
      set second [next_stage $inst]
      if {$second eq ""} {
        error "scan: synchronizer [$inst getName] has no second stage"
      }
      dict set followers $inst $second
    }
  }
  set placed [lmap inst $flops {
    if {[lsearch -exact [dict values $followers] $inst] >= 0} continue
    set inst
  }]

  set by_y [lsort -integer -index 1 [lmap f $placed {list $f [lindex [$f getLocation] 1]}]]
  set per_chain [expr {int(ceil([llength $by_y] / double([llength $chains])))}]
  set first 0
  foreach k $chains {
    set band [lmap entry [lrange $by_y $first [expr {$first + $per_chain - 1}]] {
      lindex $entry 0
    }]
    incr first $per_chain
    set chain {}
    foreach inst [order_band $band $column_width] {
      lappend chain $inst
      if {[dict exists $followers $inst]} {
        lappend chain [dict get $followers $inst]
      }
    }

    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    set index 0
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan${k}_q$index"]
        $q connect $previous
      }
      incr index
    }

    # The RTL ties scan_out low; the tie cell, and any buffers that synthesis
    # put after it, go, and a buffer drives the port.
    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    $port disconnect
    remove_dead_drivers $old
    set out [odb::dbNet_create $block "scan${k}_out"]
    $port connect $out
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan${k}_out_buf"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
    set last [lindex $chain end]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $k has [llength $chain] flops, from [[lindex $chain 0] getName] to [$last getName]"
    foreach inst $chain {
      puts $handle "$k [$inst getName]"
    }
  }
  close $handle
}
