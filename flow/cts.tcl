# ============================================================================
# cts.tcl  Clock trunk, clock tree and post-tree repair
# ============================================================================

set flow_corners {ss ff}
source flow/setup.tcl
source flow/slice.tcl
source flow/report.tcl
source flow/legalize.tcl
source flow/repair.tcl
source flow/clock_tree.tcl
source flow/scan.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The tree itself is flow/clock_tree.tcl, with its buffers and limits.
set cts_upper_layers  M6-M7
set trunk_spacing     300.0
set root_west         20.0
set trunk_buffer      BUFx24_ASAP7_75t_SL
set root_buffer       BUFx24_ASAP7_75t_SL
set clock_gate_cell   ICGx8DC_ASAP7_75t_SL
set gate_fanout       12
set gate_span         30.0
set rule_width        0.032
set rule_spacing      0.064
set tree_setup_margin 5
set tree_hold_margin  10

load_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The trunk and the upper levels of the tree run on M6 and M7. The router's
# clock layers apply only to clock nets that drive no register, so the
# leaves keep the signal layers.
set_routing_layers -signal $signal_layers -clock $cts_upper_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their pins leave the clock net here and are hung on
# the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "CTS: [llength $sram_pins] SRAM clock pins taken off the clock net"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Each gate stands at the leaf level and drives its registers directly, so
# every gate takes the strongest SLVT cell. ICGx4 of the flops' Vt gave
# 239 ps of clock-pin slew at TT in run 11, and ICGx8DC with 16 registers
# over 40 um still 69.5 ps on the read ports' tone registers in run 12.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    incr gates
  }
}
puts "CTS: $gates clock gates set to $clock_gate_cell"

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------
# A gate that drives a few hundred registers needs a tree of its own below
# it, which puts its registers about 130 ps behind the ungated ones. Each
# gate is cloned instead, so that every copy drives one cluster of at most
# gate_fanout registers, no wider than gate_span um (width plus height),
# directly from the leaf level of the tree.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks { list $iterm {*}[iterm_center $iterm] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $span <= $::gate_span * $::dbu} {
    return [list $sinks]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_sinks [lrange $sorted $half end] $limit]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clones 0
