# Channel partition placement with ideal clocks
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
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

# timed placement and repair
global_placement -timing_driven -incremental -density $place_density

# The legalizer and the placement check both take a partial blockage for a
# full one, so the pin channels' blockages end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

connect_supplies

estimate_parasitics -placement
report_stage_timing 4_place
report_design_area
report_cell_usage > $results/4_place.cells.rpt
save_stage 4_place
write_verilog $results/4_place.v
