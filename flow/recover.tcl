# ============================================================================
# recover.tcl  Vt recovery on the routed block
# ============================================================================

# ----------------------------------------------------------------------------
# Timing queries
# ----------------------------------------------------------------------------
# Pin slacks in ps, with an unconstrained pin at a large finite value so that
# it sorts first and never fails a comparison.
proc recover_pin_slack {pin min_max} {
  set slack [get_property $pin slack_$min_max]
  if {![string is double -strict $slack]} {
    return 1e6
  }
  return $slack
}

proc recover_worst_slack {pins min_max} {
  set worst 1e6
  foreach pin $pins {
    set worst [expr {min($worst, [recover_pin_slack $pin $min_max])}]
  }
  return $worst
}

# Cell counts leave out fillers and tap cells, which carry a Vt suffix too.
proc recover_figures {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list setup_ps [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    hold_ps [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] \
    slvt $slvt cells $cells
}

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------
# Swaps SLVT cells to their LVT twin where the paths through them keep the
# setup margin at SS. The twin has the same footprint and pin shapes, so no
# wire moves and the parasitics read from SPEF stay valid. The figures after
# the swaps are taken with the SPEF read again for every corner.
proc recover_vt {spef setup_margin_ps {hold_margin_ps 8}} {
  set start_ms [clock milliseconds]
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Inputs
  if {![file exists $spef]} {
    utl::error FLW 90 "Vt recovery: no SPEF $spef"
  }
  utl::teeStringBegin
  report_parasitic_annotation
  set annotation [utl::teeStringEnd]
  # A routed block keeps a few drivers without wires (tie cells, open ports).
  set nets [llength [$block getNets]]
  if {![regexp {(\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > $nets / 100} {
    utl::error FLW 91 "Vt recovery: the design is not annotated from SPEF ([string trim $annotation])"
  }
  set before [recover_figures]
  set setup_ps [dict get $before setup_ps]
  if {![string is double -strict $setup_margin_ps] || $setup_margin_ps < 0} {
    utl::error FLW 92 "Vt recovery: setup margin $setup_margin_ps is no positive number of ps"
  }
  if {$setup_ps < 0} {
    utl::error FLW 94 "Vt recovery: worst setup slack at SS is $setup_ps ps before any swap"
  }

  # Candidates
  set escape_brackets {[ \\[ ] \\]}
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
      continue
    }
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match clk_trunk_* $name] || [string match ICG* $master_name]
        || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}
        || [$inst isDoNotTouch]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$clocked || $twin eq "NULL" || [$twin getWidth] != [$master getWidth]
        || [$twin getHeight] != [$master getHeight]} {
      continue
    }
    set cell [get_cells -quiet [string map $escape_brackets $name]]
    set lib_cell [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {[llength $cell] != 1 || ![llength $lib_cell]} {
      continue
    }
    set pins [get_pins -quiet -of_objects $cell -filter "direction != internal"]
    lappend candidates [list [recover_worst_slack $pins max] $name $cell $master_name ${base}_ASAP7_75t_L $pins]
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -dictionary -index 1 $candidates]]
  if {![llength $candidates] || [lindex $candidates 0 0] < $setup_margin_ps} {
    utl::error FLW 95 "Vt recovery: none of [llength $candidates] SLVT cells has $setup_margin_ps ps of setup slack at SS"
  }

  # Swap and check
  # Pins whose slack already stands below the margin from other paths must not
  # get worse. The driver pins of the input nets are checked as well, because
  # the twin's input capacitance can slow the other branches of those nets.
  set swapped {}
  set reverted 0
  set below 0
  foreach candidate $candidates {
    lassign $candidate slack name cell from to pins
    if {$slack < $setup_margin_ps} {
      incr below
      continue
    }
    set checked $pins
    foreach pin $pins {
      if {[get_property $pin direction] eq "input"} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
          lappend checked {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
      }
    }
    set setup_before {}
    set hold_before {}
    foreach pin $checked {
      lappend setup_before [recover_pin_slack $pin max]
      lappend hold_before [recover_pin_slack $pin min]
    }
    if {![replace_cell $cell $to]} {
      continue
    }
    set keep 1
    foreach pin $checked setup $setup_before hold $hold_before {
      if {[recover_pin_slack $pin max] < min($setup, $setup_margin_ps)
          || [recover_pin_slack $pin min] < min($hold, $hold_margin_ps)} {
        set keep 0
        break
      }
    }
    if {$keep} {
      dict set swapped $name [list $cell $from]
    } else {
      replace_cell $cell $from
      incr reverted
    }
  }

  # Slew and capacitance
  # The twin drives less current, so a pin can cross its slew limit. Swapped
  # cells on a violating pin or driving its net go back to SLVT.
  set drv [list slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]]
  if {[dict get $drv slew] > [dict get $before slew] || [dict get $drv cap] > [dict get $before cap]} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set report [utl::teeStringEnd]
    set restore {}
    foreach line [split $report \n] {
      if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet [string map $escape_brackets $pin_name]]
      if {![llength $pin]} {
        continue
      }
      set owners [get_cells -quiet -of_objects $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend owners {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
      }
      foreach owner $owners {
        set owner_name [get_full_name $owner]
        if {[dict exists $swapped $owner_name]} {
          dict set restore $owner_name 1
        }
      }
    }
    foreach name [lsort [dict keys $restore]] {
      lassign [dict get $swapped $name] cell from
      replace_cell $cell $from
      dict unset swapped $name
      incr reverted
    }
  }

  # Figures with the SPEF read again
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
  set after [recover_figures]
  set cells [dict get $after cells]
  set seconds [expr {([clock milliseconds] - $start_ms) / 1000.0}]
  puts [format "VT: %d candidates, %d swapped, %d reverted, %d below margin;\
    SLVT %d (%.1f%%) -> %d (%.1f%%) of %d cells; setup SS %.1f -> %.1f ps;\
    hold FF %.1f -> %.1f ps; slew violations %d -> %d; cap violations %d -> %d; %.1f s" \
    [llength $candidates] [dict size $swapped] $reverted $below \
    [dict get $before slvt] [expr {100.0 * [dict get $before slvt] / $cells}] \
    [dict get $after slvt] [expr {100.0 * [dict get $after slvt] / $cells}] $cells \
    [dict get $before setup_ps] [dict get $after setup_ps] \
    [dict get $before hold_ps] [dict get $after hold_ps] \
    [dict get $before slew] [dict get $after slew] [dict get $before cap] [dict get $after cap] $seconds]

  if {[dict get $after setup_ps] < min($setup_margin_ps, $setup_ps)
      || [dict get $after hold_ps] < min($hold_margin_ps, [dict get $before hold_ps])
      || [dict get $after slew] > [dict get $before slew] || [dict get $after cap] > [dict get $before cap]} {
    # Every swap is undone before the error, so that a caller that goes on
    # holds the block as it was.
    dict for {name entry} $swapped {
      lassign $entry cell from
      replace_cell $cell $from
    }
    utl::error FLW 93 "Vt recovery: the block is worse after the swaps with the SPEF read again, every swap undone"
  }
  return [dict size $swapped]
}
