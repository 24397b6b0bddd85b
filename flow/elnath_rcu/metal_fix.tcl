# Metal-only fix on the top's final database: the ID register's metal revision
source [file join [file dirname [info script]] setup.tcl]
set fix_results $::env(METAL_FIX_RESULTS)
set revision [expr {[info exists ::env(METAL_REVISION)] ? $::env(METAL_REVISION) : 1}]
if {![string is integer -strict $revision] || $revision < 1 || $revision > 15} {
  error "metal revision $revision is not 1 to 15"
}

load_stage final
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each set bit takes the loads of its tie-low onto the tie-high of its pair.
# The tie cells keep their nets, so the tie-low's output is left open.
global_route -start_incremental
set changed {}
for {set bit 0} {$bit < 4} {incr bit} {
  if {!(($revision >> $bit) & 1)} continue
  set low_cell [$block findInst "u_regs.u_metal_rev.g_bit\\\[$bit\\\].u_low"]
  set high_cell [$block findInst "u_regs.u_metal_rev.g_bit\\\[$bit\\\].u_high"]
  if {$low_cell eq "NULL" || $high_cell eq "NULL"} {
    error "revision bit $bit has no tie pair"
  }
  set low_net [[$low_cell findITerm L_LO] getNet]
  set high_net [[$high_cell findITerm L_HI] getNet]
  if {$low_net eq "NULL" || $high_net eq "NULL" || [llength [$low_net getBTerms]]} {
    error "revision bit $bit: tie nets are not as the flow leaves them"
  }
  set loads {}
  foreach iterm [$low_net getITerms] {
    if {[$iterm getInst] ne $low_cell} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "revision bit $bit drives nothing from its tie-low, so it is already moved"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $high_net
    puts "metal fix: bit $bit, [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$low_net getName] to [$high_net getName]"
  }
  lappend changed $low_net $high_net
}

# wires of the changed nets
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $fix_results/detailed_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1

check_placement
set antennas [check_antennas -report_file $fix_results/antenna.rpt]
set wiring [check_wiring]
puts "metal fix: revision $revision, [llength $changed] nets with new pins, $antennas antenna violations, $wiring wiring faults"
if {$antennas || $wiring} {
  error "metal fix: the rerouted layout is not clean"
}

write_db $fix_results/elnath_rcu.odb
write_def $fix_results/elnath_rcu.def
write_verilog $fix_results/elnath_rcu.v
