# Floorplan and scan check of a placed level against the flow's settings

set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl

# the level's placed DEF, or another one named by CHECK_DEF
set def_file $results/4_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}

foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc check {name ok detail} {
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc routing_level {name} {
  [$::tech findLayer $name] getRoutingLevel
}

# A cell that passes one signal on: buffer, inverter or delay cell
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Nets reached from net through repeaters, net included
proc repeated_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# Follows the chain from port scan_in[index] over scan data pins to
# scan_out[index]; returns the flops in order, or an error message.
proc trace_chain {index} {
  set in [$::block findBTerm "scan_in\[$index\]"]
  set out [$::block findBTerm "scan_out\[$index\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
    return -code error "ports of chain $index missing or unconnected"
  }
  set net [$in getNet]
  set chain {}
  while {1} {
    set reached [repeated_nets $net]
    set next {}
    foreach candidate $reached {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] == 0} {
      if {[lsearch -exact $reached [$out getNet]] < 0} {
        return -code error "chain $index breaks after [llength $chain] flops"
      }
      return $chain
    }
    if {[llength $next] > 1} {
      return -code error "chain $index forks after [llength $chain] flops"
    }
    set flop [lindex $next 0]
    if {[dict exists $::chained $flop]} {
      return -code error "chain $index meets [$flop getName] a second time"
    }
    dict set ::chained $flop $index
    lappend chain $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      return -code error "chain $index ends at the open Q of [$flop getName]"
    }
  }
}

# Checks the level's own chains: all stitched, every scan flop in one of them,
# and no first synchronizer stage at a chain's end or ahead of a flop other
# than its own second stage.
proc check_chains {indices} {
  set ::chained [dict create]
  set lengths {}
  foreach index $indices {
    if {[catch {trace_chain $index} chain]} {
      check scan_chain_$index 0 $chain
      continue
    }
    set bad {}
    foreach flop $chain next [lrange $chain 1 end] {
      if {![regexp {(^|[./])meta[^./]*$} [$flop getName]]} continue
      set second {}
      foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend second [$iterm getInst]
        }
      }
      if {$next eq "" || [lsearch -exact $second $next] < 0} {
        lappend bad [$flop getName]
      }
    }
    check scan_chain_$index [expr {[llength $chain] > 0 && [llength $bad] == 0}] \
      "[llength $chain] flops[expr {[llength $bad] ? ", after a first stage: [join $bad]" : ""}]"
    lappend lengths [llength $chain]
  }
  set loose 0
  foreach inst [$::block getInsts] {
    if {[is_spare $inst]} continue
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $::chained $inst]} {
      incr loose
    }
  }
  check scan_flops [expr {$loose == 0}] "[dict size $::chained] in [llength $lengths] chains, $loose outside"
}

# The scan enable reaches every scan flop and clock gate through a buffer
# tree, no net of which drives more than the kit's fanout limit of 8.
proc check_scan_enable {} {
  set port [$::block findBTerm scan_en]
  set nets [repeated_nets [$port getNet]]
  set widest 0
  set pins 0
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr pins
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  check scan_enable [expr {$widest <= 8 && $pins > 0}] \
    "$pins enable pins behind [expr {[llength $nets] - 1}] buffers, fanout at most $widest"
}

# Flops that are no scan flops. Spare flops are plain flops on purpose and
# stay off the chains until a fix uses them.
proc check_scan_swap {} {
  set plain 0
  set spares 0
  foreach inst [$::block getInsts] {
    if {![dict exists $::scan_map [[$inst getMaster] getName]]} continue
    if {[is_spare $inst]} {
      incr spares
    } else {
      incr plain
    }
  }
  check scan_swap [expr {$plain == 0}] "$plain flops without scan, $spares spare flops left out"
}

# Signal pins and wires on the signal layers, supply wires up to the given layer
proc check_layers {supply_top} {
  lassign [split $::signal_layers -] low high
  set ok [expr {[routing_level $low] >= [routing_level Metal1] && [routing_level $high] <= [routing_level Metal5]}]
  check routing_setting $ok "signal layers $::signal_layers"
  set above {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [routing_level Metal5]} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [routing_level Metal5]} {
        lappend above [$net getName]
        break
      }
    }
  }
  check signal_layers [expr {[llength $above] == 0}] \
    "[llength $above] pins or nets above Metal5[expr {[llength $above] ? ": [lrange $above 0 4]" : ""}]"
  set supply_above {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [routing_level $supply_top]} {
          lappend supply_above [$net getName]
        }
      }
    }
  }
  check supply_layers [expr {[llength $supply_above] == 0}] "supply wires up to $supply_top"
}

