# ============================================================================
# detail.tcl  Port buffers, design repair and detailed placement
# ============================================================================

source flow/setup.tcl
source flow/report.tcl
source flow/legalize.tcl
load_stage $build_dir/3_1_global.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# SLVT is held back until setup repair, so that only cells on failing paths
# get it.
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
