# Channel partition routing
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl
load_stage 5_cts {slow fast}
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_opt_config -keep_port_buffers 1
set_routing_layers -signal $signal_layers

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
# analysis. Area recovery down to the setup margin follows it.
read_constraints func
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
