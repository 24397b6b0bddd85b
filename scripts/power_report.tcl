# Power of one activity window at the typical corner, both levels linked.
# This runs in OpenSTA, the timing engine inside OpenROAD, because OpenROAD's
# hierarchical link (still marked as in development) left the parasitics of
# three of the four partition instances out.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

read_verilog $::env(POWER_PARTITION_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design elnath_rcu

# parasitics, the partition's once for each instance
read_spef $::env(POWER_TOP_SPEF)
foreach channel [get_cells -filter "ref_name == rcu_channel" *] {
  read_spef -path [get_full_name $channel] $::env(POWER_PARTITION_SPEF)
}

set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# totals, then the SRAMs alone
report_power -digits 6
report_power -digits 6 -instances [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]

# Leakage of the spare cells, at the top and in each partition copy
set spares [dict create elnath_rcu {0 0.0}]
foreach channel [get_cells -filter "ref_name == rcu_channel" *] {
  dict set spares [get_full_name $channel] {0 0.0}
}
foreach inst [sta::network_leaf_instances] {
  if {![regexp {^(?:(.*)/)?(spare_[^/]*)$} [get_full_name $inst] -> owner name]} continue
  set owner [expr {$owner eq "" ? "elnath_rcu" : $owner}]
  if {![dict exists $spares $owner]} {
    error "spare cell [get_full_name $inst] is neither the top's nor a partition's"
  }
  lassign [dict get $spares $owner] count watts
  dict set spares $owner [list [incr count] [expr {$watts + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]]
}
dict for {owner entry} $spares {
  puts [format "SPARE_LEAKAGE %s %d %.6e" $owner {*}$entry]
}

# SRAM enables and clocks, for the access energy of correlated enables
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach port {A_CLK A_MEN A_WEN A_REN B_CLK B_MEN B_WEN B_REN} {
    set pin [get_pins -quiet [get_full_name $sram]/$port]
    if {$pin eq ""} continue
    puts "SRAM_PIN [get_full_name $sram] [get_property $sram ref_name] $port\
      [get_full_name [get_nets -of_objects $pin]] [get_property $pin activity]"
  }
}
