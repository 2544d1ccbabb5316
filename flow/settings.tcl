set design_name drumlin_rqp

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set vt_tags {L R}
# release 1.1's tuned stage may swap clock buffers for their SLVT twins, so the sessions that read its layout set
# VT_TAGS to "L R SL"; every other session, release 1.0's included, reads LVT and RVT only
if {[info exists ::env(VT_TAGS)]} { set vt_tags $::env(VT_TAGS) }
set cell_lefs {}
foreach vt $vt_tags { lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# liberty by corner and threshold voltage
proc corner_libs {corner vts} {
  set files {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} { lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# synthesis
set synth_top_parameters {}
set synth_clock_period_ps 1111
set synth_flop_vt L
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set synth_driver_cell BUFx2_ASAP7_75t_L
set synth_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set port_buffer BUFx2_ASAP7_75t_L

# floorplan
set floorplan_die {171.936 171.720}
set floorplan_notch {64.368 60.480}
set floorplan_margin 2.16
set floorplan_utilization 0.52
set floorplan_utilization_range {0.51 0.53}
set site_name asap7sc7p5t
set row_height 0.27

# macros
set macro_grid {0.432 2.16}
set macro_halo 1.08
# the database escapes the brackets of generate-block names
set channel_macros {
  {g_channel\[%d\].u_write_buffer.u_data_low} {g_channel\[%d\].u_write_buffer.u_data_high}
  {g_channel\[%d\].u_write_buffer.u_command_mask} {g_channel\[%d\].u_read_queue.u_queue}
}
set fifo_macro u_crossing_fifo.u_beat%d
set ingress_band 8.64
set transmit_band 10.8

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_depth 0.24
set left_edge_groups {credit_* {clk_core rst_core_n} status_* {scan_en scan_in* scan_out*}}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.544 10.8 1.0}
set mesh_m8 {1.6 1.6 21.6 2.0}
set mesh_m9 {1.6 1.6 21.6 2.0}
set macro_strap_m5 {0.12 0.072 2.16 0.5}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# placement
set place_density 0.60
set tie_separation 2
set setup_margin 0
set max_utilization 70
set placement_corner SS
set spare_pitch 16.2
set spare_cells {inv INVx2_ASAP7_75t_L buf BUFx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L}

# routing estimate
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# clock trees
set leaf_reach 30
set leaf_takers 3

# eco
set eco_hold_margin 18
set eco_setup_margin 25

# reports
set report_paths 10

# checks
set asynchronous_inputs {rst_core_n rst_tx_n}
set utilization_range {0.51 0.62}
set scan_chains_expected 0
set spare_group_range {60 80}