# Standard cells and macros over the core, fill and decap left out
proc utilization {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  expr {$area / ([um [$::core dx]] * [um [$::core dy]])}
}

# Standard cells that overlap a box
proc cells_in {xl yl xh yh} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
      incr count
    }
  }
  return $count
}

# Standard-cell area inside a box
proc cell_area_in {xl yl xh yh} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $xh) - max([$box xMin], $xl)}]
    set dy [expr {min([$box yMax], $yh) - max([$box yMin], $yl)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + [um $dx] * [um $dy]}]
    }
  }
  return $area
}

proc check_halos {macros halo_x halo_y} {
  set missing {}
  set intruders 0
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $halo_x || [um [$halo xMax]] < $halo_x ||
        [um [$halo yMin]] < $halo_y || [um [$halo yMax]] < $halo_y} {
      lappend missing [$inst getName]
    }
    set box [$inst getBBox]
    incr intruders [cells_in \
      [expr {[$box xMin] - int($halo_x * $::dbu)}] [expr {[$box yMin] - int($halo_y * $::dbu)}] \
      [expr {[$box xMax] + int($halo_x * $::dbu)}] [expr {[$box yMax] + int($halo_y * $::dbu)}]]
  }
  check macro_halos [expr {[llength $missing] == 0 && $intruders == 0}] \
    "[llength $macros] macros, halo $halo_x x $halo_y um, [llength $missing] without, $intruders cells inside"
}

# Edge of the die that a port's pin lies on
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box yMin] <= [$::die yMin]} { return south }
  return inside
}

# Edge of a macro with its pins, from its LEF (south in R0) and orientation
proc macro_pin_edge {inst} {
  switch [$inst getOrient] {
    R0 - MY { return south }
    MX - R180 { return north }
    default { return other }
  }
}

