# Synthesis of one Elnath-RCU level
# gatesyn tools/synth.tcl TOP OUT_DIR THREADS SOURCE_LIST SDC [BLACKBOX ..]

lassign $argv top out threads source_list sdc
set blackboxes [lrange $argv 5 end]

set_thread_count $threads
file mkdir $out

# libraries, slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# Without the technology LEF the library's wire load model more than doubles
# the wire estimate of a block this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# cells
# The kit bars its clock gates from general use, but the RTL's root gates and
# inferred gating take sg13g2_slgcp_1, which stands only on clock pins.
set_dont_use -quiet sg13g2_IOPad*
unset_dont_use sg13g2_slgcp_1

# sources
set handle [open $source_list]
set sources [split [string trim [read $handle]] "\n"]
close $handle
set blackbox_options {}
foreach box $blackboxes {
    lappend blackbox_options -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$blackbox_options {*}$sources

# Registers stay as written, with their own polarity, so that sign-off's
# register-by-register check against the RTL finds every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred gates use the cell with a scan enable. Its SCE pin is tied low
# here and joined to scan_en when the chains are stitched.
set_clock_gating -cells sg13g2_slgcp_1

# constraints, functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc

# build
# A small weight on power lets the build gate the upper bits of counters on
# their carry, which takes the partition from 87% to 92% of flops behind
# gates for about 2% more cells.
synthesize -stages $out/stages -power 1
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types > $out/limits.txt
report_self_check > $out/self_check.txt
