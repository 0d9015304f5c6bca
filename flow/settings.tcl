# Ferrol-MME flow settings

# Kit
set kit_root $::env(PDK_ROOT)/sky130A
set kit_cells $kit_root/libs.ref/sky130_fd_sc_hd
set kit_srams $kit_root/libs.ref/sky130_sram_macros
set kit_tech_lef $kit_cells/techlef/sky130_fd_sc_hd__nom.tlef
set kit_cell_lef $kit_cells/lef/sky130_fd_sc_hd.lef
set kit_sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set kit_sram_lefs {}
foreach master $kit_sram_masters {
    lappend kit_sram_lefs $kit_srams/lef/$master.lef
}
set kit_corner ss_100C_1v60
set kit_cell_lib $kit_cells/lib/sky130_fd_sc_hd__$kit_corner.lib

# The SRAMs have only a typical view. Its 0.04 ns input slew limit on the
# address and mask pins is met by no cell, and the timer ignores its
# default limit of 0.5 ns on the other pins. The flow reads copies without
# the first and with the second on each pin (made by make).
set kit_sram_libs {}
foreach master $kit_sram_masters {
    lappend kit_sram_libs $::env(BUILD_DIR)/kit/${master}_TT_1p8V_25C.lib
}

set kit_site unithd
set kit_tap sky130_fd_sc_hd__tapvpwrvgnd_1
set kit_tie {sky130_fd_sc_hd__conb_1 HI LO}
set kit_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__o21ai_0
}
set kit_power_net VDD
set kit_ground_net VSS

# Synthesis
set synth_top ferrol_mme
set synth_period_ps 13333

# Map every register to a flop that has a plain scan twin, so that the
# placement stage can swap it in place.
set synth_dont_use {
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl*
}

# ABC maps for delay (map, not amap) and then sizes the result.
set synth_abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set synth_abc_load_ff 5
set synth_abc_driver sky130_fd_sc_hd__buf_2

# Floorplan
set floorplan_utilization 0.45
set floorplan_utilization_tolerance 0.01
set floorplan_local_density 0.65
set floorplan_notch_width 0.40
set floorplan_notch_height 0.35
set floorplan_core_margin 10.12
set floorplan_halo 10.0
set floorplan_min_channel 40.0
set floorplan_row_height 2.72
set floorplan_site_width 0.46
set floorplan_tap_distance 14

# Spare groups as a share of the standard-cell area, for sizing the
# outline. The reach grid and the extra groups beside the B1 logic came to
# 4.4% (run r12) and 5.1% (run r13), above the 3% that the rule asks.
set floorplan_spare_share 0.05

# Macro arrangement: rows (the loop's units in the upper band and the west
# strip) or hub (the loop's units between the first two lane columns)
set floorplan_arrangement hub

# The hub follows this many lane columns. After the second, with the
# second row stepped up into the upper band, global routing overflowed
# 2.3 times as much (run r14).
set floorplan_hub_column 1

# Instances by the first part of their name. The outline is sized from the
# rows arrangement's regions, and the region table follows the arrangement.
set floorplan_sizing_regions {
    west   {u_link_in u_link_out u_transform_inv u_reset_*}
    lanes  {u_lane* u_coef*}
    upper  {u_sequencer u_transform_fwd u_mechanical u_saturation u_state u_sine u_satcurve}
    notch  {u_config u_monitor u_fifo_* u_router_port u_sync_*}
}
set floorplan_regions [dict get {
    rows {
        west   {u_link_in u_link_out u_transform_inv u_reset_*}
        lanes  {u_lane* u_coef*}
        upper  {u_sequencer u_transform_fwd u_mechanical u_saturation u_state u_sine u_satcurve}
        notch  {u_config u_monitor u_fifo_* u_router_port u_sync_*}
    }
    hub {
        west   {u_link_in u_link_out u_reset_*}
        lanes  {u_lane* u_coef*}
        hub    {u_sequencer u_transform_fwd u_transform_inv u_mechanical u_saturation}
        upper  {u_state u_sine u_satcurve}
        notch  {u_config u_monitor u_fifo_* u_router_port u_sync_*}
    }
} $floorplan_arrangement]
set floorplan_default_region upper

# Upper macro row from west to east: the sine table next to the links,
# the saturation curves next to the notch
set floorplan_upper_row {u_sine u_state u_satcurve}

# Channels narrower than this get a soft placement blockage
set floorplan_open_channel 45.0

# Share of a channel's tracks that the port-0 buses may take. At 0.7, as
# at the cut lines, the wider south and north channels took their height
# from the spine and the channel under the upper macros, and global routing
# overflowed 49,596 against 29,160 at 1.0 (runs r17 and r16).
set floorplan_channel_use 1.0


set floorplan_pin_layer_horizontal met3
set floorplan_router_span 200.0
set floorplan_pin_layer_vertical met2

# Power grid
set pdn_rail_width 0.48
set pdn_strap_width 1.6
# The met4 straps and the via stacks that join them to the rails take
# vertical tracks from the signals. At 27.14 um the static drop was 0.31%
# (OpenROAD's estimate at 514 mW, run r57) against the 3% limit; at four
# times the pitch it is 1.06% (run r67), and the first global route fell
# from 3,205 to 1,618 overflow with the same placement. At eight times
# it rose to 3.30% (run r68).
set pdn_met4_pitch 108.56
set pdn_met5_pitch 27.2
set pdn_macro_halo 2.0

# Placement
set place_density 0.70

