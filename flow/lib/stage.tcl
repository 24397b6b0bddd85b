# Stage databases and timing set-up shared by both levels

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Reads a stage's database with the Liberty of one corner, the slow one
# unless named. With several corners named, each gets its own timing scene,
# so that repairs see setup at the slow corner and hold at the fast one.
proc load_stage {name {corners slow}} {
  global results liberty
  if {[llength $corners] == 1} {
    foreach lib [dict get $liberty $corners] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [dict get $liberty $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db $results/$name.odb
}

# The SDC holds the 5% derates and the uncertainty. Placement is timed in the
# functional mode. Any warning while the SDC is read (a name that matches
# nothing, an exception that does nothing) stops the run, but for those that
# the level lists in sdc_tolerated.
proc read_constraints {{mode func}} {
  global sdc_file rc_file
  set ::env(SIGNOFF_MODE) $mode
  set tolerated [expr {[info exists ::sdc_tolerated] ? $::sdc_tolerated : {}}]

  # A second reading starts without clocks. In the merged mode two clocks
  # share one port, and a clock made again would take the port from the other.
  if {[llength [all_clocks]]} {
    delete_clock [all_clocks]
  }
  # and without case analysis, which a new reading does not undo: the shift
  # mode's constant on rst_n would hide the functional mode's removal checks.
  unset_case_analysis [all_inputs]
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  foreach {warning id} [regexp -all -inline {\[WARNING (STA-[0-9]+)\][^\n]*} $messages] {
    if {$id ni $tolerated} {
      error "constraints: $warning"
    }
  }
  source $rc_file
}

# Stops the run on an endpoint without a constraint or a register without a
# clock. The full list of gaps goes to the report.
proc check_constraints {name} {
  global results
  check_setup -verbose > $results/$name.check_setup.rpt
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "constraints: $messages"
  }
}

# Joins the supply pins of every cell, new ones included, and stops the run
# on any that stays open.
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins open, such as [lindex $open 0]"
  }
}

# Stops the run on a macro outside the core or over another one.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set next [$other getBBox]
      if {[$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] &&
          [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
}

proc report_stage_timing {name {paths 20}} {
  global results
  set report $results/$name.timing.rpt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 >> $report
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 >> $report
  puts "timing $name: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"
}

# Instances of a master, in the order of their names
proc insts_of {master_name} {
  set named [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    list [$inst getName] $inst
  }]
  lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}
}

# Worst setup and hold slack and their totals at each corner, in ns
proc report_corner_slack {name} {
  global results
  set handle [open $results/$name.slack.rpt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set line [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $name $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $line
    puts $handle $line
  }
  close $handle
}

# Utilization as the floorplan targets count it: cell area without fill and
# decap, plus macros, over the core
proc report_utilization {name} {
  global results
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set line [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" $name \
    $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
  puts $line
  set handle [open $results/$name.utilization.rpt w]
  puts $handle $line
  close $handle
}
