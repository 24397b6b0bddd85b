# Channel partition placement with ideal clocks
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/lib/ties.tcl
load_stage 3_pdn
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# first placement, to stitch the scan chains by location
global_placement -density $place_density
set chains [free_scan_ports]
if {[llength $chains] != $scan_chains} {
  error "expected $scan_chains free scan ports, found [llength $chains]"
}
stitch_scan_chains $chains $scan_column $scan_out_buffer $results/scan_chains.txt
check_constraints 4_place

# Spare clusters come after stitching and are fixed, so neither the chains
# nor the later placement see them: a grid east of the SRAM column, and a
# row in each gap between SRAMs and in the strips between the column and the
# core's south and north edges, for the logic that lands there. A gap or
# strip without a whole row outside the halos gets none, since its clusters
# would all land together at the column's east edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [insts_of $sram_master]]
set column_ux [expr {[[[lindex $srams 0] getBBox] xMax] / double($dbu) + $sram_halo_x}]
set east [list $column_ux [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set points [spare_grid $east \
  [expr {int(ceil(([lindex $east 2] - [lindex $east 0]) / $spare_pitch))}] \
  [expr {int(ceil(([lindex $east 3] - [lindex $east 1]) / $spare_pitch))}]]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set column_lx [expr {[[[lindex $srams 0] getBBox] xMin] / double($dbu)}]
set column_xmax [expr {[[[lindex $srams 0] getBBox] xMax] / double($dbu)}]
set gaps [list [list $column_lx $core_ly $column_xmax \
  [expr {[[[lindex $srams 0] getBBox] yMin] / double($dbu) - $sram_halo_y}]]]
foreach lower [lrange $srams 0 end-1] upper [lrange $srams 1 end] {
  lappend gaps [list [expr {[[$lower getBBox] xMin] / double($dbu)}] \
    [expr {[[$lower getBBox] yMax] / double($dbu) + $sram_halo_y}] \
    [expr {[[$lower getBBox] xMax] / double($dbu)}] \
    [expr {[[$upper getBBox] yMin] / double($dbu) - $sram_halo_y}]]
}
lappend gaps [list $column_lx [expr {[[[lindex $srams end] getBBox] yMax] / double($dbu) + $sram_halo_y}] \
  $column_xmax $core_uy]
foreach gap $gaps {
  set first_row [expr {$core_ly + ceil(([lindex $gap 1] - $core_ly) / $row_height - 1e-6) * $row_height}]
  if {$first_row + $row_height > [lindex $gap 3] + 1e-6} continue
  lappend points {*}[spare_grid $gap \
    [expr {int(ceil(([lindex $gap 2] - [lindex $gap 0]) / $spare_pitch))}] 1]
}
create_spare_clusters $points 0 $spare_search_radius

# timed placement and repair
global_placement -timing_driven -incremental -density $place_density

# The legalizer and the placement check both take a partial blockage for a
# full one, so the pin channels' blockages end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair, with the SRAMs' tied pins sharing tie cells, and timing repair
# followed by area recovery, which gives setup slack above the margin back as
# smaller cells and fewer buffers.
estimate_parasitics -placement
repair_design
puts "ties: [share_block_ties $sram_master $tie_max_fanout] tie cells removed at the SRAM pins"
detailed_placement
repair_timing -setup
repair_timing -recover_power 100 -setup_margin $setup_margin
detailed_placement
check_placement

connect_supplies

estimate_parasitics -placement
report_stage_timing 4_place
report_design_area
report_cell_usage > $results/4_place.cells.rpt
save_stage 4_place
write_verilog $results/4_place.v
