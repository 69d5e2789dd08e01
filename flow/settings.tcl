# kit
set pdk $::env(PDK_ROOT)/ihp-sg13g2
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
# sign-off reads the platform's technology LEF, whose top via rules are named unlike the kit's
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $pdk/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set sram_lefs {}
set slow_libs [list $pdk/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
    lappend sram_lefs $pdk/libs.ref/sg13g2_sram/lef/$master.lef
    lappend slow_libs $pdk/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set site_name CoreSite

# floorplan
# The die and every pin come from the part's interface list (INTERFACE): for the five-output part
# those of release 1.0, so that it drops into the same place on the chip. Where a list is first
# derived (FLOW_DERIVE), the die holds derive_aspect_ratio and its core the netlist's cells, with
# flip-flops at scan size, and its macros at derive_utilization.
set interface_reference [expr {[info exists ::env(INTERFACE)] ? $::env(INTERFACE) : ""}]
set flow_derive [expr {[info exists ::env(FLOW_DERIVE)] && $::env(FLOW_DERIVE) ne ""}]
set derive_utilization 0.62
set derive_aspect_ratio 1.5
# core margins of whole sites in x and whole rows in y, both on the track grid
set core_margin_x 40.32
set core_margin_y 41.58
set scan_flop sg13g2_sdfrbp_1
# repair keeps every register on the one scan flop that the chains and the checks expect, and
# holds slews to 1 ns, well under the cells' own limits (up to 2.5 ns), because a 1.8 ns slew on
# a long register-read select cost 0.6 ns of setup once the layout moved (run K1)
set repair_max_slew 1.0

# Sign-off reads capacitance at 1.12 times the extracted value with the fill in place, and on the
# four-output part of run G15 it read the hold of scan_in[5] into a host store's read register,
# whose clock comes late behind the store's capture gate, at -0.025 ns against +0.030 ns here
# after extraction. The hold repair after routing aims at 0.08 ns to cover that.
set route_hold_margin 0.08
# On the four-output part of run FT15 sign-off read scan_in[4] into a host store's read register
# at -0.028 ns, 0.108 ns below this stage's figure after the repair: a port path shares no clock
# path with its capture register to cancel the 1.12 times larger wires of sign-off's hold
# timing. Those registers are repaired with the clocks' 0.05 ns and 0.12 ns more.
set route_port_hold_uncertainty 0.17
set repair_cap_margin 15
set repair_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_sdfrbp_2}

# macros
set halo 40.0

# wells
# An SRAM's n-well reaches its side and top edges and 0.225 um past its bottom edge, and a cell's
# n-well reaches up to 0.30 um past its sides (sg13g2_slgcp_1) and 0.39 um past its row edge.
# The kit's 1.8 um between n-wells of different nets (NW.b1) then sets the macro gaps and the row
# keep-outs, and the n-buried-layer rules (NBL.c, NBL.d) need less, because the generated layer
# lies 1 um inside.
set well_spacing 1.8
set macro_well_overhang 0.225
set cell_well_overhang_x 0.30
set cell_well_overhang_y 0.39

# spares
set spare_reach 150.0
set spare_pitch 125.0

# clock tree
# clk runs from its port on strong buffers to the centre of its sinks and on to taps about a tile
# apart, on wide wires in Metal4 and Metal5, and the tree builder makes the leaves under each tap
set clock_tree_buffer sg13g2_buf_16
set clock_tree_pad sg13g2_buf_2
set clock_tree_tap_span 300.0
set clock_tree_repeater_distance 650.0
set clock_tree_layers Metal4-Metal5
set clock_tree_ndr_scale *2
# farthest that a clk_reg register may stand south of its domain's median height after global placement
set clock_reg_reach 200.0
# clk_reg's mean arrival at the slow corner at the clock tree stage of each part's release 1.3 tree
set clock_reg_arrival [dict create vychegda_rpt_170 0.715 vychegda_rpt4_170 0.541]
# Each SRAM is clocked ahead of the registers that capture its read data. The floors are the
# timed leads that the read budget at 5.882 ns needs, and the margin covers the routed wires.
set macro_lead_buffer sg13g2_buf_4
# Trees behind clock gates are built of buffers no larger than buf_8. The tree builder's own
# choice hung inverters of up to inv_16 on a gate's output, which made those trees the latest of
# their taps by up to 0.7 ns and set the balance target of every other tap.
set gated_tree_options {-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -no_inverters}
# Every leaf is a buf_4, which drives its 8 clock pins within the slew limits, where the tree
# builder took buf_8 and buf_16. The later leaves also bring the mean arrival back to release 1.3's.
set leaf_tree_options {-sink_clustering_buffer sg13g2_buf_4}
# The capture gates' own trees (flow/clock_trunk.tcl): a buf_8 for each group of up to eight
# registers and buf_16 on the levels above, the tree builder's cells for those trees
set capture_leaf_buffer sg13g2_buf_8
set capture_branch_buffer sg13g2_buf_16
# room left between the latest capture registers and the balance target (flow/clock_trunk.tcl)
set clock_capture_room 0.1
set macro_lead_floor_delay_line 0.35
set macro_lead_floor 0.2
set macro_lead_margin 0.05

# decap
# The fixed pattern is sized so that every window of decap_window um holds a whole cell of it.
# The stage after the clock tree aims at decap_share of the logic area in every tile, against the
# 4% that the check asks, and keeps the margin for the hold buffers and legalizer moves of the
# route stage and for later ECO cells, which add logic but no decap.
set decap_window 100.0
set decap_pattern_master sg13g2_decap_4
set decap_share 0.06

# routing
# Metal1 is left to rails and pin access. Metal2 is held back hardest because a crowded Metal2
# slows detailed routing most.
set signal_layer_min Metal2
set signal_layer_max Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.2 Metal4 0.15 Metal5 0.15}
