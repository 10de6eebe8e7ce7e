# ============================================================================
# clock_tree.tcl  Quadrant tree below the clock root
# ============================================================================

# Sourced by flow/cts.tcl after the trunk. The root buffer at the centre of
# the sinks' extent drives four level-1 buffers, one for each quadrant of
# that extent; each buffer below splits its own quadrant the same way, down
# to level depth - 1. A buffer stands at the centroid of the sinks of its
# quadrant, so that it sits among them rather than over a macro. At the last
# level every quadrant's drivers (its clock-gate clones, a buffer beside each
# SRAM clock pin and one leaf buffer for each cluster of ungated registers)
# are split into groups of at most tap_limit, each fed by a tap buffer at
# the group's centroid. A gated register thus sits behind a gate where an
# ungated one sits behind a leaf buffer, at the same depth of the tree.
# Where a node would drive more than node_fanout buffers, because crowded
# boxes below it are split, it is split into several buffers at its level.
#
# Nets take the name of their driver with the suffix _net, so that no net
# is named like an instance.

# BUFx24 taps, each driving at most six gates or leaf buffers, drew 7.7 mW
# of the block's 68.9 mW in run 22, and the BUFx24 nodes another 2.3 mW.
# With BUFx12f taps and BUFx16f nodes the tree-stage estimate on run 22's
# placement read 336.7 ps of insertion against 347.6 ps, and 73.3 ps of
# skew against 64.0 ps, which the root's move back to 20 um west in
# flow/cts.tcl brings to 340.1 and 63.7 ps (run 24).
namespace eval ctree {
  variable depth        4
  variable node_master  BUFx16f_ASAP7_75t_SL
  variable tap_master   BUFx12f_ASAP7_75t_SL
  variable leaf_master  BUFx12f_ASAP7_75t_SL
  variable tap_limit    6
  variable leaf_limit   12
  variable node_fanout  8
  variable count        0
  variable created      {}
  variable upper_nets   {}
}

proc ctree::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 50 "No master $name"
  }
  return $master
}

# A buffer driven by input and its output net. With fixed, it takes the free
# site nearest x, y (or, over a macro, nearest the closest row) and is held
# there; without, it is left at x, y for the legalizer.
proc ctree::buffer {master_name name input x y fixed} {
  variable created
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $master_name] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  if {$fixed} {
    if {[slice::place $inst $x $y] < 0} {
      lassign [nearest_row_point $x $y] distance rx ry
      if {[slice::place $inst $rx $ry] < 0} {
        $inst setLocation $rx $ry
        $inst setPlacementStatus PLACED
      }
      puts [format "CTS: %s placed %.1f um from its point, at the nearest row" $name \
        [expr {$distance / 1000.0}]]
    }
  } else {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend created $inst
  return $net
}

proc ctree::centroid {items} {
  set sx 0
  set sy 0
  foreach item $items {
    incr sx [lindex $item 1]
    incr sy [lindex $item 2]
  }
  list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
}

# Items {payload x y ...} in groups of at most limit, by halving the longer
# side of their extent.
proc ctree::split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split [lrange $sorted $half end] $limit]
}

# The four quadrants of box {x0 y0 x1 y1}, each as {box items}, empty ones
# left out.
proc ctree::quadrants {box items} {
  lassign $box x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set result {}
  foreach quadrant [list [list $x0 $y0 $cx $cy] [list $cx $y0 $x1 $cy] \
                         [list $x0 $cy $cx $y1] [list $cx $cy $x1 $y1]] {
    lassign $quadrant qx0 qy0 qx1 qy1
    set inside {}
    foreach item $items {
      set x [lindex $item 1]
      set y [lindex $item 2]
      if {$x >= $qx0 && ($x < $qx1 || $qx1 == $x1) && $y >= $qy0 && ($y < $qy1 || $qy1 == $y1)} {
        lappend inside $item
      }
    }
    if {[llength $inside]} {
      lappend result [list $quadrant $inside]
    }
  }
  return $result
}

