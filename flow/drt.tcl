# ============================================================================
# drt.tcl  Antenna repair and detailed route
# ============================================================================

set flow_corners {ss ff}
source flow/setup.tcl
source flow/report.tcl

set cts_upper_layers M6-M7
set ::clock_tree_built 1
load_stage $build_dir/5_2_grt.odb
set_routing_layers -signal $signal_layers -clock $cts_upper_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# The guides come from the database that the global-route stage wrote.
# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules, so this repairs
# only if a later LEF brings some.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5
  check_placement -verbose
} else {
  puts "Route: no antenna rules in the technology LEF"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1

set violations [drc_violations $report_dir/5_route_drc.rpt]
if {$antenna_rules} {
  check_antennas -report_file $report_dir/5_route_antennas.txt
}

# The database goes out before any extraction, which drops the router's
# patches.
write_db $build_dir/5_route.odb
puts "Route: $violations detailed route violations"
if {$violations} {
  utl::error FLW 41 "$violations violations left after detailed route, see $report_dir/5_route_drc.rpt"
}
