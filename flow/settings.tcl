# Flow settings for every level, by stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads 8

# Levels and macros
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set top_layer(copp_slice) M5
set top_layer(copp_agg) M5
set top_layer(copp_top) M7

# Synthesis
set clock_period_ps 1176
set logic_vts {L R}
set flop_vt L
# Flops map only to DFFHQN and DFFLQN, whose scan twins are SDFH and SDFL.
# DFFHQx4 and DFFLQx4 have Q where the scan flops have QN, and nothing scans DFFASRHQN.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# Implementation libraries
# The platform bars SDF*, ICG*, *x1p* and *xp*. Scan flops and clock gates are
# lifted from that list, and so are the HB hold buffers, whose names match *xp*.
set impl_vts {L R SL}
set impl_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
set impl_lifted {HB*}

# Floorplan
set utilization(copp_slice) 0.54
set utilization(copp_agg) 0.52
set aspect(copp_slice) [expr {110.0 / 105.0}]
set aspect(copp_agg) [expr {90.0 / 85.0}]
set min_height(copp_slice) 85.0
set min_height(copp_agg) 0.0
set scan_growth_um2 0.07
# Outlines locked at RTL freeze, from the routed databases of run 08: cells, taps and macros over the
# utilization target, on the 0.432 um width and 2.16 um height grid
set core_size(copp_slice) {108.864 114.48}
set core_size(copp_agg) {88.56 92.88}
# Growth from the scan netlist to the routed database, as measured in the first routed runs (07 and 06)
set repair_growth(copp_slice) 1.19
set repair_growth(copp_agg) 1.13
set core_margin 1.08
set macro_keepout 5.0
set macro_column_gap 4.0
set macro_halo 0.54
set min_row_um 6.0
set tap_distance 25

# Top outline, from the first floorplan, corrected to the measured partitions
set slice_channel 10.0
set band_height 10.0
set strip_width(west) 17.0
set strip_width(east) 18.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5
set mesh_width 1.6
set mesh_spacing 0.4
set mesh_pitch_y 20.16
set mesh_offset 5.0

# Placement
set place_density 0.62
set place_pad 1
set clock_rc_layer M5

# Scan stitching
# Four chains in the slice keep each under 2,000 flops at RULES 24.
set scan_chains [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "copp_slice" ? 4 : 3}]
set scan_chain_max 2000
set scan_band_um 5.4

# Corners and threads for the back end
# make signoff builds both partitions side by side on 14 threads. The slice, with its longer route and
# ECO, takes 8 and the aggregate 6. A level's results repeat exactly only at its own thread count.
set pnr_threads [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "copp_slice" ? 8 : 6}]
array set corner_tag {slow SS typical TT fast FF}

# Clock tree
# SLVT clock buffers take about 40 ps off the slice's insertion, which LVT left above 250 ps.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_cluster_size 20
set cts_cluster_diameter 30
set clock_insertion_target_ps 240
set clock_insertion_tolerance_ps 8
# Leaves are delayed in steps of one BUFx2, about 16 ps at SS, so they settle within half a step.
set cts_delay_buffer BUFx2_ASAP7_75t_SL
set cts_branch_tolerance_ps 8

# Repair after the tree and at global route
# Extraction read hold at FF 1 ps below the global-route estimate on average, and 10 to 15 ps below on
# 1% of the endpoints near the limit, where global routes overestimate short nets (run 13). A 15 ps
# margin at global route took the hold buffers to 10.9% of cell area, so the routed ECO covers that tail.
set setup_margin_ps 0
set hold_margin_ps 10
set hold_cell HB1xp67_ASAP7_75t_R

# Routing
set groute_adjustment {M2 0.5 M3 0.4 M4 0.4 M5 0.4}
set route_min_slack_ps -30

# Filler cells
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
