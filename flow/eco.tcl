# ============================================================================
# eco.tcl  Timing ECO on the routed block with incremental routing
# ============================================================================

set flow_corners {ss ff}
source flow/setup.tcl
source flow/report.tcl
source flow/legalize.tcl
source flow/cut_spacing.tcl
source flow/repair.tcl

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
# Pins on nets that this stage routes again (nets of cells that repair
# added or resized) take the wider margin: the route can come out longer
# than before. Run 18 left 14 pins at 320.8 to 333.9 ps on a scan-enable net
# of 66 loads, which had stood below 288 ps before the ECO routed it again,
# and a trial on run 16's database took a net 17% longer (18.8 to 22.0 fF).
set eco_reroute_margin 0.20
# Rounds of the cut-spacing repair after the ECO's route
set cut_rounds       2
# Routes again after DRT-1231 (a pin without an access point), each with
# the wires of the named pins' nets destroyed as well
set access_retries   2

# The slew limit of the standard cells, read from their SS Liberty files:
# every pin's max_transition must give the same value. The files' own
# default_max_transition is left aside, since it differs (4000 ps in the
# SIMPLE files) and every input pin gives its own.
proc library_slew_limit {} {
  set limits {}
  foreach file [liberty_files ss {L R SL}] {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      utl::error FLW 64 "$file does not give its times in ps"
    }
    set found [regexp -all -inline {\s max_transition\s*:\s*([\d.]+)} $text]
    if {![llength $found]} {
      utl::error FLW 63 "No pin max_transition in $file"
    }
    foreach {match limit} $found {
      lappend limits $limit
    }
  }
  set limits [lsort -unique -real $limits]
  if {[llength $limits] != 1} {
    utl::error FLW 65 "The standard-cell pins give several slew limits: $limits"
  }
  return [lindex $limits 0]
}
set eco_slew_limit [library_slew_limit]
puts "ECO: slew limit $eco_slew_limit ps from the SS libraries"

set ::clock_tree_built 1
load_stage $build_dir/5_route.odb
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
set spef $build_dir/5_route.spef
if {![file exists $spef]} {
  utl::error FLW 61 "No $spef: flow/extract.tcl writes it from 5_route.odb"
}
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Detailed route with access retries
# ----------------------------------------------------------------------------
# The router can stop on DRT-1231 (a pin without an access point), also on
# nets that the ECO did not touch. The nets of the pins that it names lose
# their wires as well, and the route runs again, up to access_retries
# times; any other failure, or a DRT-1231 that names no pin of the block,
# stops the stage.
proc eco_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $attempt
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] { set pin }]]
    if {![string match *1231* $message] || ![llength $pins] || $attempt >= $::access_retries} {
      error "ECO: detailed route failed: $message"
    }
    set nets {}
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: DRT-1231 names $pin, which is no connected pin of the block"
      }
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: DRT-1231 on [join $pins {, }]; [dict size $nets] nets lose their wires, route [expr {$attempt + 2}]"
  }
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

write_timing_reports 5_eco_start
set start [violation_counts]
puts "ECO: start $start"

# Diagonal V1 pairs that the router's LEF allows and the deck does not
# (flow/cut_spacing.tcl); their nets are routed again with the sites blocked.
set cut_pairs [cuts::conflicts $block]
cuts::write_report $cut_pairs $report_dir/5_route_cuts.txt
puts "ECO: [llength $cut_pairs] diagonal V1 pairs closer than $cuts::corner_limit_nm nm after detailed route"
# ECO_APPLY=0 passes the routed database on unchanged, with the figures
# above, for a run whose incremental route has failed; the stage says so.
if {[info exists ::env(ECO_APPLY)] && !$::env(ECO_APPLY)} {
  puts "ECO: repairs not applied (ECO_APPLY=0), the routed database is passed on"
  write_db $build_dir/5_eco.odb
  exit
}
set clean [expr {[dict get $start setup_ps] >= 0 && [dict get $start hold_ps] >= 0
  && [dict get $start slew] == 0 && [dict get $start cap] == 0 && [llength $cut_pairs] == 0}]
if {$clean} {
  puts "ECO: nothing to repair, the routed database is passed on"
  write_db $build_dir/5_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Cells added, resized or moved since the state before repair, by name
proc eco_changes {before} {
  set changes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set changes $name added
      continue
    }
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] nx ny
    if {$master ne [[$inst getMaster] getName]} {
      dict set changes $name resized
    } elseif {$x != $nx || $y != $ny} {
      dict set changes $name moved
    }
  }
  return $changes
}

# Signal nets on the named cells
proc eco_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

set_routing_layers -signal $signal_layers -clock $cts_upper_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust
# Without the incremental router's view of the existing routes no edit can
# be routed, so the database then goes on unchanged and the stage says so.
if {[catch {global_route -start_incremental} message]} {
  puts "ECO: not applied, the incremental global route failed: $message"
  write_db $build_dir/5_eco.odb
  exit
}

repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_util
repair_hold $eco_hold_margin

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
# The limit is tightened by the wider margin while the report is read, and
# set back to the library's value after. A trial at 10% on run 16's routed
# database left one net, from a slice register 90 um to its far load, at
# 322.7 ps, because the ECO routed it again, after a change to one of its
# cells, 17% longer than before (18.8 to 22.0 fF). At 15% for every net the
# same trial put 121 buffers (73 at 10%), and its route stopped on DRT-1231
# (no access point for the SE pin of a register beside one of the new
# buffers), so nets that stay as routed keep 10%, those routed again take
# eco_reroute_margin, and the buffers keep a free site on either side.
#
# Nets that the route below draws again, as far as repair has decided them:
# every net on a cell that it added or resized.
set reroute [eco_nets [dict keys [eco_changes $before]]]
set slew_floor    [expr {(1.0 - $eco_slew_margin) * $eco_slew_limit}]
set reroute_floor [expr {(1.0 - $eco_reroute_margin) * $eco_slew_limit}]
set_max_transition $reroute_floor [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set_max_transition $eco_slew_limit [current_design]
set slew_nets {}
set pins_by_name {}
foreach pin [get_pins */*] {
  dict set pins_by_name [get_full_name $pin] $pin
}
foreach line [split $slew_report \n] {
  if {[regexp {^\s*(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name limit slew]} {
    # A port is judged by the constraints' driving cell and load.
    if {[dict exists $pins_by_name $pin_name]} {
      set pin [dict get $pins_by_name $pin_name]
    } elseif {[llength [get_ports -quiet $pin_name]]} {
      continue
    } else {
      utl::error FLW 62 "ECO: slew report names $pin_name, which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [get_property $pin direction] ne "input"} {
      continue
    }
    set net_name [get_full_name $net]
    # A pin whose own limit lies below the tightened one violates that.
    if {$slew >= $slew_floor || $limit < $reroute_floor - 0.5
        || ([dict exists $reroute $net_name] && $slew >= $reroute_floor)} {
      dict lappend slew_nets $net_name $pin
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
  [expr {round(100 * $eco_slew_margin)}]% of the slew limit or over it after repair, or within\
  [expr {round(100 * $eco_reroute_margin)}]% on [dict size $reroute] nets to be routed again"

# A new buffer beside a register left that register's SE pin without an
# access point (DRT-1231) in a trial with 121 buffers: each slew buffer
# keeps one free site on either side.
# insert_buffer appends a number to the name that it is given.
set slew_insts {}
foreach inst [$block getInsts] {
  if {[string match eco_slew_* [$inst getName]]} {
    lappend slew_insts [$inst getName]
  }
}
if {[llength $slew_insts] != $slew_buffers} {
  utl::error FLW 66 "ECO: [llength $slew_insts] slew buffers found for $slew_buffers inserted"
}
if {[llength $slew_insts]} {
  set_placement_padding -instances [get_cells $slew_insts] -left 1 -right 1
}

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized ones.
set repaired [eco_changes $before]
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $repaired [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set changes [eco_changes $before]
set kinds {added 0 resized 0 moved 0}
dict for {name kind} $changes {
  dict incr kinds $kind
}
set changed [eco_nets [dict keys $changes]]
set cut_nets [cuts::block_sites $block $cut_pairs]
foreach net $cut_nets {
  dict set changed [$net getName] $net
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict get $kinds added] cells added, [dict get $kinds resized] resized, [dict get $kinds moved] moved,\
  [dict size $changed] nets to route again\
  ([llength $cut_nets] for V1 spacing)"

global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt
set retries [eco_route $report_dir/5_eco_drc.rpt]
cuts::clear_blockages
set violations [drc_violations $report_dir/5_eco_drc.rpt]

# The route may leave new pairs on the nets that it drew: each round blocks
# their sites and routes those nets again on the guides they have. The count
# after the last route is the stage's figure.
for {set round 1} {1} {incr round} {
  set cut_pairs [cuts::conflicts $block]
  puts "ECO: [llength $cut_pairs] diagonal V1 pairs after route $round"
  if {![llength $cut_pairs] || $violations || $round > $cut_rounds} {
    break
  }
  foreach net [cuts::block_sites $block $cut_pairs] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr retries [eco_route $report_dir/5_eco_drc.rpt]
  cuts::clear_blockages
  set violations [drc_violations $report_dir/5_eco_drc.rpt]
}
puts "ECO: $retries routes again after DRT-1231"
cuts::write_report $cut_pairs $report_dir/5_eco_cuts.txt
puts "ECO: [llength $cut_pairs] diagonal V1 pairs left, see $report_dir/5_eco_cuts.txt"

global_connect
write_db $build_dir/5_eco.odb
puts "ECO: $violations detailed route violations"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}
write_timing_reports 5_eco
puts "ECO: end [violation_counts]"
if {$violations} {
  utl::error FLW 62 "$violations violations left after the ECO route, see $report_dir/5_eco_drc.rpt"
}
