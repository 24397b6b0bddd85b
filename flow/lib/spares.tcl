# Spare cell clusters and fixed tie pairs

# cluster contents: name in the cluster, then master
set spare_cells {
  tielo0 sg13g2_tielo
  tielo1 sg13g2_tielo
  tiehi  sg13g2_tiehi
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  aoi21  sg13g2_a21oi_1
  oai21  sg13g2_o21ai_1
  mux2   sg13g2_mux2_1
  buf    sg13g2_buf_1
  inv0   sg13g2_inv_1
  inv1   sg13g2_inv_1
  gate   sg13g2_slgcp_1
  flop   sg13g2_dfrbp_1
}

# Every input goes to one of the cluster's ties. The kit's Liberty limits
# fanout to 8 and a cluster has 21 inputs, so it takes two tie-lows. The clock
# gate's clock input is tied low and its output clocks the spare flop.
set spare_ties {
  tielo0 {gate/CLK gate/GATE gate/SCE flop/D buf/A inv0/A inv1/A mux2/S}
  tielo1 {oai21/A1 oai21/A2 oai21/B1 mux2/A0 mux2/A1}
  tiehi  {flop/RESET_B nand2/A nand2/B nor2/A nor2/B aoi21/A1 aoi21/A2 aoi21/B1}
}

# Fixed and firm cells, SRAM or partition halos and hard blockages, as boxes
# in DBU, which spares must not overlap
proc placement_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Free x in row for a span of width, nearest to x, or empty
proc row_free_x {row width x obstacles} {
  set box [$row getBBox]
  set site [$row getSpacing]
  set lx [$box xMin]
  set ux [expr {[$box xMax] - $width}]
  if {$ux < $lx} {
    return {}
  }
  set ly [$box yMin]
  set uy [$box yMax]

  # x ranges that the obstacles in this row rule out
  set blocked {}
  foreach obstacle $obstacles {
    lassign $obstacle bx0 by0 bx1 by1
    if {$by1 <= $ly || $by0 >= $uy} continue
    lappend blocked [list [expr {$bx0 - $width}] $bx1]
  }

  # candidates: x itself and the edges of the ranges ruled out
  set candidates [list $x]
  foreach range $blocked {
    lassign $range from to
    lappend candidates $from $to
  }
  set best {}
  foreach candidate $candidates {
    set candidate [expr {$lx + int(round(double($candidate - $lx) / $site)) * $site}]
    foreach step [list 0 $site [expr {-$site}]] {
      set c [expr {$candidate + $step}]
      if {$c < $lx || $c > $ux} continue
      set free 1
      foreach range $blocked {
        lassign $range from to
        if {$c > $from && $c < $to} {
          set free 0
          break
        }
      }
      if {$free && ($best eq "" || abs($c - $x) < abs($best - $x))} {
        set best $c
      }
    }
  }
  return $best
}

# Lower-left corner and orientation for a span of width (DBU) in one row,
# nearest to the point x y (DBU, centre of the span), within radius
proc free_span {x y width radius obstacles} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $radius} continue
    set span_x [row_free_x $row $width [expr {$x - $width / 2}] $obstacles]
    if {$span_x eq ""} continue
    set distance [expr {hypot($span_x + $width / 2 - $x, $row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $span_x [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

# Places insts side by side, fixed, in the free row span nearest to x y (um)
proc place_fixed_row {insts x y radius} {
  set dbu [[ord::get_db_block] getDefUnits]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set span [free_span [expr {int($x * $dbu)}] [expr {int($y * $dbu)}] $width \
    [expr {int($radius * $dbu)}] [placement_obstacles]]
  if {$span eq ""} {
    error [format "no free row span of %.2f um within %.0f um of (%.1f, %.1f)" \
      [expr {$width / double($dbu)}] $radius $x $y]
  }
  lassign $span span_x span_y orient
  set start [list [expr {$span_x / double($dbu)}] [expr {$span_y / double($dbu)}]]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $span_x $span_y
    $inst setPlacementStatus FIRM
    incr span_x [[$inst getMaster] getWidth]
  }
  return $start
}

# One cluster named spare_<index>_<cell>, placed fixed near x y (um). Gates
# and ties are dont_touch. The flop is not, so the tree builder can take it
# once a fix joins its gate to the clock.
proc create_spare_cluster {index x y radius} {
  global spare_cells spare_ties
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_%02d $index]

  set insts {}
  foreach {name master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for spare cells"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    dict set cells $name $inst
    lappend insts $inst
  }

  foreach {tie pins} $spare_ties {
    set net [odb::dbNet_create $block ${prefix}_${tie}_out]
    set driver [dict get $cells $tie]
    [$driver findITerm [expr {[string match tiehi* $tie] ? "L_HI" : "L_LO"}]] connect $net
    foreach pin $pins {
      lassign [split $pin /] name mterm
      set iterm [[dict get $cells $name] findITerm $mterm]
      if {$iterm eq "NULL"} {
        error "no pin $pin in the spare cluster"
      }
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  set clock [odb::dbNet_create $block ${prefix}_gclk]
  [[dict get $cells gate] findITerm GCLK] connect $clock
  [[dict get $cells flop] findITerm CLK] connect $clock

  foreach {name master_name} $spare_cells {
    if {$name ne "flop"} {
      [dict get $cells $name] setDoNotTouch 1
    }
  }
  place_fixed_row $insts $x $y $radius
}

# Clusters at the centres of an nx by ny grid over a box (um)
proc spare_grid {box nx ny} {
  lassign $box lx ly ux uy
  set points {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend points [expr {$lx + ($i + 0.5) * ($ux - $lx) / $nx}] \
        [expr {$ly + ($j + 0.5) * ($uy - $ly) / $ny}]
    }
  }
  return $points
}

# Clusters at a list of points (um), numbered on from first
proc create_spare_clusters {points first radius} {
  set index $first
  foreach {x y} $points {
    set at [create_spare_cluster $index $x $y $radius]
    puts [format "spares: cluster %02d at (%.1f, %.1f) for (%.1f, %.1f)" $index {*}$at $x $y]
    incr index
  }
  return $index
}
