# ============================================================================
# eco.tcl  Timing ECO on the routed block with incremental routing
# ============================================================================

set flow_corners {ss ff}
source flow/setup.tcl
source flow/report.tcl
source flow/legalize.tcl
source flow/cut_spacing.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set cts_upper_layers M6-M7
# The SRAM views are typical only, so setup is repaired to 20 ps above zero
# at SS rather than to a bare zero.
set eco_setup_margin 20
set eco_hold_margin  8
set eco_slew_buffer  BUFx12f_ASAP7_75t_R
# Load pins within this share of their slew limit get a buffer: run 16
# left one pin at 320.7 ps against 320 after its buffers.
set eco_slew_margin  0.10
set eco_slew_limit   320
# Rounds of the cut-spacing repair after the ECO's route
set cut_rounds       2

# One round reads the routed database (5_route) and writes 5_eco; a second
# round (ECO_IN=5_eco ECO_OUT=5_eco2) reads the first round's database and
# extraction and repairs what its route left: run 18's first round left 14
# scan-enable pins of clock gates at up to 333.9 ps, on a net of 66 loads
# (74 fF) that its slew step had not selected.
set eco_in  [expr {[info exists ::env(ECO_IN)]  ? $::env(ECO_IN)  : "5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_eco"}]

set ::clock_tree_built 1
load_stage $build_dir/$eco_in.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Parasitics come from flow/extract.tcl, run on the routed database in a
# session of its own: extraction here would drop the router's patches from
# the database that this stage writes back. The first trial (run 11)
# extracted in this session, and its incremental route then stood at
# 1,019,812 violations in its first pass.
set spef $build_dir/$eco_in.spef
if {![file exists $spef]} {
  utl::error FLW 61 "No $spef: flow/extract.tcl or the previous ECO round writes it from $eco_in.odb"
}
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------
# The fanout count is left out: sta::max_fanout_violation_count crashes this
# OpenROAD build (signal 11 in CheckFanouts::check), and sign-off judges
# fanout.
proc violation_counts {} {
  list setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]
}

write_timing_reports ${eco_out}_start
set start [violation_counts]
puts "ECO: start $start"

# Diagonal V1 pairs that the router's LEF allows and the deck does not
# (flow/cut_spacing.tcl); their nets are routed again with the sites blocked.
set cut_pairs [cuts::conflicts $block]
cuts::write_report $cut_pairs $report_dir/${eco_in}_cuts.txt
puts "ECO: [llength $cut_pairs] diagonal V1 pairs closer than $cuts::corner_limit_nm nm after detailed route"
# ECO_APPLY=0 passes the routed database on unchanged, with the figures
# above, for a run whose incremental route has failed; the stage says so.
if {[info exists ::env(ECO_APPLY)] && !$::env(ECO_APPLY)} {
  puts "ECO: repairs not applied (ECO_APPLY=0), the routed database is passed on"
  write_db $build_dir/$eco_out.odb
  exit
}
set clean [expr {[dict get $start setup_ps] >= 0 && [dict get $start hold_ps] >= 0
  && [dict get $start slew] == 0 && [dict get $start cap] == 0 && [llength $cut_pairs] == 0}]
if {$clean} {
  puts "ECO: nothing to repair, the routed database is passed on"
  write_db $build_dir/$eco_out.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $signal_layers -clock $cts_upper_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust
# Without the incremental router's view of the existing routes no edit can
# be routed, so the database then goes on unchanged and the stage says so.
if {[catch {global_route -start_incremental} message]} {
  puts "ECO: not applied, the incremental global route failed: $message"
  write_db $build_dir/$eco_out.odb
  exit
}

repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_util
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_util
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Slew left by repair
# ----------------------------------------------------------------------------
# repair_design judges a routed net by wire load once the extraction is
# read, and leaves slice registers at their size, so in run 14 eight pins
# stayed over the limit on nets that the router had taken two to four times
# their length. The load pins of such a net that stand within the margin of
# the limit, or over it, get a buffer of their own, halfway between the
# driver and their centroid, which splits the long wire's resistance as well
# as the driver's load; the driver keeps its near loads. Runs 15 and 16 hung
# every load on the new buffer, which left 3 pins and 1 pin over the limit;
# a trial with a margin and a BUFx6f_ASAP7_75t_R for all loads left 50
# scan-enable pins at up to 392 ps, where repair had built a tree. The nets'
# wires are routed again below.
#
# The limit is tightened by the margin while the report is read, and set
# back to the library's value after. A trial at 10% on run 16's routed
# database left one net, from a slice register 90 um to its far load, at
# 322.7 ps, because the ECO routed it again, after a change to one of its
# cells, 17% longer than before (18.8 to 22.0 fF). At 15% the same trial
# put 121 buffers (73 at 10%), and its route stopped on DRT-1231 (no access
# point for the SE pin of a register beside one of the new buffers), so
# the margin stays at 10%.
set_max_transition [expr {(1.0 - $eco_slew_margin) * $eco_slew_limit}] [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set_max_transition $eco_slew_limit [current_design]
set slew_nets {}
set escape_brackets {[ \\[ ] \\]}
foreach line [split $slew_report \n] {
  if {[regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet [string map $escape_brackets $pin_name]]
    if {[llength $pin] == 0} {
      utl::error FLW 62 "ECO: slew report names $pin_name, which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [get_property $pin direction] eq "input"} {
      dict lappend slew_nets [get_full_name $net] $pin
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
set slew_loads 0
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
  incr slew_buffers
  incr slew_loads [llength $pins]
  insert_buffer -load_pins $pins -buffer_cell $eco_slew_buffer \
    -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_${slew_buffers}_net
}
puts "ECO: $slew_buffers buffers for $slew_loads load pins within\
  [expr {round(100 * $eco_slew_margin)}]% of the slew limit or over it after repair"

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set changed {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] nx ny
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$x != $nx || $y != $ny} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set cut_nets [cuts::block_sites $block $cut_pairs]
foreach net $cut_nets {
  dict set changed [$net getName] $net
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $added cells added, $resized resized, $moved moved, [dict size $changed] nets to route again\
  ([llength $cut_nets] for V1 spacing)"

global_route -end_incremental -congestion_report_file $report_dir/${eco_out}_congestion.rpt
detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -verbose 1
cuts::clear_blockages
set violations [drc_violations $report_dir/${eco_out}_drc.rpt]

# The route may leave new pairs on the nets that it drew: each round blocks
# their sites and routes those nets again on the guides they have.
for {set round 1} {$round <= $cut_rounds} {incr round} {
  set cut_pairs [cuts::conflicts $block]
  puts "ECO: [llength $cut_pairs] diagonal V1 pairs after route [expr {$round}]"
  if {![llength $cut_pairs] || $violations} {
    break
  }
  foreach net [cuts::block_sites $block $cut_pairs] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -verbose 1
  cuts::clear_blockages
  set violations [drc_violations $report_dir/${eco_out}_drc.rpt]
}
set cut_pairs [cuts::conflicts $block]
cuts::write_report $cut_pairs $report_dir/${eco_out}_cuts.txt
puts "ECO: [llength $cut_pairs] diagonal V1 pairs left, see $report_dir/${eco_out}_cuts.txt"

global_connect
write_db $build_dir/$eco_out.odb
puts "ECO: $violations detailed route violations"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_out.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/$eco_out.spef
}
write_timing_reports $eco_out
puts "ECO: end [violation_counts]"
if {$violations} {
  utl::error FLW 62 "$violations violations left after the ECO route, see $report_dir/${eco_out}_drc.rpt"
}
