# Top floorplan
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
set partitions [insts_of $partition_master]
set srams [insts_of $sram_master]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  error "expected 4 partitions and 2 SRAMs, found [llength $partitions] and [llength $srams]"
}

# Outline from the partition's size. The core's edges meet the partitions'
# outer edges, so rows lie only in the spine and the channels.
set partition [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set sites [expr {int(ceil((2 * $partition_width + $spine_width) / $site_width))}]
set rows [expr {int(ceil((2 * $partition_height + $channel_width) / $row_height))}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $sites * $site_width}]
set core_uy [expr {$margin_y + $rows * $row_height}]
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

# Partitions: u_chan0 north-west and u_chan2 south-west as R0, u_chan1
# north-east and u_chan3 south-east mirrored (MY), so that every partition's
# port edge faces the spine.
set west_x $core_lx
set east_x [expr {$core_ux - $partition_width}]
set south_y $core_ly
set north_y [expr {$core_uy - $partition_height}]
foreach inst $partitions x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
        orient {R0 MY R0 MY} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
set spine_lx [expr {$west_x + $partition_width}]
set spine_ux $east_x
set spine_x [expr {($spine_lx + $spine_ux) / 2}]
puts [format "spine %.1f um, channels %.1f um" [expr {$spine_ux - $spine_lx}] \
  [expr {$north_y - $south_y - $partition_height}]]

# Point buffer: the lower SRAM is mirrored (MX) so that both pin edges face
# the merger between them.
set sram [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set sram_x [expr {$spine_x - $sram_width / 2}]
set lower_y [expr {$core_ly + ceil($south_strip / $row_height) * $row_height}]
set upper_y [expr {$lower_y + ceil(($sram_height + $merger_channel) / $row_height) * $row_height}]
foreach inst $srams y [list $lower_y $upper_y] orient {MX R0} {
  place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

check_macros

# halos and rows
foreach inst [concat $partitions $srams] {
  odb::dbBox_create $inst [expr {int($macro_halo_x * $dbu)}] [expr {int($macro_halo_y * $dbu)}] \
    [expr {int($macro_halo_x * $dbu)}] [expr {int($macro_halo_y * $dbu)}]
}

# The strips between the point buffer and the partitions are too narrow for
# a supply strap, so they get no rows.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 20

# Root clock gates at the centre of the spine, in one row, so that the four
# channel trunks start from one point and have the same length.
set centre_row [expr {int($rows / 2)}]
set gate_y [expr {$core_ly + $centre_row * $row_height}]
set gate_orient [expr {$centre_row % 2 ? "MX" : "R0"}]
set gates [lmap inst [insts_of sg13g2_slgcp_1] {
  if {![string match u_clkrst* [$inst getName]]} continue
  set inst
}]
set gate_pitch [expr {[[[lindex $gates 0] getMaster] getWidth] / double($dbu) + 4 * $site_width}]
set gate_x [expr {round(($spine_x - $gate_pitch * [llength $gates] / 2) / $site_width) * $site_width}]
foreach inst $gates {
  place_inst -name [$inst getName] -location [list $gate_x $gate_y] -orientation $gate_orient -status FIRM
  set gate_x [expr {$gate_x + $gate_pitch}]
}

# Ports on the spine's north and south edges: the register port, ts0, ts1 and
# the laser trigger to the north, the rest to the south.
set spine_span [expr {$spine_ux - $spine_lx}]
proc spine_group {edge from to ports} {
  global spine_lx spine_span
  set names {}
  foreach pattern $ports {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary $names]
  set lo [expr {$spine_lx + $from * $spine_span}]
  set hi [expr {$spine_lx + $to * $spine_span}]
  set_io_pin_constraint -pin_names $names -region $edge:$lo-$hi
  set_io_pin_constraint -pin_names $names -group -order
}
spine_group top 0.02 0.30 {ts0_valid ts0_ready ts0_data*}
spine_group top 0.34 0.66 {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* laser_trig tb_zero}
spine_group top 0.70 0.98 {ts1_valid ts1_ready ts1_data*}
spine_group bottom 0.02 0.30 {ts2_valid ts2_ready ts2_data*}
spine_group bottom 0.30 0.50 {pt_valid pt_ready pt_data*}
spine_group bottom 0.50 0.70 {clk rst_n scan_clk test_mode scan_en scan_in* scan_out*}
spine_group bottom 0.70 0.98 {ts3_valid ts3_ready ts3_data*}
place_pins -hor_layers Metal3 -ver_layers $pin_layer

# scan flops
replace_scan_flops $scan_map

save_stage 2_floorplan
