# ECO on a level's routed database: slew, load and fanout, hold with margin
# in the functional and shift modes, and antennas with margin

# Each net's pins with their cells' masters, positions and orientations. A
# net whose signature changes in the ECO loses its wires and is routed again.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The worst removal slack of the register resets, or none. Hold repair
# takes these checks too, but the corner report's hold figure leaves them out.
proc worst_removal {} {
  set paths [find_timing_paths -path_delay min -path_group asynchronous -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.3f [expr {1e9 * [[lindex $paths 0] slack]}]]
}

proc eco_timing {name} {
  global results
  report_corner_slack $name
  report_stage_timing $name
  set handle [open $results/$name.design.rpt w]
  puts $handle [format "slew violations %d, capacitance violations %d, fanout violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts $handle "removal wns [worst_removal]"
  close $handle
}

load_stage 6_route {slow fast}
set ::clock_tree_built 1
set block [ord::get_db_block]
set_dont_use $dont_use
set_opt_config -keep_port_buffers 1
set_routing_layers -signal $signal_layers

# Timing reads the parasitics extracted from the routed database in a
# session of its own, since extraction in this one would drop the router's
# patches from the database that is saved. Nets that the ECO adds or moves
# are estimated from their placement.
read_constraints flow
set_propagated_clock [all_clocks]
read_spef -corner slow $results/6_route.slow.spef
read_spef -corner fast $results/6_route.fast.spef
foreach mode {func shift} {
  read_constraints $mode
  set_propagated_clock [all_clocks]
  eco_timing 7_eco_before_$mode
}
set antennas_before [check_antennas -report_file $results/7_eco_before.antenna.rpt]
set before [net_signatures]
set placed [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  list [$inst getName] [[$inst getMaster] getName]
}]

# repairs
remove_fillers
global_route -start_incremental
read_constraints func
set_propagated_clock [all_clocks]
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -hold -hold_margin $eco_hold_margin
read_constraints shift
set_propagated_clock [all_clocks]
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -hold -hold_margin $eco_hold_margin
read_constraints func
set_propagated_clock [all_clocks]

# Cells that the ECO left alone keep their places while the new and resized
# ones are legalized.
set locked {}
foreach entry $placed {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
connect_supplies

set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [llength $locked] cells kept in place, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $results/7_eco.drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Antenna rounds on the detailed routes. Each repair takes a ratio margin
# under the limit, and the routes that it changed are finished by the router.
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  utl::teeStringBegin
  repair_antennas $antenna_cell -ratio_margin $eco_antenna_margin
  set messages [utl::teeStringEnd]
  set inserted 0
  foreach {line count} [regexp -all -inline {Inserted ([0-9]+) (?:diodes|jumpers)} $messages] {
    incr inserted $count
  }
  puts "eco: antenna round $round, $inserted diodes and jumpers"
  if {$inserted == 0} break
  check_placement
  connect_supplies
  detailed_route -output_drc $results/7_eco.drc.rpt -droute_time_limit $route_time_limit -verbose 1
}

filler_placement $fill_cells
check_placement
connect_supplies
set antennas [check_antennas -report_file $results/7_eco.antenna.rpt]
set wiring [check_wiring]
puts "eco: antenna violations $antennas_before before, $antennas after; $wiring wiring faults"

# As after routing, the database is written before extraction.
save_stage 7_eco
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on extracted wires, in each mode
extract_parasitics -ext_model_file $rc_rules -for_timing
foreach mode {func shift} {
  read_constraints $mode
  set_propagated_clock [all_clocks]
  eco_timing 7_eco_$mode
}
report_utilization 7_eco
report_cell_usage > $results/7_eco.cells.rpt
