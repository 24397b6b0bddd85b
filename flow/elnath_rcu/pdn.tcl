# Top power grid
source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan
set block [ord::get_db_block]

# supply nets, SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid in the spine and channels as in the partition (Metal1 rails,
# Metal5 between rails, TopMetal1), and TopMetal2 over the whole die. The
# partitions' obstructions keep the lower layers off them.
#
# The TopMetal2 straps are placed so that one of each net lies wholly inside
# the channel between the partition rows, 10 um either side of its middle.
# Straps across the partitions' edges left the channel without a VDD strap,
# which the grid builder then filled with a 2 um strap 4 um from its
# neighbour, under the 5 um spacing of wide TopMetal2.
set bottoms {}
set tops {}
foreach inst [insts_of $partition_master] {
  lappend bottoms [[$inst getBBox] yMin]
  lappend tops [[$inst getBBox] yMax]
}
set units [$block getDefUnits]
set channel_middle [expr {([lindex [lsort -integer $bottoms] end] + [lindex [lsort -integer $tops] 0]) / 2.0 / $units}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set strap_offset [expr {round(100 * fmod($channel_middle - 10.0 - $core_bottom, 20.0)) / 100.0}]

define_pdn_grid -name core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 30.24 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 40.0 -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# point buffer SRAMs: Metal4 supply pins to the Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# partitions: their TopMetal1 supply pins to the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# Supply taps: five a rail on each of the north and south edges, on the
# outermost TopMetal2 strap of that rail. They are the top's supply pins.
set die [$block getDieArea]
set dbu [$block getDefUnits]
set tap_width [expr {int(10.0 * $dbu)}]
set taps [open $results/supply_taps.txt w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach edge {south north} strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap yl yh
    for {set i 0} {$i < 5} {incr i} {
      set x [expr {([$die xMin] + ($i * 2 + 1) * [$die dx] / 10) / 10 * 10}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] \
        [expr {$x - $tap_width / 2}] $yl [expr {$x + $tap_width / 2}] $yh
      $pin setPlacementStatus FIRM
      puts $taps [format "%s %s TopMetal2 %.2f %.2f" $name $edge [expr {$x / double($dbu)}] [expr {($yl + $yh) / 2.0 / $dbu}]]
    }
  }
}
close $taps

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
