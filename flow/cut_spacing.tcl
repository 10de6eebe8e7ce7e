# ============================================================================
# cut_spacing.tcl  V1 corner-to-corner spacing that the router does not know
# ============================================================================

# The kit's deck wants 23 nm between the corners of two V1 cuts that face
# each other diagonally (V1.S.2, both cuts with a 5 nm M2 end-cap; V1.S.4
# wants 27 nm and V1.S.3 30 nm with fewer end-caps), while the technology
# LEF that the router reads has one cut spacing of 18 nm. Runs 14 to 16 left
# 3 to 4 V1.S.2 markers, each a router cut on the clock pin of an
# ICGx8DC_ASAP7_75t_SL 18 nm above and 4 to 10 nm across from one of the
# cell's own V1 cuts (18.4 to 20.6 nm apart). These procedures find such
# pairs on the routed database and keep the router off the offending sites
# while the nets are routed again.

namespace eval cuts {
  # Corner-to-corner distance below which a diagonal pair is counted. On
  # run 16's routed database 23 nm found 9 pairs, the deck's 4 V1.S.2
  # markers among them; 27 or 30 nm found 2,053 pairs at 25.5 nm that the
  # deck passed (their cuts carry end-caps), so end-caps are not read and
  # V1.S.3 and V1.S.4 are left to sign-off.
  variable corner_limit_nm 23
  variable bin             200
  # V1 blockages that the stage has put down, removed once it has routed
  variable blockages       {}
}

# V1 rectangles of each master in its own coordinates, pins and
# obstructions alike.
proc cuts::master_cuts {master} {
  variable master_cache
  set name [$master getName]
  if {[info exists master_cache($name)]} {
    return $master_cache($name)
  }
  set rects {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set master_cache($name) $rects
  return $rects
}

# Every V1 cut of the block as {x0 y0 x1 y1 owner routed}: router cuts with
# their net, cell cuts with their instance.
proc cuts::all_cuts {block} {
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set rects [master_cuts $master]
    if {![llength $rects]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    foreach rect $rects {
      lassign $rect a b c d
      switch -- $orient {
        R0    { set r [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]] }
        MX    { set r [list [expr {$x + $a}] [expr {$y + $h - $d}] [expr {$x + $c}] [expr {$y + $h - $b}]] }
        MY    { set r [list [expr {$x + $w - $c}] [expr {$y + $b}] [expr {$x + $w - $a}] [expr {$y + $d}]] }
        R180  { set r [list [expr {$x + $w - $c}] [expr {$y + $h - $d}] [expr {$x + $w - $a}] [expr {$y + $h - $b}]] }
        default {
          utl::error FLW 80 "V1 cuts: [$inst getName] has orientation $orient, which cut_spacing.tcl does not map"
        }
      }
      lappend result [list {*}$r [$inst getName] 0]
    }
  }

  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set item [odb::dbWirePathShape]
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$item cget -point]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "V1"} {
            lappend result [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                                 [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}] \
                                 [$net getName] 1]
          }
        }
      }
    }
  }
  return $result
}

# Pairs of cuts, at least one of them the router's, that face each other
# diagonally closer than corner_limit_nm. Each pair is
# {x y owner_a routed_a owner_b routed_b rect_a rect_b distance_nm}.
proc cuts::conflicts {block} {
  variable corner_limit_nm
  variable bin
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$corner_limit_nm * $dbu / 1000.0}]
  set cuts [all_cuts $block]
  set grid [dict create]
  set index 0
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    dict lappend grid "[expr {$x0 / $bin}],[expr {$y0 / $bin}]" $index
    incr index
  }
  set pairs {}
  set index 0
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1 owner routed
    set bx [expr {$x0 / $bin}]
    set by [expr {$y0 / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $grid $key]} {
          continue
        }
        foreach other [dict get $grid $key] {
          # Each pair once, and only pairs with a router cut in them
          if {$other <= $index} {
            continue
          }
          lassign [lindex $cuts $other] u0 v0 u1 v1 other_owner other_routed
          if {!$routed && !$other_routed} {
            continue
          }
          set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
          set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
          # Cuts that overlap in either projection are the orthogonal
          # rule's, which the router knows.
          if {$gap_x <= 0 || $gap_y <= 0} {
            continue
          }
          set distance [expr {hypot($gap_x, $gap_y)}]
          if {$distance < $limit} {
            lappend pairs [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
              $owner $routed $other_owner $other_routed [lrange $cut 0 3] [lrange [lindex $cuts $other] 0 3] \
              [expr {$distance * 1000.0 / $dbu}]]
          }
        }
      }
    }
    incr index
  }
  return $pairs
}

proc cuts::write_report {pairs file} {
  set channel [open $file w]
  puts $channel "# Generated by flow/cut_spacing.tcl: diagonal V1 pairs closer than $cuts::corner_limit_nm nm"
  puts $channel "# x_um y_um distance_nm owner_a (router 1 / cell 0) owner_b"
  foreach pair $pairs {
    lassign $pair x y a ra b rb rect_a rect_b distance
    puts $channel [format "%9.3f %9.3f %5.1f %s (%d) %s (%d)" $x $y $distance $a $ra $b $rb]
  }
  close $channel
}

# Puts a V1 blockage on every router cut of the pairs and returns the nets
# whose cuts they were, which the caller routes again.
proc cuts::block_sites {block pairs} {
  variable blockages
  set layer [[ord::get_db_tech] findLayer V1]
  set nets [dict create]
  foreach pair $pairs {
    lassign $pair x y a ra b rb rect_a rect_b
    foreach owner [list $a $b] routed [list $ra $rb] rect [list $rect_a $rect_b] {
      if {!$routed} {
        continue
      }
      lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
      dict set nets $owner [$block findNet $owner]
    }
  }
  return [dict values $nets]
}

proc cuts::clear_blockages {} {
  variable blockages
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set blockages {}
}