if {$level eq "rcu_channel"} {
  check_layers TopMetal1

  set value [utilization]
  check utilization [expr {$value <= $target_utilization + 0.01 && $value >= $target_utilization - 0.10}] \
    [format "%.1f%% placed, target %.0f%% on the final layout" [expr {100 * $value}] [expr {100 * $target_utilization}]]

  # SRAM column
  set srams [insts_of $sram_master]
  set orients [lmap inst $srams {$inst getOrient}]
  check sram_orientation [expr {$orients eq {MX R0 MX R0}}] "banks 0 to 3: $orients"
  set west [lmap inst $srams {expr {[[$inst getBBox] xMin] - [$core xMin] < $sram_halo_x * $dbu}}]
  check sram_west [expr {[llength $srams] == 4 && [lsearch $west 0] < 0}] "[llength $srams] SRAMs on the west edge"
  check_halos $srams $sram_halo_x $sram_halo_y

  # Pin channels: facing pin edges, height, and the partial blockage of the
  # floorplan. Global placement ends the blockages, which the legalizer would
  # take for full ones, so in the placed design their density is checked.
  set handle [open $results/2_floorplan.def]
  set floorplan [read $handle]
  close $handle
  set partial [regexp -all -inline {PLACEMENT \+ PARTIAL ([0-9.]+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $floorplan]
  foreach {lower upper} $srams {
    set bottom [$lower getBBox]
    set top [$upper getBBox]
    set height [um [expr {[$top yMin] - [$bottom yMax]}]]
    set facing [expr {[macro_pin_edge $lower] eq "north" && [macro_pin_edge $upper] eq "south"}]
    set blockages 0
    set density 1.0
    foreach {match limit xl yl xh yh} $partial {
      if {$yl >= [$bottom yMax] && $yh <= [$top yMin] && $xh >= [$bottom xMax] && $limit <= $pin_channel_density} {
        incr blockages
        set density [expr {[cell_area_in $xl $yl $xh $yh] / ([um [expr {$xh - $xl}]] * [um [expr {$yh - $yl}]])}]
      }
    }
    check pin_channel [expr {$facing && abs($height - $pin_channel) <= 2 * $row_height && $blockages == 1
                             && $density <= $pin_channel_density / 100.0}] \
      [format "banks %s and %s: pins facing %s, %.1f um high, %d partial blockage, %.0f%% of cells" \
        [lsearch -exact $srams $lower] [lsearch -exact $srams $upper] [expr {$facing ? "yes" : "no"}] \
        $height $blockages [expr {100 * $density}]]
  }

  # ports on the spine edge
  set off {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[pin_edge $bterm] ne "east"} {
      lappend off [$bterm getName]
    }
  }
  check port_side [expr {[llength $off] == 0}] \
    "[llength $off] ports off the east edge[expr {[llength $off] ? ": [lrange $off 0 4]" : ""}]"

  check_scan_swap
  check_scan_enable
  set indices {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    lappend indices $k
  }
  check_chains $indices
}

if {$level eq "elnath_rcu"} {
  check_layers TopMetal2
  puts [format "NOTE utilization          %.1f%%, partitions and SRAMs included" [expr {100 * [utilization]}]]

  # partitions round the spine, port edges facing it
  set partitions [insts_of $partition_master]
  set orients [lmap inst $partitions {$inst getOrient}]
  check partition_orient [expr {$orients eq {R0 MY R0 MY}}] "u_chan0 to u_chan3: $orients"
  lassign $partitions nw ne sw se
  set spine_lx [[$nw getBBox] xMax]
  set spine_ux [[$ne getBBox] xMin]
  set placed [expr {[llength $partitions] == 4
    && [[$sw getBBox] xMax] == $spine_lx && [[$se getBBox] xMin] == $spine_ux
    && [[$nw getBBox] yMin] > [[$sw getBBox] yMax] && [[$ne getBBox] yMin] > [[$se getBBox] yMax]}]
  check partition_place $placed [format "spine %.1f um wide between the west and east pairs" [um [expr {$spine_ux - $spine_lx}]]]
  set away 0
  foreach inst $partitions {
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $spine_lx}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [$iterm getBBox]
      if {($west && [$pin xMax] != [$box xMax]) || (!$west && [$pin xMin] != [$box xMin])} {
        incr away
      }
    }
  }
  check partition_pins [expr {$away == 0}] "$away partition pins off the spine edge"
  foreach {north south} [list $nw $sw $ne $se] {
    set gap [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    check channel [expr {$gap <= 40.0}] [format "%s to %s: %.1f um, at most 40" [$north getName] [$south getName] $gap]
  }
  check_halos [concat $partitions [insts_of $sram_master]] $macro_halo_x $macro_halo_y

  # Over the partitions the top has only its TopMetal2 straps and their vias
  # down to the partitions' TopMetal1 pins.
  set below 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getRoutingLevel] >= [routing_level TopMetal2]} continue
        foreach inst $partitions {
          set part [$inst getBBox]
          if {[$box xMax] > [$part xMin] && [$box xMin] < [$part xMax] && [$box yMax] > [$part yMin] && [$box yMin] < [$part yMax]} {
            incr below
            break
          }
        }
      }
    }
  }
  check partition_grid [expr {$below == 0}] "$below top supply wires below TopMetal2 over the partitions"

  # point buffer facing across the merger
  lassign [insts_of $sram_master] lower upper
  set facing [expr {[macro_pin_edge $lower] eq "north" && [macro_pin_edge $upper] eq "south"
    && [[$lower getBBox] yMax] < [[$upper getBBox] yMin]
    && [[$lower getBBox] xMin] > $spine_lx && [[$lower getBBox] xMax] < $spine_ux}]
  check point_buffer $facing "[$lower getOrient] below [$upper getOrient] in the spine"

  # root gates at the spine's centre
  set centre_x [expr {($spine_lx + $spine_ux) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set far 0
  set gates 0
  foreach inst [insts_of sg13g2_slgcp_1] {
    if {![string match u_clkrst* [$inst getName]]} continue
    incr gates
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) > 100 * $dbu || abs($y - $centre_y) > 100 * $dbu} {
      incr far
    }
  }
  check root_gates [expr {$gates > 0 && $far == 0}] "$gates root gates, $far over 100 um from the spine's centre"

  # ports on the spine's north and south edges
  set north_ports {ts0_* ts1_* reg_* laser_trig}
  set south_ports {ts2_* ts3_* pt_* clk rst_n scan_clk test_mode scan_en scan_in* scan_out*}
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set box [$bterm getBBox]
    set want {north south}
    foreach pattern $north_ports {
      if {[string match $pattern $name]} { set want north }
    }
    foreach pattern $south_ports {
      if {[string match $pattern $name]} { set want south }
    }
    if {$edge ni $want || [$box xMin] < $spine_lx || [$box xMax] > $spine_ux} {
      lappend misplaced $name
    }
  }
  check port_side [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their spine edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

  # Scan: chains that pass through to a partition, and the top's own
  set own {}
  set passing 0
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set into {}
    if {[$bterm getNet] ne "NULL"} {
      foreach net [repeated_nets [$bterm getNet]] {
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
            lappend into $iterm
          }
        }
      }
    }
    if {[llength $into] == 0} {
      lappend own $index
      continue
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set from {}
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          while {[is_repeater $driver]} {
            set input {}
            foreach pin [$driver getITerms] {
              if {[$pin isInputSignal]} { set input [$pin getNet] }
            }
            set driver {}
            foreach pin [$input getITerms] {
              if {[$pin isOutputSignal]} { set driver [$pin getInst] ; set iterm $pin }
            }
            if {$driver eq ""} break
          }
          if {$driver ne "" && [[$driver getMaster] isBlock] && [string match scan_out* [[$iterm getMTerm] getName]]} {
            lappend from $iterm
          }
        }
      }
    }
    if {[llength $into] == 1 && [llength $from] == 1 && [[lindex $into 0] getInst] eq [[lindex $from 0] getInst]} {
      incr passing
    } else {
      lappend broken $index
    }
  }
  check scan_partitions [expr {$passing == 4 * [llength $partitions] && [llength $broken] == 0}] \
    "$passing chains pass through the partitions[expr {[llength $broken] ? ", broken: $broken" : ""}]"
  check_scan_swap
  check_scan_enable
  check scan_own [expr {[llength $own] == $scan_chains}] "own chains on scan_in [join $own ,]"
  check_chains $own
}

