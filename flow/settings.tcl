# inputs
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set sdc_func $::env(FLOW_SDC)
set sdc_shift $::env(FLOW_SDC_SHIFT)
set banned_list $::env(FLOW_BANNED)
set threads 8

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set bank_cell RM_IHPSG13_2P_512x32_c2_bm_bist
set calibration_cell RM_IHPSG13_1P_512x32_c2_bm_bist
set table_cell RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_cells [list $bank_cell $calibration_cell $table_cell]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $macro_cells {
  lappend slow_libs $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $macro_cells {
  lappend fast_libs $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}

# cells that repair must not add, beside the banned ones
set dont_use_extra {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
set utilization 0.52
set aspect_ratio 1.5
# die width and height in um, frozen at RTL freeze from the outline the netlist gave
set die_size {2415.84 1610.28}
set core_margin_x 7.68
set core_margin_y 7.56
set keepout_width_share 0.25
set keepout_height_share [expr {1.0 / 3.0}]
set site CoreSite
set west_strip 60.0
set bank_gap 3.78
set track_channel 280.0
set pin_edge_halo 40.0
set side_halo 10.0
set group_table_clearance 40.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_spacing_tracks 2
set pin_corner_avoidance 20.0
set signal_layers Metal2-TopMetal1
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# cells and tracks share a 0.48 um by 0.42 um grid, which the kit's own tracks miss
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
set strap5_width 2.0
set strap5_pitch 30.24
set strap5_offset 1.89
set strap_top_width 3.2
set strap_top_pitch 75.6
set strap_top_offset 16.0

# placement
set place_density 0.62

# scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_cell_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# clock tree
set cts_cluster_size 8
set macro_clock_pins {A_CLK B_CLK}
set macro_clock_buffer sg13g2_buf_8
# The macros lead the mean register arrival at the slow corner by about this, and
# by no less than it minus the tolerance, which covers most of their input hold.
set macro_clock_lead 0.8
set macro_clock_tolerance 0.1

# timing repair
set hold_margin 0.1
set hold_share_limit 0.08

# routing
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
# plain fill only, because the decap cells break Metal1 spacing (M1.b)
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# final
set stdcell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set layer_map $platform_dir/sg13g2.map

# release 1.2 (power recovery): settings that only the variant lp reads
# The release flow and the ECO stages run the variant release, which reads none of them.
set flow_variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "release"}]
if {$flow_variant ni {release lp}} {
  error "flow variant is release or lp, not $flow_variant"
}
# Chain 5 starts and ends on the APB flops that start and end it in release 1.1, so that the
# false path from pclk to scan_out[5] and the crossing entry from u_apb to scan_out still hold.
set lp_scan_fixed_ends {5 {u_apb.apb_rdata[19]$_DFF_PP0_ u_apb.apb_rdata[1]$_DFF_PP0_}}
# the capture mode's constraints, whose scenes the repairs of lp take beside func and shift
set lp_sdc_capture [expr {[info exists ::env(FLOW_SDC_CAPTURE)] ? $::env(FLOW_SDC_CAPTURE) : ""}]
# The tree's leaf buffers drive eight clock pins at most; the smallest buffer that keeps their
# slew under the limit takes less power than the larger ones that the tree builder picks.
set lp_leaf_buffer sg13g2_buf_2
# the pin positions of release 1.1, generated from its DEF by scripts/pin_positions.py
set lp_pin_table [file join [file dirname $flow_dir] lp pins_1_1.tcl]
# tie cells, which the placer must not buffer as a tree, and which then drive one load each
set lp_tie_ports {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# release 2.0 (four lanes): settings that only the derivative l4 reads, on top of those of lp
set flow_derivative [expr {[info exists ::env(FLOW_DERIVATIVE)] ? $::env(FLOW_DERIVATIVE) : ""}]
if {$flow_derivative ni {"" l4 lp4}} {
  error "flow derivative is l4, lp4 or none, not $flow_derivative"
}
if {$flow_derivative in {l4 lp4} && $flow_variant ne "lp"} {
  error "the derivative $flow_derivative runs as the variant lp, not $flow_variant"
}
# release 2.1 (lp4) takes every setting of 2.0 and adds its own below them
if {$flow_derivative in {l4 lp4}} {
  # region of the lanes in um, east of channel A's mouth (physical plan, section Release 2.0)
  set l4_lane_region {775.0 230.0 1250.0 880.0}
  # margin in percent on slew and capacitance limits in the repair after global routing
  set l4_route_slew_margin 20
}
if {$flow_derivative eq "lp4"} {
  # spread of a port group's clock arrivals at the slow corner that the tree and route stages
  # aim at, in ns, well inside the bound of 0.10 ns, since the routed tree moves them
  set lp4_port_spread 0.03
}
# releases 1.3 and 2.2 (the variant lp without the derivative l4): margins of the repair after
# global routing, in percent on slew and capacitance and in ns on setup, since the detailed
# routes of the larger triangulation unit come out longer than their global routes (run 47)
set mend_parts [expr {$flow_variant eq "lp" && $flow_derivative ne "l4"}]
if {$mend_parts} {
  set mend_route_slew_margin 30
  set mend_route_setup_margin 0.5
  # and of the setup repair on the extracted detailed routes, in ns, for the spread between the
  # flow's extraction and sign-off's
  set mend_routed_setup_margin 0.15
}
