# Parasitics of one routed level for flat timing, where no sign-off run has left its own

set def $::env(FLAT_DEF)
set rules $::env(FLAT_RULES)
set out $::env(FLAT_SPEF)

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_def $def

# Nominal extraction with the kit's rules. The rules are nominal only, so the
# slow and fast corners scale the capacitance by the spread of the kit's
# minimum and maximum rule sets, as sign-off does.
extract_parasitics -ext_model_file $rules
write_spef $out.nom

set spread {max 1.12 min 0.88}
set source [open $out.nom]
set text [read $source]
close $source
if {![string match "*\*D_NET*" $text] || [string first "*C_UNIT 1 PF" $text] < 0} {
  error "extraction of $def found no routed net"
}
foreach {rc scale} $spread {
  set handle [open $out.$rc w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $handle
}
