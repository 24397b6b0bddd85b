# Top placement with ideal clocks
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl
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

# Repair once put a buffer between the reset synchronizer's stages, where the
# chain runs from the first stage into the second. Their nets stay as stitched.
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_sync_first_stage $inst]} {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
  }
}

# Metal revision ties as pairs in one row beside the register block, fixed,
# so a fix can move a bit from its low to its high cell on metal alone.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sum_x 0.0
set sum_y 0.0
set count 0
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $revision_pattern $name]} {
    lappend ties [list $name $inst]
  } elseif {[string match u_regs.* $name]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
}
if {[llength $ties] != 8 || $count == 0} {
  error "expected 8 revision ties and the register block, found [llength $ties] and $count cells"
}
set ties [lmap entry [lsort -dictionary -index 0 $ties] {lindex $entry 1}]
foreach inst $ties {
  $inst setDoNotTouch 1
}
set at [place_fixed_row $ties [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] \
  $spare_search_radius]
puts [format "revision ties at (%.1f, %.1f)" {*}$at]

# Spare clusters over the spine, after stitching and fixed, so neither the
# chains nor the later placement see them: a row in the strip below the point
# buffer and in the merger channel, and a grid above it.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_lx [$core xMin]
set spine_ux [$core xMax]
foreach inst [insts_of $partition_master] {
  set box [$inst getBBox]
  if {[$box xMax] < $centre_x} {
    set spine_lx [expr {max($spine_lx, [$box xMax])}]
  } else {
    set spine_ux [expr {min($spine_ux, [$box xMin])}]
  }
}
set spine_lx [expr {$spine_lx / double($dbu) + $macro_halo_x}]
set spine_ux [expr {$spine_ux / double($dbu) - $macro_halo_x}]
set columns [expr {int(ceil(($spine_ux - $spine_lx) / $spare_pitch))}]
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [insts_of $sram_master]]
set bottom [expr {[$core yMin] / double($dbu)}]
set points {}
foreach inst $srams {
  set top [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_halo_y}]
  lappend points {*}[spare_grid [list $spine_lx $bottom $spine_ux $top] $columns 1]
  set bottom [expr {[[$inst getBBox] yMax] / double($dbu) + $macro_halo_y}]
}
set top [expr {[$core yMax] / double($dbu)}]
lappend points {*}[spare_grid [list $spine_lx $bottom $spine_ux $top] $columns \
  [expr {int(ceil(($top - $bottom) / $spare_pitch))}]]
create_spare_clusters $points 0 $spare_search_radius

# timed placement and repair
global_placement -timing_driven -incremental -density $place_density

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
