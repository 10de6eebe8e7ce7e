# ============================================================================
# grt.tcl  Global route and repair on the routes
# ============================================================================

set flow_corners {ss ff}
source flow/setup.tcl
source flow/report.tcl
source flow/legalize.tcl
source flow/repair.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set cts_upper_layers    M6-M7
# Run 11 lost 35 ps of setup, 11 ps of hold and 318 pins of slew between
# this stage's estimate and sign-off's extraction, so the repair here keeps
# margins of about that size. The slew margin rose from 15% to 25% after
# runs 17 and 18 left 55 and 81 slew pins on the routed database, yet run 22
# still met 48, so the margin alone does not reach the cause: the second
# repair below does.
set grt_setup_margin    25
set grt_hold_margin     15
set grt_slew_margin     25

set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7, with M8 and M9 left to the supply mesh. Clock
# nets that drive no register take M6 and M7, the leaves the signal layers.
set_routing_layers -signal $signal_layers -clock $cts_upper_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

pin_access
if {[catch {global_route -congestion_report_file $report_dir/5_route_congestion.rpt -verbose} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  utl::error FLW 40 "Global route left overflow, see $report_dir/5_route_congestion.rpt: $message"
}

estimate_parasitics -global_routing
write_timing_reports 5_1_grt

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------
# Routed around the macros, the write bus and the long select nets carry up
# to four times the load that placement estimated, so they are repaired
# again on the routes, and the changed nets are routed again.
global_route -start_incremental
repair_stage $grt_setup_margin $grt_hold_margin $grt_slew_margin
global_route -end_incremental -congestion_report_file $report_dir/5_2_grt_congestion.rpt

# Second repair on the routes of the first one's buffers
# The first repair judges the nets that it buffers by their estimated
# length. Routed in the channels between the SRAM stacks, 43 pins of them
# read up to 725 ps in run 22, a 25% slew margin notwithstanding, and the
# ECO met 48 slew pins. A second repair on their routed estimate, with the
# changed nets routed again, left 3 pins (worst 329.7 ps) and +14.1 ps in
# run 23, a trial on run 22's tree database.
estimate_parasitics -global_routing
write_timing_reports 5_2a_grt
global_route -start_incremental
repair_stage $grt_setup_margin $grt_hold_margin $grt_slew_margin
global_route -end_incremental -congestion_report_file $report_dir/5_2b_grt_congestion.rpt

estimate_parasitics -global_routing
write_timing_reports 5_2_grt
write_db $build_dir/5_2_grt.odb
