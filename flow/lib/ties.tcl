# Tie cells shared along the pin edges of blocks
#
# The first repair after placement gives every tied block input a tie cell of
# its own. An SRAM of the channel has 166 tied inputs (port A's write pins,
# port B's read enable and both BIST ports), so the four SRAMs take 664 tie
# cells, about 4,800 um2 or 1.5% of the partition's cells. Neighbouring pins
# on one edge of a block that are tied to the same level share one tie cell,
# up to the Liberty's fanout limit of eight. On the partition's final layout a
# shared tie's pins span 26 um of edge at the median and 194 um at most. The
# shared nets are kept from later repairs, which would split them again.

# Pin centre of an instance terminal, in DBU
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tie cell that drives net and nothing else, with this block pin as its only
# load, or empty
proc lone_block_tie {net iterm} {
  if {[llength [$net getBTerms]] != 0} {
    return {}
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    return {}
  }
  foreach other $iterms {
    if {[$other getInst] eq [$iterm getInst]} continue
    set driver [$other getInst]
    if {![$other isOutputSignal] || ![is_tie_cell $driver] || [$driver isFixed]} {
      return {}
    }
    return $driver
  }
  return {}
}

# Joins the lone ties of each block of master_name into groups of at most
# max_fanout pins, taken in order along each edge, and keeps the middle pin's
# tie of each group. Returns the count of tie cells removed.
proc share_block_ties {master_name max_fanout} {
  set removed 0
  set shared {}
  foreach block_inst [insts_of $master_name] {
    set box [$block_inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set groups [dict create]
    foreach iterm [$block_inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set tie [lone_block_tie $net $iterm]
      if {$tie eq ""} continue
      lassign [iterm_centre $iterm] x y
      # the edge, and the position along it
      set dx [expr {abs($x - $cx) * ([$box yMax] - [$box yMin])}]
      set dy [expr {abs($y - $cy) * ([$box xMax] - [$box xMin])}]
      if {$dy >= $dx} {
        set edge [expr {$y > $cy ? "north" : "south"}]
        set along $x
      } else {
        set edge [expr {$x > $cx ? "east" : "west"}]
        set along $y
      }
      dict lappend groups [list [[$tie getMaster] getName] $edge] [list $along $iterm $tie $net]
    }
    dict for {key members} $groups {
      set members [lsort -integer -index 0 $members]
      for {set first 0} {$first < [llength $members]} {incr first $max_fanout} {
        set group [lrange $members $first [expr {$first + $max_fanout - 1}]]
        lassign [lindex $group [expr {[llength $group] / 2}]] - - keep_tie keep_net
        foreach member $group {
          lassign $member - iterm tie net
          if {$tie eq $keep_tie} continue
          $iterm disconnect
          $iterm connect $keep_net
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
          incr removed
        }
        lappend shared $keep_net
      }
    }
  }
  # Later repairs would give each pin its own tie again.
  foreach net $shared {
    $net setDoNotTouch 1
  }
  return $removed
}
