# Channel partition power grid
source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

# supply nets, SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid: Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
# straps, which are the partition's supply pins. The rails and the Metal5
# straps run in parallel, so both join the grid at the TopMetal1 straps. The
# Metal5 straps lie between rails, since one over a rail of the other net
# would block that rail's via stacks, so the two nets' straps lie a whole
# number of rows apart, half the pitch or just under.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
lassign $strap_pitches metal5_pitch topmetal1_pitch
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch $metal5_pitch -offset 9.45 \
  -spacing [format %.2f [expr {floor($metal5_pitch / 2 / $row_height) * $row_height - 1.6}]]
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch $topmetal1_pitch -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The core's Metal5 straps run on over the SRAMs at a pitch well under the
# 47 um of their periphery supply, so every VDD!, VDDARRAY! and VSS! column on
# Metal4 is crossed and gets vias.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
