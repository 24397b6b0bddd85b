# Channel partition clock tree
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl
load_stage 4_place {slow fast}
read_constraints flow
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Every port that switches gets a buffer of its own, which later repairs keep.
set_opt_config -keep_port_buffers 1
buffer_ports
detailed_placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set srams [insts_of $sram_master]

# register tree from the clk port at the middle of the spine edge
detach_clock_pins $srams $sram_clock_pins
estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM is fed from the port over a buffered trunk to the middle of its
# pin channel, where the channel's two SRAMs face each other, and hangs on
# the tap that reaches it the advance ahead of the mean of its own bank's
# registers. Where even the trunk is too late for that, the register tree
# gets buffers at its root, ahead of which the trunks start.
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_cells {}
set trunk_inputs {}
set sram_pins {}
set sram_buffers {}
foreach {lower upper} $srams {
  lassign [iterm_centre [$lower findITerm [lindex $sram_clock_pins 0]]] lower_x lower_y
  lassign [iterm_centre [$upper findITerm [lindex $sram_clock_pins 0]]] upper_x upper_y
  set buffers [build_trunk $clock_net $port_x $port_y \
    [expr {($lower_x + $upper_x) / 2}] [expr {($lower_y + $upper_y) / 2}] \
    $sram_trunk_buffers $sram_trunk_buffer $sram_trunk_buffer [$lower getName]_clock_trunk]
  set trunk_cells [concat $trunk_cells $buffers]
  lappend trunk_inputs [[lindex $buffers 0] findITerm A]
  set trunk_end [[[lindex $buffers end] findITerm X] getNet]
  foreach inst [list $lower $upper] {
    set bank [lindex [split [$inst getName] .] 0]
    dict set bank_registers $inst [lmap reg [$block getInsts] {
      if {![string match $bank.* [$reg getName]] || [$reg findITerm CLK] eq "NULL"} continue
      set reg
    }]
    lappend sram_pins [get_pins [$inst getName]/[lindex $sram_clock_pins 0]]
    set buffer [attach_clock_buffer $inst $sram_clock_pins $sram_clock_buffer]
    [$buffer findITerm A] connect $trunk_end
    lappend sram_buffers $buffer
  }
}
for {set round 0} {1} {incr round} {
  set clock_net [[$block findBTerm clk] getNet]
  foreach pin $trunk_inputs {
    $pin connect $clock_net
  }
  estimate_parasitics -placement
  set lag 0.0
  foreach inst $srams pin $sram_pins {
    set target [expr {[mean_clock_arrival_of [dict get $bank_registers $inst] CLK $sram_clock_corner] - $sram_clock_advance}]
    dict set sram_target $inst $target
    set lag [expr {max($lag, [clock_arrival $pin $sram_clock_corner] - $target)}]
  }
  puts [format "clock: SRAMs over their trunks are %.3f ns late" $lag]
  if {$lag <= 0.02 || $round == 8} break
  foreach pin $trunk_inputs {
    $pin disconnect
  }
  insert_buffer -net [$clock_net getName] -buffer_cell $clock_delay_buffer \
    -buffer_name clock_delay -net_name clock_delay
}
foreach inst $srams pin $sram_pins buffer $sram_buffers {
  set target [dict get $sram_target $inst]
  choose_clock_tap $buffer $pin $clock_net $target [expr {$target + $sram_clock_advance}] $sram_clock_corner
}
foreach cell $trunk_cells {
  set_dont_touch [get_cells [$cell getName]]
}
detailed_placement

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 5_cts_tree
report_corner_slack 5_cts_tree
report_stage_timing 5_cts_tree

# repair, with area recovery down to the setup margin before hold repair
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_clock_tree 5_cts
report_corner_slack 5_cts
report_stage_timing 5_cts
report_utilization 5_cts
report_cell_usage > $results/5_cts.cells.rpt
save_stage 5_cts
