#!/usr/bin/env tclsh
# Chain lengths from the stitching listings, as plusargs of the scan testbench
#
#   tclsh scripts/scan_lengths.tcl LISTING NETLIST [PARTITION_LISTING PARTITION_NETLIST]

proc fail {message} {
  puts stderr "scan lengths: $message"
  exit 1
}

# chain index -> flop count, checked against the scan flops of the netlist
proc read_chains {listing netlist} {
  if {[catch {open $listing} handle]} {
    fail "cannot read $listing"
  }
  set lengths [dict create]
  set listed [dict create]
  set row 0
  while {[gets $handle line] >= 0} {
    incr row
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
      fail "$listing:$row: cannot read \"$line\""
    }
    dict incr lengths $chain
    dict set listed [string map {\\ {}} $name] $chain
  }
  close $handle

  if {[catch {open $netlist} handle]} {
    fail "cannot read $netlist"
  }
  set flops 0
  set spares 0
  set module ""
  while {[gets $handle line] >= 0} {
    if {$module eq ""} {
      regexp {^\s*module\s+(\S+?)\s*\(} $line -> module
    }

    # Spare flops stay off the chains until a fix uses them.
    if {[regexp {^\s*sg13g2_s?df\w*\s+\\?(spare_\S+)\s*\(} $line -> name]} {
      if {[dict exists $listed $name]} {
        fail "$netlist: spare flop $name is on chain [dict get $listed $name] of $listing"
      }
      incr spares
      continue
    }
    if {![regexp {^\s*sg13g2_sdf\w*\s+\\?(\S+)\s*\(} $line -> name]} continue
    incr flops
    if {![dict exists $listed $name]} {
      fail "$netlist: scan flop $name is on no chain of $listing"
    }
  }
  close $handle
  if {$flops != [dict size $listed]} {
    fail "$listing lists [dict size $listed] flops, $netlist holds $flops"
  }
  puts stderr "scan lengths: $netlist: $flops scan flops on chains, $spares spare flops left out"
  return [list $module $lengths]
}

if {[llength $argv] ni {2 4}} {
  fail "usage: scan_lengths.tcl LISTING NETLIST \[PARTITION_LISTING PARTITION_NETLIST\]"
}
lassign [read_chains {*}[lrange $argv 0 1]] module lengths

# Each copy of the partition takes the next four scan ports in order
# (scan_in[4c+3:4c] on copy c, as the top's RTL connects them). Every copy
# holds the same chains.
if {[llength $argv] == 4} {
  lassign [read_chains {*}[lrange $argv 2 3]] partition partition_lengths
  set copies [llength [regexp -all -inline -line "^\\s*$partition\\s" [exec cat [lindex $argv 1]]]]
  if {$copies == 0} {
    fail "[lindex $argv 1] holds no instance of $partition"
  }
  set count [dict size $partition_lengths]
  for {set copy 0} {$copy < $copies} {incr copy} {
    dict for {chain length} $partition_lengths {
      set index [expr {$copy * $count + $chain}]
      if {[dict exists $lengths $index]} {
        fail "chain $index is both the top's and $partition copy $copy's"
      }
      dict set lengths $index $length
    }
  }
}

set plusargs {}
for {set chain 0} {$chain < [dict size $lengths]} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "no chain $chain among [lsort -integer [dict keys $lengths]]"
  }
  lappend plusargs "+length$chain=[dict get $lengths $chain]"
}
puts [join $plusargs " "]