# The last level below input_net: taps, then gates, SRAM buffers and leaf
# buffers.
proc ctree::taps {input_net items} {
  variable count
  variable leaf_master
  variable tap_master
  variable leaf_limit
  variable tap_limit
  set drivers {}
  set registers {}
  foreach item $items {
    lassign $item iterm x y kind
    if {$kind eq "register"} {
      lappend registers $item
    } else {
      lappend drivers [list [list $kind $iterm] $x $y]
    }
  }
  if {[llength $registers]} {
    foreach group [split $registers $leaf_limit] {
      lappend drivers [list [list cluster $group] {*}[centroid $group]]
    }
  }
  foreach group [split $drivers $tap_limit] {
    lassign [centroid $group] tx ty
    set tap_net [buffer $tap_master clkbuf_tap_[incr count] $input_net $tx $ty 1]
    foreach driver $group {
      lassign $driver payload x y
      lassign $payload kind what
      switch $kind {
        gate {
          $what connect $tap_net
        }
        sram {
          $what connect [buffer $leaf_master clkbuf_sram_[incr count] $tap_net $x $y 1]
        }
        cluster {
          set net [buffer $leaf_master clkbuf_leaf_[incr count] $tap_net $x $y 0]
          foreach item $what {
            [lindex $item 0] connect $net
          }
        }
      }
    }
  }
}

# Taps that items will need at the last level
proc ctree::tap_count {items} {
  variable leaf_limit
  variable tap_limit
  set drivers 0
  set registers 0
  foreach item $items {
    if {[lindex $item 3] eq "register"} {
      incr registers
    } else {
      incr drivers
    }
  }
  incr drivers [expr {($registers + $leaf_limit - 1) / $leaf_limit}]
  expr {($drivers + $tap_limit - 1) / $tap_limit}
}

# Levels level to depth - 1 below input_net over box, then the taps.
proc ctree::grow {input_net box items level} {
  variable depth
  variable count
  variable node_master
  variable node_fanout
  variable upper_nets
  if {$level == $depth} {
    taps $input_net $items
    return
  }

  # A crowded box at the last buffer level (run 12: 16 taps on one buffer
  # over the output FIFO) gets one buffer for each quadrant, at the same
  # depth, so that none drives more than about node_fanout taps.
  if {$level == $depth - 1 && [tap_count $items] > $node_fanout} {
    foreach quadrant [quadrants $box $items] {
      set quadrant_items [lindex $quadrant 1]
      lassign [centroid $quadrant_items] x y
      taps [buffer $node_master clkbuf_h${level}_[incr count] $input_net $x $y 1] $quadrant_items
    }
    return
  }
  # A node whose crowded children are split hangs every one of their
  # quadrant buffers on its net (run 16: 13 loads, 52.8 fF and 49.5 ps on
  # the latest registers' branch). Such a node is split in turn, at the
  # same depth, into buffers of at most node_fanout loads each.
  set groups {}
  set group {}
  set group_loads 0
  foreach quadrant [quadrants $box $items] {
    set loads 1
    if {$level + 1 == $depth - 1 && [tap_count [lindex $quadrant 1]] > $node_fanout} {
      set loads [llength [quadrants {*}$quadrant]]
    }
    if {[llength $group] && $group_loads + $loads > $node_fanout} {
      lappend groups $group
      set group {}
      set group_loads 0
    }
    lappend group $quadrant
    incr group_loads $loads
  }
  lappend groups $group
  foreach group $groups {
    lassign [centroid [concat {*}[lmap quadrant $group { lindex $quadrant 1 }]]] x y
    set net [buffer $node_master clkbuf_h${level}_[incr count] $input_net $x $y 1]
    if {$level <= 2} {
      lappend upper_nets $net
    }
    foreach quadrant $group {
      grow $net {*}$quadrant [expr {$level + 1}]
    }
  }
}

# Moves every sink of root_net (registers and clock gates) and the SRAM
# clock pins, already disconnected, into the tree. Returns the buffers made.
proc ctree::build {root_net sram_pins} {
  variable created
  variable upper_nets
  set created {}
  set upper_nets {}
  set items {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "register"}]
    lappend items [list $iterm {*}[iterm_center $iterm] $kind]
  }
  foreach iterm $sram_pins {
    lappend items [list $iterm {*}[iterm_center $iterm] sram]
  }
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach quadrant [quadrants [extent $items] $items] {
    grow $root_net {*}$quadrant 1
  }
  return $created
}

# Bounding box {x0 y0 x1 y1} of items or of iterms' centres.
proc ctree::extent {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
       [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
