# Top routing
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl
load_stage 5_cts {slow fast}
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_opt_config -keep_port_buffers 1
set_routing_layers -signal $signal_layers

# The top's antenna checks see a partition only through its abstract, so
# nets across its edge get a diode beside each partition input and beside
# each gate that a partition drives. The clock trunks end 15 um from their
# pins and are left as they are.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach inst [insts_of $partition_master] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net isDoNotTouch]} continue
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[iterm_centre $iterm]
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $inst} continue
      if {[[[$load getInst] getMaster] isBlock]} {
        add_diode $net {*}[iterm_centre $load]
      } else {
        add_diode $net {*}[[$load getInst] getLocation]
      }
    }
  }
}
puts "route: $diodes diodes at partition pins and the gates they drive"
connect_supplies
detailed_placement
check_placement

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/6_route.congestion.rpt
estimate_parasitics -global_routing
report_corner_slack 6_global_route

# repair on the global routes
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The merged mode times the scan ports on scan_clk alone, so their functional
# budgets get a setup repair in the functional mode, which the stage keeps
# from here on. A return to the merged mode would keep the functional case
# analysis.
read_constraints func
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# In shift mode the register port's flops run on scan_clk, whose branch
# through the port mux is later than the mean arrival that the port budgets
# count from, so their data inputs get a hold repair of their own.
read_constraints shift
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
read_constraints func
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack 6_global_repair
report_stage_timing 6_global_repair

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
connect_supplies

set setup_slack [expr {1e9 * [sta::worst_slack -max]}]
set hold_slack [expr {1e9 * [sta::worst_slack -min]}]
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
  error [format "global route: setup %.3f ns, hold %.3f ns; detailed routing needs %.3f ns" \
    $setup_slack $hold_slack $route_slack_floor]
}

# Fill goes in before detailed routing, where the router sees it.
filler_placement $fill_cells
check_placement
connect_supplies

# detailed route
detailed_route -output_drc $results/6_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1
connect_supplies
check_placement
set antennas [check_antennas -report_file $results/6_route.antenna.rpt]
set wiring [check_wiring]
puts "route: $antennas antenna violations, $wiring wiring faults"

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_route
write_verilog $results/6_route.v

# timing on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
report_clock_tree 6_route
report_corner_slack 6_route
report_stage_timing 6_route
report_utilization 6_route
report_cell_usage > $results/6_route.cells.rpt
