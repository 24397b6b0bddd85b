# Top clock tree
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl
load_stage 4_place {slow fast}
read_constraints flow
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Every port that switches gets a buffer of its own, which later repairs keep.
set_opt_config -keep_port_buffers 1
buffer_ports

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set partitions [insts_of $partition_master]

# Root: the test mux and the channel gates, found from the partitions' clk pins
set gates [lmap inst $partitions {
  set gate [clock_source_cell [$inst findITerm clk]]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    error "[$inst getName]/clk is driven by [$gate getName], not by a root gate"
  }
  set gate
}]
set mux [clock_source_cell [[lindex $gates 0] findITerm CLK]]

# The root moves to the point midway between the four partition clk pins,
# with the mux in the middle, the north channels' gates in the row above
# that point and the south channels' gates in the row below, so that every
# trunk has one length.
set pins [lmap inst $partitions {iterm_centre [$inst findITerm clk]}]
set mid_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
set mid_y [expr {([lindex $pins 0 1] + [lindex $pins 2 1]) / 2}]
lassign [row_at $mid_y] upper_y upper_orient
lassign [row_at [expr {$upper_y - 1}]] lower_y lower_orient
set site_step [expr {int($site_width * $dbu)}]
set mux_width [[$mux getMaster] getWidth]
set gate_width [[[lindex $gates 0] getMaster] getWidth]
set west_x [expr {(($mid_x - $mux_width / 2) / $site_step - 2) * $site_step - $gate_width}]
set east_x [expr {(($mid_x + $mux_width / 2) / $site_step + 2) * $site_step}]
$mux setPlacementStatus PLACED
$mux setOrient $upper_orient
$mux setLocation [expr {($mid_x - $mux_width / 2) / $site_step * $site_step}] $upper_y
$mux setPlacementStatus FIRM
foreach gate $gates x [list $west_x $east_x $west_x $east_x] y [list $upper_y $upper_y $lower_y $lower_y] \
        orient [list $upper_orient $upper_orient $lower_orient $lower_orient] {
  $gate setPlacementStatus PLACED
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
}

# Channel trunks. Each gate drives a buffer beside it, which drives the
# trunk. Driven straight from the gate, the first 185 um of trunk made the
# gate's delay follow that wire's load: on the Release 1.3 layout sign-off's
# extraction put the north channels' registers 0.09 ns after the south ones'
# (flat clock check at slow), where the flow's own extraction saw all four
# trunks alike.
set trunk_cells {}
foreach inst $partitions gate $gates {
  set driver [$gate findITerm GCLK]
  set load [$inst findITerm clk]
  set head [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] [$inst getName]_clock_buffer_0]
  [$head findITerm A] connect [$driver getNet]
  set head_net [odb::dbNet_create $block [$inst getName]_clock_0]
  $head_net setSigType CLOCK
  [$head findITerm X] connect $head_net
  $head setLocation {*}[iterm_centre $driver]
  $head setPlacementStatus PLACED
  set buffers [build_trunk $head_net {*}[iterm_centre $driver] {*}[iterm_centre $load] \
    $trunk_buffers $trunk_buffer $trunk_last_buffer [$inst getName]_clock]
  set buffers [linsert $buffers 0 $head]
  $load disconnect
  $load connect [[[lindex $buffers end] findITerm X] getNet]
  set trunk_cells [concat $trunk_cells $buffers]
}
foreach cell $trunk_cells {
  set_dont_touch [get_cells [$cell getName]]
  set_dont_touch [get_nets [[[$cell findITerm X] getNet] getName]]
}
detailed_placement

# The tree of the top's own registers is built with the channel gates and
# the point buffer's SRAM clock pins off its nets. The gates return to the
# root after it, the SRAMs to an earlier branch of their own gate's tree.
set srams [insts_of $sram_master]
set sram_gate [clock_source_cell [[lindex $srams 0] findITerm [lindex $sram_clock_pins 0]]]
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
detach_clock_pins $srams $sram_clock_pins
estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Buffers at the root of the register tree, behind the point where the
# channel gates hang, delay the top's registers to the partitions' mean
# register latency. That is the mean written beside the timing view, from an
# ideal clock edge, plus what the view's clock tree delay adds for the edge
# that the trunk brings.
set gate_pins [lmap gate $gates {$gate findITerm CLK}]
foreach pin $gate_pins {
  $pin connect [[$mux findITerm X] getNet]
}
estimate_parasitics -placement
set model [lindex [dict get $liberty $clock_balance_corner] end]
set handle [open $partition_dir/${partition_master}_$clock_balance_corner.latency]
set partition_latency [string trim [read $handle]]
close $handle
set partition_time 0.0
foreach inst $partitions {
  set pin [get_pins [$inst getName]/clk]
  set partition_time [expr {$partition_time + [clock_arrival $pin $clock_balance_corner] + $partition_latency +
    [liberty_tree_delay $model clk max_clock_tree_path [get_property $pin slew_max]] -
    [liberty_tree_delay $model clk max_clock_tree_path 0.0]}]
}
set partition_time [expr {$partition_time / [llength $partitions] + $clock_balance_offset}]
set core_registers [get_cells -of_objects [all_registers -clock clk -clock_pins]]
set core_registers [lmap cell $core_registers {
  set inst [$block findInst [get_full_name $cell]]
  if {[$inst findITerm Q] eq "NULL"} continue
  set inst
}]
set ungated_registers [lmap inst $core_registers {
  if {[clock_source_cell [$inst findITerm CLK]] ne $mux} continue
  set inst
}]
set core_time [delay_clock_root [$mux findITerm X] $gate_pins $ungated_registers $partition_time \
  $clock_balance_corner clk $clock_delay_buffer]

