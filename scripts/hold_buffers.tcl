# ============================================================================
# hold_buffers.tcl  Hold buffers by path class and clock branch
# ============================================================================

source scripts/check_common.tcl
set block  [open_database hold_buffers]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$report_dir/hold_buffers.txt"}]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Load pins past any buffers on net.
proc endpoints {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[endpoints [output_net $inst]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm]
  }
  return $found
}

# Driver pin before any buffers on net.
proc startpoint {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    set net [input_net $inst]
  }
  return NULL
}

# Leaf driver of a register's clock pin, and the driver above it
proc clock_branch {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return {}
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return {}
      }
      set leaf [$driver getInst]
      set above [[input_net $leaf] getFirstOutput]
      return [list [$leaf getName] [expr {$above eq "NULL" ? "-" : [[$above getInst] getName]}]]
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A hold buffer is the first of a string that repair_timing inserted (named
# hold*); each string is counted once, with all its buffers.
set strings {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set driver [[input_net $inst] getFirstOutput]
  if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
    continue
  }
  lappend strings $inst
}

set counts [dict create]
set total 0
foreach first $strings {
  set length 1
  set inst $first
  while 1 {
    set loads [lmap iterm [[output_net $inst] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] != 1 || ![string match hold* [[lindex $loads 0] getName]]} {
      break
    }
    set inst [lindex $loads 0]
    incr length
  }
  incr total $length

  set launch [startpoint [input_net $first]]
  set ends   [endpoints [output_net $first]]
  set kind   other
  set branch "-"
  foreach item $ends {
    lassign $item type end
    if {$type eq "port"} {
      set kind port
      continue
    }
    set pin [[$end getMTerm] getName]
    set kind [expr {$pin eq "SI" ? "scan shift" : ([[$end getInst] isBlock] ? "macro" : "functional")}]
    if {$launch ne "NULL" && ![[$launch getInst] isBlock]} {
      lassign [clock_branch [$launch getInst]] launch_leaf launch_above
      lassign [clock_branch [$end getInst]] capture_leaf capture_above
      set branch [expr {$launch_leaf eq $capture_leaf ? "same leaf" :
                        ($launch_above eq $capture_above ? "same tap" : "other branch")}]
    }
    break
  }
  dict incr counts "$kind|$branch" $length
}

set channel [open $report w]
puts $channel [format "%-12s %-14s %8s" class branch buffers]
foreach key [lsort [dict keys $counts]] {
  lassign [split $key |] kind branch
  puts $channel [format "%-12s %-14s %8d" $kind $branch [dict get $counts $key]]
}
puts $channel [format "%-12s %-14s %8d" total "" $total]
close $channel
puts [read [open $report]]
verdict hold_buffers [expr {$total > 0}] "$total hold buffers in [llength $strings] strings, see $report"