# Spare clusters: spare_NN_<cell>, every cluster complete, fixed in one row,
# each input on one of the cluster's own ties and each output open. The flop
# is clocked by the cluster's own gate.
set spare_masters {
  tielo0 sg13g2_tielo    tielo1 sg13g2_tielo    tiehi sg13g2_tiehi
  nand2  sg13g2_nand2_1  nor2   sg13g2_nor2_1   aoi21 sg13g2_a21oi_1
  oai21  sg13g2_o21ai_1  mux2   sg13g2_mux2_1   buf   sg13g2_buf_1
  inv0   sg13g2_inv_1    inv1   sg13g2_inv_1    gate  sg13g2_slgcp_1
  flop   sg13g2_dfrbp_1
}
set spare_ties {tielo0 tielo1 tiehi}

proc is_supply {iterm} {
  expr {[$iterm getSigType] in {POWER GROUND}}
}

# Pins on a net other than the given one, as instance/pin or port names
proc other_pins {net iterm} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm || [is_supply $other]} continue
    lappend pins [[$other getInst] getName]/[[$other getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return $pins
}

# Faults of one cluster, given as a dict of cell name to instance. Each is
# {kind cell message}: a "use" fault is a pin that a fix may have rewired,
# a "build" fault one that no metal-only fix may cause.
proc cluster_faults {prefix cells} {
  global spare_masters spare_ties
  set faults {}
  dict for {name inst} $cells {
    if {![dict exists $spare_masters $name]} {
      lappend faults [list build $name "$name is no cluster cell"]
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $spare_masters $name]} {
      lappend faults [list build $name "$name is $master"]
    }
    # The DEF reader takes FIXED as FIRM.
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
      lappend faults [list build $name "$name is [string tolower [$inst getPlacementStatus]]"]
    }
  }
  foreach {name master} $spare_masters {
    if {![dict exists $cells $name]} {
      lappend faults [list build $name "$name missing"]
    }
  }

  # inputs on the cluster's ties, the flop's clock on its gate
  set ties [lmap name $spare_ties {expr {"${prefix}_$name"}}]
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[is_supply $iterm]} continue
      set pin $name/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set others [other_pins $net $iterm]
      if {[$iterm getIoType] eq "INPUT"} {
        set drivers {}
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              lappend drivers [[$other getInst] getName]/[[$other getMTerm] getName]
            }
          }
          foreach bterm [$net getBTerms] {
            lappend drivers [$bterm getName]
          }
        }
        if {$pin eq "flop/CLK"} {
          set wanted [list ${prefix}_gate/GCLK]
        } else {
          set wanted [lmap tie $ties {expr {[string match *hi $tie] ? "$tie/L_HI" : "$tie/L_LO"}}]
        }
        # An open input is a fault even on a cell that a fix used.
        if {[llength $drivers] == 0} {
          lappend faults [list build $name "$pin on nothing"]
        } elseif {[llength $drivers] != 1 || [lindex $drivers 0] ni $wanted} {
          lappend faults [list use $name "$pin on [join $drivers ,]"]
        }
      } elseif {[llength $others]} {
        # Tie outputs stay inside the cluster, the gate clocks the flop
        # alone, and every other output is open.
        if {$name in $spare_ties} {
          set outside [lsearch -all -inline -not -glob $others ${prefix}_*]
        } elseif {$pin eq "gate/GCLK"} {
          set outside [lsearch -all -inline -not -exact $others ${prefix}_flop/CLK]
        } else {
          set outside $others
        }
        if {[llength $outside]} {
          lappend faults [list use $name "$pin drives [join [lrange $outside 0 2] ,]"]
        }
      }
    }
  }

  # one row, side by side
  set rows {}
  set width 0
  set lx {}
  set ux {}
  dict for {name inst} $cells {
    set box [$inst getBBox]
    if {[$box yMin] ni $rows} {
      lappend rows [$box yMin]
    }
    incr width [$box getDX]
    set lx [expr {$lx eq "" ? [$box xMin] : min($lx, [$box xMin])}]
    set ux [expr {$ux eq "" ? [$box xMax] : max($ux, [$box xMax])}]
  }
  if {[llength $rows] > 1 || $ux - $lx > 2 * $width} {
    lappend faults [list build {} [format "cells over %d rows and %.1f um" [llength $rows] [um [expr {$ux - $lx}]]]]
  }
  return $faults
}