# The global placer's largest density-penalty step. At the default of 1.05
# it diverged near an overflow of 0.17 and went back to an earlier snapshot
# in every run at 45% utilization; at 1.0 it reached 0.10, and the bare
# global route fell from 44,272 to 35,383 overflow (run r23).
set place_max_phi_coef 1.0

# Regions held below the placer's density during global placement, as
# name x0 y0 x1 y1 (um) and the largest share of their sites that cells may
# take. Where the hub turns west into the channel under the upper macros,
# at the north-east corner of u_coef[3]'s keep-out, global routing
# overflowed and cut across the macro, and the detailed router kept 2,230
# to 3,338 markers in one 80 by 40 um box through 18 rows while the rest
# fell (runs r70, r83, r84). Held to 40% there, the first global route
# overflowed 723 against 1,489, with 14 congested gcells over u_coef[3]
# against 273, and setup after repair at global route was -0.041 ns
# against -0.099 ns (run r86). Holding the hub's south-east corner and the
# notch corner as well moved the overflow to the spine's east end (1,533,
# run r87). On that placement the detailed router kept 84% to 91% of its
# markers from row 27 on in one box of u_sequencer's logic where the hub
# meets the spine, the block's densest in signal pins (0.36 per um2),
# while global routing saw 4 congested gcells there (run r88); held to 50%
# of its sites, the first global route overflowed 1,019 with 1 congested
# gcell in that box, and setup after repair at global route was -0.034 ns
# (run r94).
set place_partial_blockages {
    hub_nw_corner   792.58 1020 880 1107 0.4
    channel_corner  680 1107 880 1180 0.4
    spine_cluster   920 600 1100 710 0.5
}
set place_signal_layers met1-met4
set place_clock_layers met3-met4

set place_scan_chains 15
set place_scan_domains {clk_core clk_rtr}

set place_spare_cells {
    sky130_fd_sc_hd__nand2_1 2 sky130_fd_sc_hd__nor2_1 2 sky130_fd_sc_hd__inv_1 2
    sky130_fd_sc_hd__and2_1 1 sky130_fd_sc_hd__or2_1 1 sky130_fd_sc_hd__a21oi_1 1
    sky130_fd_sc_hd__o21ai_1 1 sky130_fd_sc_hd__mux2_1 1 sky130_fd_sc_hd__xor2_1 1
    sky130_fd_sc_hd__buf_4 1
}
set place_spare_flop sky130_fd_sc_hd__sdfrtp_1
set place_spare_share 0.03
set place_spare_reach 80.0

# Repair buffers land after the spares, a few um beyond the placed cells,
# so the groups are laid out for a shorter reach
set place_spare_margin 12.0

# Extra spare groups beside these cells (patterns of instance names), for
# the two B1 changes: the lanes' rounding stage and saturation capture
# points, the saturation fraction and the STATUS read paths, with the tie
# cell whose output net the flag takes over (87 um from the nearest group
# in run r40)
set place_spare_extra {
    rounding   {u_lane*.res_op*}
    saturation {u_saturation.frac* u_saturation.sat_*}
    status     {u_config.read2_reg_data* u_config.resp_data* u_monitor.wr_data* u_monitor.state* u_config.u_overflow_tie}
    capture    {net:u_lane*.sat_add net:u_lane*.sat_round u_lane*.sum_last_reg}
}

# Extra groups within this distance of each such cell. At 40 um two clamp
# cells and a flag flop lay beyond the 80 um reach of the B1 patch (run r22)
set place_spare_extra_reach 25.0
set place_spare_path_from {u_lane*.acc*}
set place_spare_path_to {u_config.*}

# Clock trees
set cts_hold_corner ff_n40C_1v95
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 20
set cts_cluster_diameter 60
set cts_setup_margin 0.0
set cts_hold_margin 0.05

# Routing. The SRAM abstracts are run-time copies with a gate area on
# each input pin (made by make).
set route_signal_layers met1-met4
set route_clock_layers met3-met4
set route_layer_adjustments {met1 0.3 met2 0.25 met3 0.1 met4 0.1}

# Extra rip-up rounds of global routing. With 30 (run r16) the overflow
# stayed high and the wirelength grew, so 10 remain.
set route_congestion_iterations 10
set route_setup_margin 0.0
set route_repair_passes 150
set route_sram_lefs {}
foreach master $kit_sram_masters {
    lappend route_sram_lefs $::env(BUILD_DIR)/kit/$master.lef
}
set route_diode sky130_fd_sc_hd__diode_2
set route_antenna_iterations 1
set route_antenna_margin 30
set route_rcx_rules $kit_root/libs.tech/openlane/rules.openrcx.sky130A

# Detailed routing runs to convergence (the router's own limit of 64
# passes). The thread count is pinned, since the router's result depends
# on it, and is the one stage that takes more than make's THREADS. Antenna
# repair after detailed routing takes up to two rounds.
set drt_end_iteration 64
set drt_threads 12
set drt_antenna_rounds 2
# The route stage writes a database after the router's rows 0 to
# drt_first_part_end and after every drt_part_rows rows that follow, and
# goes on from the last of them when it is run again (route.tcl).
set drt_first_part_end 6
set drt_part_rows 3

# Timing and electrical ECO after detailed routing. Each round extracts
# these corners, repairs and routes again, and the stage stops once
# nothing is left to repair. The margins leave room for the difference
# between this extraction and sign-off's own.
set route_eco_rounds 3
set route_eco_corners [list $kit_corner $cts_hold_corner]
set route_eco_setup_margin 0.05
set route_eco_hold_margin 0.05
set route_eco_repair_passes 150

# Finishing
set finish_fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set finish_rcx_corners {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom}
set finish_layer_map $kit_root/libs.tech/klayout/tech/sky130A.map
