# Top elnath_rcu: views, outline and layers

set design elnath_rcu
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(FLOW_RESULTS)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set partition_dir $::env(FLOW_PARTITION)
source $flow_dir/lib/stage.tcl

# Kit views: the technology, cells and their Liberty as the flow platform of
# the kit ships them, which is what sign-off reads, the SRAMs from the kit, and
# the partition's abstract.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partition_master rcu_channel
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$sram_master.lef \
  $partition_dir/$partition_master.lef]
set liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib \
          $partition_dir/${partition_master}_slow.lib] \
  typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
          $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib \
          $partition_dir/${partition_master}_typ.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
          $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib \
          $partition_dir/${partition_master}_fast.lib]]
set rc_file $platform/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

# Outline: four partitions round a vertical spine, sized from the partition's
# abstract. Plain channels separate the partitions north from south.
set spine_width 850.0
set channel_width 30.0
set die_margin 20.0

# Point buffer SRAMs at the south end of the spine, facing across the merger.
# They span all but 66 um of the spine, so a strip below them takes the south
# ports' wires out to the sides.
set merger_channel 150.0
set south_strip 40.0

# halos of the partitions and SRAMs
set macro_halo_x 10.0
set macro_halo_y 5.0

# layers
set signal_layers Metal2-Metal5
set pin_layer Metal2

# scan: four chains of the top's own, on the scan ports that no partition takes
set scan_chains 4
set scan_column 20.0
set scan_out_buffer sg13g2_buf_2
set scan_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# placement
set place_density 0.60
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}
