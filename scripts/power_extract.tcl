# Parasitics of a routed layout for power at the typical corner
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
write_spef $::env(POWER_SPEF)
