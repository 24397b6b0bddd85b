# Bad case for the metal fix's [frozen] check: the fixed layout with the
# gate that reads revision bit 0 moved one site east, its wires left as they are
set fix_results $::env(METAL_FIX_RESULTS)
read_db $fix_results/elnath_rcu.odb
set block [ord::get_db_block]

set tie [$block findInst "u_regs.u_metal_rev.g_bit\\\[0\\\].u_high"]
set gate ""
foreach iterm [[[$tie findITerm L_HI] getNet] getITerms] {
  if {[$iterm getInst] ne $tie} {
    set gate [$iterm getInst]
  }
}
if {$gate eq ""} {
  error "revision bit 0 is not on its tie-high, so the fix did not run"
}
set site [[lindex [$block getRows] 0] getSite]
lassign [$gate getLocation] x y
$gate setLocation [expr {$x + [$site getWidth]}] $y
puts "moved [$gate getName] from ($x, $y) by [$site getWidth] database units"

write_def $fix_results/moved_cell/elnath_rcu.def
