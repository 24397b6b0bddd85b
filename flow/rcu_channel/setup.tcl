# Channel partition rcu_channel: views, outline and layers

set design rcu_channel
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(FLOW_RESULTS)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
source $flow_dir/lib/stage.tcl

# Kit views: the technology, cells and their Liberty as the flow platform of
# the kit ships them, which is what sign-off reads, and the SRAMs from the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$sram_master.lef]
set liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
          $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
          $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
set rc_file $platform/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

# Outline, chosen by OUTLINE in make. The standard outline is Release 1.3's,
# at 53% utilization; the compact one holds the same cells and SRAMs at 62%.
# The core is given in whole sites and rows. The SRAM column keeps its place
# and size in both, and the core height beside it is shared between the two
# pin channels (rounded up to whole rows for each facing pair) and the margins
# below the lowest and above the highest SRAM, the middle one taking the rest.
# The compact grid is pitched from its east region, whose current per unit
# area rises by about 1.27: Metal5 one row tighter and TopMetal1 about 12%,
# so a TopVia1 crossing carries no more current than at 1.3.
set outline $::env(FLOW_OUTLINE)
switch $outline {
  standard {
    set core_sites 2938
    set core_rows 249
    set target_utilization 0.53
    set pin_channel 150.0
    set pin_channel_density 50
    set sram_margins {0.0 0.0}
    set strap_pitches {30.24 60.0}
  }
  compact {
    set core_sites 2730
    set core_rows 231
    set target_utilization 0.62
    set pin_channel 138.0
    set pin_channel_density 50
    set sram_margins {15.0 15.0}
    set strap_pitches {26.46 53.0}
  }
  default {
    error "unknown outline $outline"
  }
}
set core_margin 6.0

# SRAM column on the west edge
set sram_halo_x 10.0
set sram_halo_y 5.0

# layers
set signal_layers Metal2-Metal5
set pin_layer Metal3

# scan
set scan_chains 4
set scan_column 20.0
set scan_out_buffer sg13g2_buf_2
set scan_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Spare clusters on a grid of about 240 um, each placed in the free row span
# nearest to its grid point
set spare_pitch 240.0
set spare_search_radius 60.0
set spare_max_distance 180.0

# Tied SRAM pins share a tie cell up to the Liberty's fanout limit.
set tie_max_fanout 8

# placement
set place_density 0.60
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}

# Clock tree. The kit's Liberty limits fanout to 8, on clock nets too, so
# the leaf clusters take 8 sinks at most.
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_max_skew 0.15

# The SRAMs are clocked ahead of the bank registers, which settles hold on
# their inputs at the fast corner and adds the same to the read path.
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_clock_advance 0.32
set sram_clock_corner fast
set sram_clock_buffer sg13g2_buf_4
set sram_trunk_buffers 6
set sram_trunk_buffer sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_4

# Repair margins after the tree. Hold into the SRAMs needs the wider margin,
# and slew and load keep a share in hand for the sign-off extraction, which
# reads higher than the flow's.
set design_margin 15
set setup_margin 0.3
set hold_margin 0.1

# Routing. Global-route capacity is cut most on Metal2, where the cells' pins
# crowd, which takes detailed routing in far less time. Detailed routing
# starts only from a global route without overflow and near the clock.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_slack_floor -0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_time_limit 5400

# Fill cells only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_rules $platform/rcx_patterns.rules

# ECO on the routed database. Hold is repaired to 0.12 ns at the fast corner
# on the flow's extraction, which leaves 0.1 ns at sign-off. Antennas are
# repaired to 20% under the limit, for 10% under it by the stricter deck.
set eco_hold_margin 0.12
set eco_antenna_margin 20
set eco_antenna_rounds 3