# Spare cells that a fix used, from a list of "cluster cell instance" lines,
# which may go on with other fields. Returns a dict of cluster to cells;
# problems with the list go to errors.
proc read_spares_used {path clusters errors_name} {
  upvar $errors_name errors
  set used [dict create]
  if {[catch {open $path} handle]} {
    lappend errors "cannot read $path"
    return $used
  }
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^\s*(spare_\d+)\s+(\w+)\s+(\S+)(\s|$)} $line -> prefix cell instance]} {
      lappend errors "line $number of [file tail $path] unread: [string trim $line]"
      continue
    }
    if {$instance ne "${prefix}_$cell"} {
      lappend errors "line $number names $instance for $prefix $cell"
    } elseif {![dict exists $clusters $prefix $cell]} {
      lappend errors "$instance is not in the layout"
    } elseif {[dict exists $used $prefix] && $cell in [dict get $used $prefix]} {
      lappend errors "$instance listed twice"
    } else {
      dict lappend used $prefix $cell
    }
  }
  close $handle
  return $used
}

proc check_spares {} {
  # spare cells by cluster, and the cells of the layout by kind
  set clusters [dict create]
  set unnamed {}
  set logic {}
  set left [dict create spare 0 fill/decap 0 antenna 0 tap 0 "revision tie" 0]
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    set name [$inst getName]
    if {$type ne "CORE_SPACER" && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[string match spare_* $name]} {
      dict incr left spare
      if {[regexp {^(spare_(\d+))_(\w+)$} $name -> prefix index cell]} {
        dict set clusters $prefix $cell $inst
      } else {
        lappend unnamed $name
      }
    } elseif {$type eq "CORE_SPACER" || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
      dict incr left fill/decap
    } elseif {$type eq "CORE_ANTENNACELL" || [string match *antenna* [$master getName]]} {
      dict incr left antenna
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match *tap* [$master getName]]} {
      dict incr left tap
    } elseif {[info exists ::revision_pattern] && [string match $::revision_pattern [string map {\\ {}} $name]]} {
      dict incr left "revision tie"
    } else {
      lappend logic $inst
    }
  }

  # Clusters that a fix used, when CHECK_SPARES_USED names its list. Such a
  # cluster must differ from a complete one at the listed cells' pins alone,
  # and every listed cell must have been rewired, so that the list and the
  # layout agree. It then no longer counts as complete.
  set listed [info exists ::env(CHECK_SPARES_USED)]
  set list_errors {}
  set used [dict create]
  if {$listed} {
    set used [read_spares_used $::env(CHECK_SPARES_USED) $clusters list_errors]
  }
  set fixed {}
  set misused {}

  # complete clusters and their centres
  set complete {}
  set incomplete {}
  set spare_area 0.0
  set cells 0
  foreach prefix [lsort -dictionary [dict keys $clusters]] {
    set members [dict get $clusters $prefix]
    set faults [cluster_faults $prefix $members]
    if {[dict exists $used $prefix]} {
      set named [dict get $used $prefix]
      set rewired {}
      set wrong {}
      foreach fault $faults {
        lassign $fault kind cell message
        if {$kind eq "use" && $cell in $named} {
          lappend rewired $cell
        } elseif {$kind eq "use"} {
          lappend wrong "$message ($cell not listed)"
        } else {
          lappend wrong $message
        }
      }
      foreach cell $named {
        if {$cell ni $rewired} {
          lappend wrong "$cell listed but untouched"
        }
      }
      if {[llength $wrong]} {
        lappend misused "$prefix: [join $wrong {, }]"
      } else {
        lappend fixed "$prefix ([join $named { }])"
      }
      continue
    }
    if {[llength $faults]} {
      lappend incomplete "$prefix: [join [lmap fault $faults {lindex $fault 2}] {, }]"
      continue
    }
    set lx {}
    set ly {}
    set ux {}
    set uy {}
    dict for {name inst} $members {
      set box [$inst getBBox]
      set spare_area [expr {$spare_area + [um [$box getDX]] * [um [$box getDY]]}]
      incr cells
      set lx [expr {$lx eq "" ? [$box xMin] : min($lx, [$box xMin])}]
      set ly [expr {$ly eq "" ? [$box yMin] : min($ly, [$box yMin])}]
      set ux [expr {$ux eq "" ? [$box xMax] : max($ux, [$box xMax])}]
      set uy [expr {$uy eq "" ? [$box yMax] : max($uy, [$box yMax])}]
    }
    lappend complete [list $prefix [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
  }
  foreach name $unnamed {
    lappend incomplete "$name: no spare_NN_<cell> name"
  }
  set detail "[llength $complete] complete clusters of [expr {[llength $::spare_masters] / 2}] cells ($cells cells),\
    [llength $incomplete] incomplete"
  if {$listed} {
    append detail ", [llength $fixed] used by the fix"
  }
  if {[llength $incomplete]} {
    append detail ": [join [lrange $incomplete 0 2] {; }]"
  }
  check spare_clusters [expr {[llength $complete] > 0 && [llength $incomplete] == 0}] $detail
  if {$listed} {
    set problems [concat $list_errors $misused]
    set count [tcl::mathop::+ 0 {*}[lmap {prefix named} $used {llength $named}]]
    set detail [expr {[dict size $used] ? "[dict size $used] clusters and $count cells listed" : "no spare cell listed"}]
    if {[llength $problems]} {
      append detail ", [llength $problems] faults: [join [lrange $problems 0 3] {; }]"
    } elseif {[llength $fixed]} {
      append detail ": [join $fixed {, }]"
    }
    check spare_used [expr {[llength $problems] == 0}] $detail
  }
  puts [format "NOTE %-22s %.1f um2 in complete clusters, %.2f%% of %.0f um2 of standard cells" \
    spare_area $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}] $cell_area]

  # Largest distance from a logic cell's centre to the nearest complete
  # cluster's centre
  set worst -1.0
  set worst_cell ""
  set worst_cluster ""
  set limit [expr {$::spare_max_distance * $::dbu}]
  set beyond 0
  foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest {}
    foreach cluster $complete {
      lassign $cluster prefix cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $prefix
      }
    }
    if {$nearest ne "" && $nearest > $limit} {
      incr beyond
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_cluster $nearest_cluster
    }
  }
  set out [join [lmap {kind count} $left {expr {"$count $kind"}}] ", "]
  if {[llength $complete] == 0 || [llength $logic] == 0} {
    check spare_distance 0 "no complete cluster or no logic cell to measure ([llength $logic] logic cells; left out: $out)"
    return
  }
  set worst [um $worst]
  set detail [format "%.1f um at most, limit %.0f um, from %s to %s, %d of %d logic cells beyond (left out: %s)" \
    $worst $::spare_max_distance $worst_cell $worst_cluster $beyond [llength $logic] $out]

  # The distance bar holds for the floorplan as released. The cluster pitch
  # exceeds it, so a fix that takes any cluster breaks it by construction,
  # and after a fix the distance to the clusters left is only reported.
  if {$listed && [dict size $used]} {
    puts "NOTE spare_distance_after_fix $detail; not judged, since the fix used clusters and the cluster pitch exceeds the bar"
  } else {
    check spare_distance [expr {$worst <= $::spare_max_distance}] $detail
  }
}

check_spares

if {$failures} {
  puts "floorplan check of $level: $failures failed"
  exit 1
}
puts "floorplan check of $level: passed"
