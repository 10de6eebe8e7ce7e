# ============================================================================
# detail.tcl  Port buffers, design repair and detailed placement
# ============================================================================

source flow/setup.tcl
source flow/report.tcl
source flow/legalize.tcl
load_stage $build_dir/3_1_global.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis gives each constant one tie cell. The TIELOx1 drove the unused
# write-data bits of both coefficient macros and constant flop inputs in the
# rotation and the scheduler, across the die: 1.6 ns of slew in runs 11 and
# 12, which repair_design leaves alone on a tie net. Each load gets a tie
# cell of its own beside it (373 at low, 4 at high).
foreach tie [list $tie_lo $tie_hi] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# SLVT is held back until setup repair, so that only cells on failing paths
# get it.
estimate_parasitics -placement
set_dont_use $slvt_cells
buffer_ports
repair_design

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_util -repair_tns $repair_tns_pct

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
without_keepouts {
  detailed_placement
  optimize_mirroring

  # Legalization costs up to 60 ps on long select nets, which one more round
  # of repair and legalization wins back.
  estimate_parasitics -placement
  repair_timing -setup -max_utilization $repair_max_util -repair_tns $repair_tns_pct
  detailed_placement
  check_placement -verbose
}
global_connect

estimate_parasitics -placement
write_timing_reports 3_place
write_db $build_dir/3_place.odb
