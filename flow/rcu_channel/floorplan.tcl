# Channel partition floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

foreach lef $lefs {
  read_lef $lef
}
foreach lib [dict get $liberty slow] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set srams [insts_of $sram_master]
if {[llength $srams] != 4} {
  error "expected 4 instances of $sram_master, found [llength $srams]"
}

# Core and die on whole sites and rows, so the die starts at the origin and
# the rows line up with the tracks.
set sram [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_sites * $site_width}]
set core_uy [expr {$margin_y + $core_rows * $row_height}]
puts [format "%s outline: core %d sites by %d rows, %.2f x %.2f um" $outline $core_sites $core_rows \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# SRAM column
# Every SRAM pin is on its south edge in R0. Banks 0 and 2 are mirrored (MX) so
# their pins face up, and banks 1 and 3 face down into the same pin channel.
lassign $sram_margins bottom_margin top_margin
set pair_pitch [expr {ceil(($sram_height + $pin_channel) / $row_height) * $row_height}]
set bottom_y [expr {$core_ly + ceil($bottom_margin / $row_height) * $row_height}]
set top_y [expr {$core_ly + floor(($core_uy - $core_ly - $sram_height - $top_margin) / $row_height) * $row_height}]
set bank_y [list \
  $bottom_y \
  [expr {$bottom_y + $pair_pitch}] \
  [expr {$top_y - $pair_pitch}] \
  $top_y]
puts [format "SRAM column: margins %.2f, %.2f and %.2f um, pin channels %.2f um" \
  [expr {$bottom_y - $core_ly}] [expr {$top_y - $pair_pitch - $bottom_y - $pair_pitch - $sram_height}] \
  [expr {$core_uy - $top_y - $sram_height}] [expr {$pair_pitch - $sram_height}]]
set bank_orient {MX R0 MX R0}
foreach inst $srams y $bank_y orient $bank_orient {
  place_macro -macro_name [$inst getName] -location [list $core_lx $y] -orientation $orient
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {int($sram_halo_x * $dbu)}] [expr {int($sram_halo_y * $dbu)}] \
    [expr {int($sram_halo_x * $dbu)}] [expr {int($sram_halo_y * $dbu)}]
}

check_macros

# Rows stop at the SRAM halos. The kit has no well-tap or end-cap cells, so
# this is all the tap step does here.
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Pin channels: the crossbar and the 128-bit sweep read both end on these
# edges, so cell density there is capped to leave room for their wires.
foreach {lower upper} $srams {
  set channel_lx $core_lx
  set channel_ux [expr {[[$lower getBBox] xMax] / double($dbu) + $sram_halo_x}]
  set channel_ly [expr {[[$lower getBBox] yMax] / double($dbu) + $sram_halo_y}]
  set channel_uy [expr {[[$upper getBBox] yMin] / double($dbu) - $sram_halo_y}]
  create_blockage -region [list $channel_lx $channel_ly $channel_ux $channel_uy] \
    -max_density $pin_channel_density
}

# Ports on the east (spine) edge, grouped by function from south to north.
# The clock enters at the middle of the edge, where the top's trunk ends.
set edge_height [expr {$core_uy + $margin_y}]
proc east_group {from to ports} {
  global edge_height
  set names {}
  foreach pattern $ports {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary $names]
  set_io_pin_constraint -pin_names $names \
    -region right:[expr {$from * $edge_height}]-[expr {$to * $edge_height}]
  set_io_pin_constraint -pin_names $names -group -order
}
east_group 0.08 0.24 {pk_valid pk_ready pk_data*}
east_group 0.24 0.40 {ts_valid ts_ready ts_data*}
east_group 0.46 0.54 {clk rst_n}
east_group 0.54 0.64 {frame_start sweep_start clear_start bist_start sweep_done bist_done bist_fail}
east_group 0.64 0.72 {em_valid em_time*}
east_group 0.72 0.90 {rb_req rb_we rb_addr* rb_wdata* rb_ack rb_rdata*}
east_group 0.90 0.96 {test_mode scan_en scan_in* scan_out*}
place_pins -hor_layers $pin_layer -ver_layers Metal2

# scan flops
replace_scan_flops $scan_map

save_stage 2_floorplan
