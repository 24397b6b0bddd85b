# Parasitics of a level's routed database for its ECO, slow and fast

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(FLOW_LEVEL) setup.tcl]
load_stage 6_route
extract_parasitics -ext_model_file $rc_rules
write_spef $results/6_route.nom.spef

# The kit's rules are nominal only. Sign-off scales the capacitance by the
# spread of the kit's maximum and minimum rule sets, and so do we: 1.12 at
# the slow corner and 0.88 at the fast one.
set source [open $results/6_route.nom.spef]
set text [read $source]
close $source
if {![string match "*\*D_NET*" $text] || [string first "*C_UNIT 1 PF" $text] < 0} {
  error "extraction of 6_route found no routed net"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $results/6_route.$corner.spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $handle
}