foreach gate [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }] {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set groups [split_sinks $sinks $gate_fanout]
  if {[llength $groups] < 2} {
    continue
  }

  # The original keeps the cluster nearest to it.
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set best ""
  set index 0
  foreach group $groups {
    lassign [iterm_center [lindex $group 0]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }

  set index 0
  foreach group $groups {
    if {$index == $nearest} {
      incr index
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
    set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [iterm_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $clone setPlacementStatus PLACED
    incr clones
    incr index
  }
}
puts "CTS: $clones clock gate clones, at most $gate_fanout registers a gate"
legalize {1500 300}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The root stands in the centre band at the centre of the extent of the
# tree's sinks (the ungated registers, the clock gates and the SRAM clock
# pins), moved root_west along the band towards the pin. Every path from the
# pin then runs the trunk and about half the extent (doc/plan.rst, Section
# 5). At the centre the trunk from the pin's corner takes 100 ps in its
# 217 um of wire (run 17: 355.2 ps of insertion). On run 17's placement the
# tree-stage estimate read 355.1, 350.7, 347.6, 346.1 and 350.5 ps with the
# root 0, 20, 40, 60 and 80 um west, at a skew of 54.4, 54.4, 64.0, 74.8
# and 85.0 ps. At 40 um west the extraction read 337.2 and 337.3 ps (runs
# 18 and 20, runs/r17-closure.rst). With the lighter tree of run 24 the
# estimate read 336.7, 338.2 and 340.1 ps at 40, 30 and 20 um west, at a
# skew of 73.3, 68.5 and 63.7 ps, and the root went to 20 um west.
set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
lassign [ctree::extent [lmap iterm [concat $sinks $sram_pins] { list $iterm {*}[iterm_center $iterm] }]] \
  x0 y0 x1 y1
set root_x [expr {($x0 + $x1) / 2 - round($root_west * $dbu)}]
set root_y [expr {($y0 + $y1) / 2}]

set pin_box [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$pin_box getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
puts [format "CTS: %d sinks, root at the centre of their extent %.1f %.1f um, clock pin at %.1f %.1f um" \
  [llength $sinks] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]

# Nearest point of any row to x, y, as {distance x y}.
proc nearest_row_point {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# The first buffer takes the row site nearest the pin, so that the port
# drives a short wire. The path north to the root's row and then east along
# the band is cut into equal segments of at most trunk_spacing, with a buffer
# at the end of each. A site with no row near it (over a macro) is left to
# the wire. One BUFx24 drives the whole 255 um to the root, where run 12
# spent 100 ps in three trunk stages; two stages (trunk_spacing 120) read
# 3.8 ps later at the root than one on run 17's placement (tree-stage
# estimate).
lassign [nearest_row_point $pin_x $pin_y] distance start_x start_y
set sites [list [list $start_x $start_y]]
set rise     [expr {abs($root_y - $start_y)}]
set length   [expr {$rise + abs($root_x - $start_x)}]
set segments [expr {int(ceil($length / ($trunk_spacing * $dbu)))}]
set spacing  [expr {$length / double($segments)}]
for {set segment 1} {$segment < $segments} {incr segment} {
  set distance [expr {round($segment * $spacing)}]
  if {$distance <= $rise} {
    set site [list $start_x [expr {$start_y + ($root_y > $start_y ? $distance : -$distance)}]]
  } else {
    set site [list [expr {$start_x + ($root_x > $start_x ? 1 : -1) * ($distance - $rise)}] $root_y]
  }
  lassign [nearest_row_point {*}$site] moved x y
  if {$moved <= $spacing / 4} {
    lappend sites [list $x $y]
  }
}
lappend sites [lrange [nearest_row_point $root_x $root_y] 1 2]

# The last buffer drives every sink on clk_root, and each one before it
# drives the next.
set root_net [odb::dbNet_create $block clk_root]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
set input_net $clock_net
set trunk {}
slice::load_rows
foreach site $sites {
  set index [expr {[llength $trunk] + 1}]
  if {$index == [llength $sites]} {
    set inst [odb::dbInst_create $block [ctree::master $root_buffer] clk_trunk_$index]
    set output_net $root_net
  } else {
    set inst [odb::dbInst_create $block [ctree::master $trunk_buffer] clk_trunk_$index]
    set output_net [odb::dbNet_create $block clk_trunk_${index}_net]
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  if {[slice::place $inst {*}$site] < 0} {
    utl::error FLW 30 "No free site near [lmap value $site { expr {$value / double($dbu)} }] for [$inst getName]"
  }
  lappend trunk $inst
  set input_net $output_net
  lassign [$inst getLocation] x y
  puts [format "CTS: trunk buffer %s at %.2f %.2f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach net [concat $clock_net [lmap inst $trunk { [$inst findITerm Y] getNet }]] {
  $net setSigType CLOCK
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder of the tool balanced gated against ungated registers by
# strings of delay buffers and missed both targets in run 11
# (runs/r10-clock-tree.rst); the quadrant tree of flow/clock_tree.tcl
# replaces it.
slice::load_rows
set made [ctree::build $root_net $sram_pins]
puts "CTS: quadrant tree of depth $ctree::depth, [llength $made] buffers"
restitch_by_clock $report_dir/scan_chains.txt

# The trunk and the two upper levels carry the long wires at the minimum
# width and twice the spacing on M6 and M7. Twice the width broke M6.W.3 and
# M7.W.3 in run 12 (the deck allows only odd multiples of 32 nm). A 160 nm
# rule gained nothing: the kit's extraction rules hold one width, so the
# trunk extracted at the minimum width's figure (trunk stage 99.9 ps in run
# 16 at 160 nm against 99.0 ps in run 15 at the minimum width), and beside
# the wide wires the router's checker found 1 marker at 64 nm spacing (run
# 14) and 8 at 80 nm (run 16), the minimum width none (run 15).
create_ndr -name clock_spaced -width [list M6 $rule_width M7 $rule_width] \
  -spacing [list M6 $rule_spacing M7 $rule_spacing]
set rule [$block findNonDefaultRule clock_spaced]
set rule_nets [concat [lmap inst $trunk { [$inst findITerm Y] getNet }] $ctree::upper_nets]
foreach net $rule_nets {
  $net setNonDefaultRule $rule
}
puts "CTS: [llength $rule_nets] trunk and upper tree nets at twice the spacing"
legalize {1500 300}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
write_timing_reports 4_1_tree

repair_stage $tree_setup_margin $tree_hold_margin

estimate_parasitics -placement
write_timing_reports 4_cts
write_db $build_dir/4_cts.odb
