# ============================================================================
# eco_slew.tcl  Vt recovery and slew round after the ECO
# ============================================================================

set flow_corners {ss ff}
source flow/setup.tcl
source flow/report.tcl
source flow/legalize.tcl
source flow/cut_spacing.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# A net that the ECO's repair builds has no extracted parasitics until it is
# routed, so its slew is judged by pin load alone. In run 27 repair_design
# buffered a scan-enable net of port 5's read gate (9 SE pins at up to
# 329.3 ps), the new net read clean on pin load, and once routed 15 SE pins
# read 320.3 to 337.1 ps. This stage reads the ECO's extraction and gives
# every load pin within the margin of the limit, or over it, a buffer of its
# own, as the ECO does, then routes those nets again.
set cts_upper_layers M6-M7
set slew_margin      0.10
set slew_buffer      BUFx12f_ASAP7_75t_R
set slew_limit       320.0
set access_retries   2

set ::clock_tree_built 1
load_stage $build_dir/5_eco.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set spef $build_dir/5_eco.spef
if {![file exists $spef]} {
  utl::error FLW 84 "No $spef: flow/eco.tcl writes it"
}
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}

proc violation_counts {} {
  list setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]
}

puts "SLEW: start [violation_counts]"

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------
# SLVT cells with setup slack to spare take their LVT twin, which has the
# same footprint and pins, so no wire changes and the ECO's extraction
# stays valid. On run 22's final database this swapped 5,337 cells (SLVT
# 12.3% to 3.5%) and took setup from +21.8 to +15.0 ps (run 25). It runs
# here, before any extraction in this session: run 27 ran it in the ECO
# after the extraction there, and the database that it wrote then had lost
# the router's patches (6 wires missing from the GDS at sign-off, and
# DRT's checkConnectivity break on s_axis_tdata[30] in the next route).
set vt_setup_margin 15
source flow/recover.tcl
if {[catch {recover_vt $spef $vt_setup_margin} message]} {
  puts "SLEW: no Vt recovery: $message"
}
write_timing_reports 5_slew_start
puts "SLEW: after Vt recovery [violation_counts]"

# ----------------------------------------------------------------------------
# Pins near or over the limit
# ----------------------------------------------------------------------------
set floor [expr {(1.0 - $slew_margin) * $slew_limit}]
set_max_transition $floor [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set_max_transition $slew_limit [current_design]

set pins_by_name {}
foreach pin [get_pins */*] {
  dict set pins_by_name [get_full_name $pin] $pin
}
set slew_nets {}
foreach line [split $report \n] {
  if {![regexp {^\s*(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name limit slew]} {
    continue
  }
  if {[dict exists $pins_by_name $pin_name]} {
    set pin [dict get $pins_by_name $pin_name]
  } elseif {[llength [get_ports -quiet $pin_name]]} {
    continue
  } else {
    utl::error FLW 85 "SLEW: report names $pin_name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [get_property $pin direction] ne "input"} {
    continue
  }
  if {$slew >= $floor || $limit < $floor - 0.5} {
    dict lappend slew_nets [get_full_name $net] $pin
  }
}

if {![dict size $slew_nets]} {
  puts "SLEW: no load pin within [expr {round(100 * $slew_margin)}]% of the limit, the database is passed on"
  write_db $build_dir/5_eco_slew.odb
  exit
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation]]
}

set_routing_layers -signal $signal_layers -clock $cts_upper_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust
global_route -start_incremental

set buffers 0
set loads 0
dict for {net_name pins} $slew_nets {
  set iterms [lmap pin $pins { sta::sta_to_db_pin $pin }]
  set net [[lindex $iterms 0] getNet]
  if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found dx dy
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found lx ly
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  set cx [expr {$sx / double([llength $iterms])}]
  set cy [expr {$sy / double([llength $iterms])}]
  incr buffers
  incr loads [llength $pins]
  insert_buffer -load_pins $pins -buffer_cell $slew_buffer \
    -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]] \
    -buffer_name slew_round_$buffers -net_name slew_round_${buffers}_net
}
puts "SLEW: $buffers buffers for $loads load pins within [expr {round(100 * $slew_margin)}]% of the limit or over it"

# A free site on either side keeps the neighbours' pins accessible, and the
# cells that were there stay where they are.
set new_insts [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]} }]
if {[llength $new_insts] != $buffers} {
  utl::error FLW 86 "SLEW: [llength $new_insts] new cells for $buffers buffers"
}
set_placement_padding -instances [get_cells $new_insts] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "SLEW: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/5_slew_congestion.rpt

# The router can stop on DRT-1231 (a pin without an access point): the
# named pins' nets lose their wires as well, and the route runs again.
proc slew_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] { set pin }]]
    if {![string match *1231* $message] || ![llength $pins] || $attempt >= $::access_retries} {
      error "SLEW: detailed route failed: $message"
    }
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "SLEW: DRT-1231 names $pin, which is no connected pin of the block"
      }
      if {[[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
    puts "SLEW: DRT-1231 on [join $pins {, }], route [expr {$attempt + 2}]"
  }
}

slew_route $report_dir/5_slew_drc.rpt
set violations [drc_violations $report_dir/5_slew_drc.rpt]
for {set round 1} {$round <= 2} {incr round} {
  set cut_pairs [cuts::conflicts $block]
  puts "SLEW: [llength $cut_pairs] diagonal V1 pairs after route $round"
  if {![llength $cut_pairs] || $violations} {
    break
  }
  foreach net [cuts::block_sites $block $cut_pairs] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  slew_route $report_dir/5_slew_drc.rpt
  cuts::clear_blockages
  set violations [drc_violations $report_dir/5_slew_drc.rpt]
}
set cut_pairs [cuts::conflicts $block]
cuts::write_report $cut_pairs $report_dir/5_slew_cuts.txt
puts "SLEW: [llength $cut_pairs] diagonal V1 pairs left"

global_connect
write_db $build_dir/5_eco_slew.odb
puts "SLEW: $violations detailed route violations"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco_slew.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco_slew.spef
}
write_timing_reports 5_slew
puts "SLEW: end [violation_counts]"
if {$violations} {
  utl::error FLW 87 "$violations violations left after the slew round's route, see $report_dir/5_slew_drc.rpt"
}
