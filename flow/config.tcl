# ============================================================================
# config.tcl  Block settings of snaefell_iqc by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and build
# ----------------------------------------------------------------------------
set design_name     snaefell_iqc
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set build_dir       build/flow
set log_dir         $build_dir/logs
set report_dir      $build_dir/reports
set thread_count    8
set sdc_file        constraints/func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Flops and clock buffers take the first Vt, logic the second.
set vt_flop         L
set vt_logic        R
set macro_masters   {fakeram7_256x256 fakeram7_64x256}

set corner_tags     {ss SS ff FF}

proc liberty_files {corner vts} {
  set tag [dict get $::corner_tags $corner]
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt $vts {
    lappend files $dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $files
}

# The SRAM views are typical only, so every corner reads the same file.
proc macro_liberty_files {} {
  lmap master $::macro_masters { string cat $::platform_dir/lib/NLDM/$master.lib }
}

# The kit's own exclusions, and every flop type that has no SDFH twin
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
}
set slvt_cells      *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period_ps 941
set synth_driver    BUFx2_ASAP7_75t_R
set synth_load_ff   3.9
set tie_hi          {TIEHIx1_ASAP7_75t_R H}
set tie_lo          {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_util     0.54
set aspect_ratio    1.6
set core_margin     2.16
set site_name       asap7sc7p5t
set height_grid     2.16
set width_grid      0.432
set macro_x_grid    0.144
set macro_y_grid    0.048

set macro_halo      2.0
set channel_width   15.0
set coef_east_gap   30.24

set symbol_master   fakeram7_256x256
set coef_master     fakeram7_64x256

# Keep-out densities: the channels hold read registers and the write bus, the
# band the input stage and the read streams.
set channel_density 60
set band_density    70

set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

set pin_layer_h     M4
set pin_layer_v     M5
set clock_pin_y     4.0
set pin_pitch       0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M8 and M9 carry no signals. At a 21.6 um pitch run 11 dropped 3.17% on
# VDD against 3%; their pitch is halved to 10.8 um. Run 12 then dropped
# 3.66% on VSS at a buffer in a channel, where the thin M1 and M2 rails
# carry the current up to 5.4 um to the nearest M5 stitch: the M5 stitches,
# which alone feed the rails, go to 5.4 um.
set rail_width      0.018
set stitch_m5       {0.12  5.4   1.5}
set stitch_m6       {0.288 10.8  2.5}
set stitch_m7       {0.544 21.6  5.0}
set mesh_m8         {1.6   10.8  6.0}
set mesh_m9         {1.6   10.8  10.0}
set macro_m5        {0.12  2.16  0.5}
set via_pitch_m6_m7 {0.34 0.08}
set via_pitch_m8_m9 0.114
set m8_resistance   8.4e-3
set m9_resistance   8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains     8
set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_buffer     BUFx2_ASAP7_75t_L
set scan_row_band   2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.62
set signal_layers   M2-M7
set clock_layers    M4-M7
set layer_adjust    0.25
set setup_goal_ps   -47
set setup_margin_ps 40
set repair_max_util 70
set repair_tns_pct  100

# ----------------------------------------------------------------------------
# Slice placement
# ----------------------------------------------------------------------------
set slice_read_pattern     *read*_reg*
set slice_window_pattern   *u_window.*
set slice_tap_patterns     {
  *u_tap.digits_q* *u_tap.partial_q* *u_tap.product_q*
  *u_tap.accumulator.gradient_q*
}
set slice_window_width     8.64
set slice_tap_width        8.64
