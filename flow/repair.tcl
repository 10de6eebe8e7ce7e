# ============================================================================
# repair.tcl  Design, setup and hold repair between stages
# ============================================================================

# Hold buffers never need the fastest Vt, which counts against the SLVT
# share.
proc repair_stage {setup_margin hold_margin {design_margin 0}} {
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_timing -setup -setup_margin $setup_margin -max_utilization $::repair_max_util \
    -repair_tns $::repair_tns_pct
  set_dont_use $::slvt_cells
  repair_timing -hold -hold_margin $hold_margin -max_utilization $::repair_max_util
  unset_dont_use $::slvt_cells
  set_dont_use $::dont_use_cells
  legalize
}
