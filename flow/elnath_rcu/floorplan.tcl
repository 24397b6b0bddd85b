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
# outer edges, so rows lie only in the spine and the channels. A width that
# is a whole number of sites must not gain one from rounding.
set partition [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set sites [expr {int(ceil((2 * $partition_width + $spine_width) / $site_width - 1e-6))}]
set rows [expr {int(ceil((2 * $partition_height + $channel_width) / $row_height - 1e-6))}]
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

# Signal pins at their released positions. A chip is laid out around the
# released pins, so the top takes each one from the table of Release 1.1's
# pins (scripts/release_pins.py made it from that release's final DEF). The
# 1.1 floorplan put them in ordered groups on the spine's north edge (the
# register port, ts0, ts1 and the laser trigger) and south edge (the rest);
# a netlist change moved pins within those groups, which a released part
# cannot allow. Every signal port must be in the table, and every pin must
# come out at its rectangle.
set pin_table [file join [file dirname [info script]] $pin_table]
set released {}
set handle [open $pin_table]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 6} {
    error "$pin_table: expected 6 fields: $line"
  }
  dict set released [lindex $line 0] [lrange $line 1 end]
}
close $handle

# pins of another die: with the spine's centre, and the north edge
set die [$block getDieArea]
lassign $pin_table_die table_width table_height
set table_width [expr {round($table_width * $dbu)}]
set table_height [expr {round($table_height * $dbu)}]
set track [expr {round($site_width * $dbu)}]
set shift_x [expr {round(([$die dx] - $table_width) / 2.0 / $track) * $track}]
set shift_y [expr {[$die dy] - $table_height}]
if {$shift_x || $shift_y} {
  dict for {name pin} $released {
    lassign $pin layer llx lly urx ury
    set dy [expr {$ury == $table_height ? $shift_y : 0}]
    dict set released $name [list $layer [expr {$llx + $shift_x}] [expr {$lly + $dy}] \
      [expr {$urx + $shift_x}] [expr {$ury + $dy}]]
  }
  puts [format "pins moved %.2f um east, north edge %.2f um north" \
    [expr {$shift_x / double($dbu)}] [expr {$shift_y / double($dbu)}]]
}
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set missing [lmap name $signal_ports {expr {[dict exists $released $name] ? [continue] : $name}}]
set unknown [lmap name [dict keys $released] {expr {$name in $signal_ports ? [continue] : $name}}]
if {[llength $missing] || [llength $unknown]} {
  error "pins: [llength $missing] ports not in $pin_table ([lrange $missing 0 4]),\
    [llength $unknown] table pins not ports ([lrange $unknown 0 4])"
}
dict for {name pin} $released {
  lassign $pin layer llx lly urx ury
  place_pin -pin_name $name -layer $layer -placed_status \
    -location [list [expr {($llx + $urx) / 2.0 / $dbu}] [expr {($lly + $ury) / 2.0 / $dbu}]] \
    -pin_size [list [expr {($urx - $llx) / double($dbu)}] [expr {($ury - $lly) / double($dbu)}]]
}
set moved 0
dict for {name pin} $released {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set placed [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$placed ne $pin} {
    puts "pin $name at $placed, released at $pin"
    incr moved
  }
}
if {$moved} {
  error "$moved of [dict size $released] pins not at their released rectangles"
}
puts "pins: [dict size $released] signal pins at their released rectangles"

# scan flops
replace_scan_flops $scan_map

save_stage 2_floorplan