# In shift both test muxes pass scan_clk, and chains run between the two
# domains, so the register port's registers are delayed to the core's too.
set port_registers [lmap cell [get_cells -of_objects [all_registers -clock reg_clk -clock_pins]] {
  $block findInst [get_full_name $cell]
}]
set port_mux [clock_source_cell [[lindex $port_registers 0] findITerm CLK]]
set shift_time [mean_clock_arrival_of $core_registers CLK $clock_balance_corner scan_clk]
delay_clock_root [$port_mux findITerm X] {} $port_registers $shift_time \
  $clock_balance_corner scan_clk $clock_delay_buffer

# point buffer SRAMs ahead of the merger's registers
set merger_registers [lmap inst $core_registers {
  if {![string match u_merger.* [$inst getName]]} continue
  set inst
}]
set merger_time [mean_clock_arrival_of $merger_registers CLK $sram_clock_corner]

# The SRAMs stand some 700 um south of their gate, and that wire on the
# gate's own output slowed every merger register by about 1 ns. Their clock
# therefore leaves the gate through a buffer of its own beside it.
set root [odb::dbNet_create $block merger_sram_clock]
$root setSigType CLOCK
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $sram_branch_buffer] merger_sram_clock_buffer]
[$branch findITerm A] connect [[$sram_gate findITerm GCLK] getNet]
[$branch findITerm X] connect $root
$branch setLocation {*}[iterm_centre [$sram_gate findITerm GCLK]]
$branch setPlacementStatus PLACED
set sram_target [expr {$merger_time - $sram_clock_advance}]
foreach inst $srams {
  set buffer [attach_clock_buffer $inst $sram_clock_pins $sram_clock_buffer]
  [$buffer findITerm A] connect $root
  choose_clock_tap $buffer [get_pins [$inst getName]/[lindex $sram_clock_pins 0]] $root \
    $sram_target $merger_time $sram_clock_corner
}

# The branch has few taps, so the earliest SRAM can stand well ahead of its
# target (0.14 ns at slow on the Release 1.3 layout). Delay buffers ahead of
# the branch buffer, beside the gate, bring it to within 30 ps of the target.
set sram_pins [lmap inst $srams {get_pins [$inst getName]/[lindex $sram_clock_pins 0]}]
for {set round 0} {1} {incr round} {
  set earliest [tcl::mathfunc::min {*}[lmap pin $sram_pins {clock_arrival $pin $sram_clock_corner}]]
  if {$earliest >= $sram_target - 0.03 || $round == 8} break
  set input [$branch findITerm A]
  set source [$input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] merger_sram_clock_delay_$round]
  [$delay findITerm A] connect $source
  set delayed [odb::dbNet_create $block merger_sram_clock_delayed_$round]
  $delayed setSigType CLOCK
  [$delay findITerm X] connect $delayed
  $input disconnect
  $input connect $delayed
  $delay setLocation {*}[iterm_centre [$sram_gate findITerm GCLK]]
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
}
puts [format "clock: %d delay buffers ahead of the SRAM branch, earliest SRAM at %.3f ns for %.3f ns (%s)" \
  $round $earliest $sram_target $sram_clock_corner]

# The tree builder balances the emitter's and merger's root gates against
# the ungated branch only coarsely, and the SRAM branch adds to the merger's
# gate. Each gate therefore moves up the delay chain, where that brings its
# registers nearer to the ungated ones, to keep every register on a port
# path near the mean.
set register_gates [lsort -unique [lmap inst $core_registers {
  set gate [clock_source_cell [$inst findITerm CLK]]
  if {$gate eq $mux} continue
  set gate
}]]
foreach gate $register_gates {
  set gated_registers [lmap inst $core_registers {
    if {[clock_source_cell [$inst findITerm CLK]] ne $gate} continue
    set inst
  }]
  advance_clock_gate $gate $gated_registers $core_time $clock_balance_corner clk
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

# repair
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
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
