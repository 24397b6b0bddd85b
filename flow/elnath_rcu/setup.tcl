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
# abstract. Plain channels separate the partitions north from south. The
# outline is chosen by OUTLINE in make. The compact spine is 10 um narrower,
# which still leaves about 28 um beside each point buffer SRAM.
#
# Signal pins come from a table of released pins, written for a die of the
# size given with it. On another die they keep their edges and order: they
# move with the spine's centre, to the nearest track, and the north edge's
# pins with that edge.
set outline $::env(FLOW_OUTLINE)
switch $outline {
  standard {
    set spine_width 850.0
    set pin_table release_pins.txt
    set pin_table_die {3735.84 1988.28}
  }
  compact {
    set spine_width 840.0
    set pin_table compact_pins.txt
    set pin_table_die {3526.08 1852.20}
  }
  default {
    error "unknown outline $outline"
  }
}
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

# In the functional mode scan_en is held low, which reaches the partitions'
# timing models as tied pins, and the timer warns of that.
set sdc_tolerated {STA-3793}

# layers
set signal_layers Metal2-Metal5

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

# Spare clusters on the partition's grid of about 240 um, each placed in the
# free row span nearest to its grid point
set spare_pitch 240.0
set spare_search_radius 60.0
set spare_max_distance 180.0
set revision_pattern u_regs.u_metal_rev.*

# placement
set place_density 0.60
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}

# Clock tree. The kit's Liberty limits fanout to 8, on clock nets too.
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_max_skew 0.15

# Channel trunks from the root gates to the middle of each partition's spine
# edge, all of one length and with the same buffers
set trunk_buffers 5
set trunk_buffer sg13g2_buf_8
set trunk_last_buffer sg13g2_buf_16

# The top's own registers are delayed at their root to the partitions' mean
# register latency, as the partition's views give it.
set clock_delay_buffer sg13g2_buf_2
set clock_balance_corner slow

# Routed and timed flat, the partitions' registers arrive about 0.1 ns
# earlier than that target, while the top's land on it. The top's latest
# registers then set the SRAM window of the flat clock check (0.703 ns
# against 0.70 at slow on commit 2539d5e), so the target is taken 0.1 ns
# lower.
set clock_balance_offset -0.10

# The point buffer SRAMs are clocked ahead of the merger's registers, as
# far as their gate's tree allows, which settles most of the hold on their
# inputs. The flat clock check judges their lead at the slow corner, where
# it is largest, so the tap is chosen there. Chosen at the fast corner for
# 0.35 ns, it came to 0.91 ns at slow on the Release 1.3 layout, and the SRAM
# window to 0.732 ns against 0.70. Sign-off's flat timing puts the SRAMs about
# 0.2 ns further ahead of the merger's registers than the tree's estimate
# does (0.86 ns for 0.65 in a trial), so the estimate aims at 0.45 ns, for
# about the 0.72 ns lead of Release 1.1. Delay buffers ahead of the SRAMs'
# branch take the earliest SRAM to the target (cts.tcl).
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_clock_advance 0.45
set sram_clock_corner slow
set sram_clock_buffer sg13g2_buf_4
set sram_branch_buffer sg13g2_buf_8

# Repair margins after the tree. Hold into the SRAMs needs the wider margin,
# and slew and load keep a share in hand for the sign-off extraction, which
# reads higher than the flow's.
set design_margin 15
set setup_margin 0.3
set hold_margin 0.1

# Routing, as in the partition
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_slack_floor -0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_time_limit 5400
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_rules $platform/rcx_patterns.rules

# ECO on the routed database. Hold is repaired to 0.12 ns at the fast corner
# on the flow's extraction, which leaves 0.1 ns at sign-off. Antennas are
# repaired to 20% under the limit, for 10% under it by the stricter deck.
set eco_hold_margin 0.12
set eco_antenna_margin 20
set eco_antenna_rounds 3
