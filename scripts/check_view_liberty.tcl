# ============================================================================
# check_view_liberty.tcl  Timing model loads and carries every port's arcs
# ============================================================================

set corner    [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set lib_file  [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "build/flow/views/snaefell_iqc_$corner.lib"}]
set lef_file  [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "build/flow/views/snaefell_iqc.lef"}]
set check     "view_liberty $corner"
set cell_name snaefell_iqc
set clock     clk

proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::check: $message"
  exit [expr {$ok ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Ports of the abstract
# ----------------------------------------------------------------------------
foreach file [list $lib_file $lef_file] {
  if {![file exists $file]} {
    verdict 0 "no file $file"
  }
}
set ports {}
set channel [open $lef_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    dict set ports $pin [string tolower $direction]
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    dict unset ports $pin
  }
}
close $channel
if {![dict size $ports]} {
  verdict 0 "no signal pins in $lef_file"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
if {[catch {read_liberty $lib_file} message]} {
  verdict 0 "can't read $lib_file: $message"
}
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
  verdict 0 "$lib_file holds [llength $cells] cells named $cell_name"
}
set cell [lindex $cells 0]

set roles {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set from [expr {$from eq "NULL" ? "" : [$from name]}]
  dict lappend roles [[$arc_set to] name] [list $from [$arc_set role]]
}

proc has_arc {roles pin from role} {
  expr {[dict exists $roles $pin] && [list $from $role] in [dict get $roles $pin]}
}

set problems {}
dict for {pin direction} $ports {
  set lib_pin [get_lib_pins -quiet $::cell_name/$pin]
  if {$lib_pin eq ""} {
    set lib_pin [get_lib_pins -quiet */$::cell_name/$pin]
  }
  if {$lib_pin eq ""} {
    lappend problems "$pin missing"
    continue
  }
  if {$pin eq $clock} {
    foreach role {"min clock tree path" "max clock tree path"} {
      if {![has_arc $roles $pin "" $role]} {
        lappend problems "$pin has no $role arc"
      }
    }
  } elseif {$direction eq "input"} {
    foreach role {setup hold} {
      if {![has_arc $roles $pin $clock $role]} {
        lappend problems "$pin has no $role arc to $clock"
      }
    }
  } elseif {$direction eq "output"} {
    if {![has_arc $roles $pin $clock "Reg Clk to Q"]} {
      lappend problems "$pin has no clock-to-output arc from $clock"
    }
  } else {
    lappend problems "$pin has direction $direction"
  }
  if {$direction eq "input" && [get_property [lindex $lib_pin 0] capacitance] <= 0.0} {
    lappend problems "$pin has no capacitance"
  }
}

# ----------------------------------------------------------------------------
# Area, leakage and supplies
# ----------------------------------------------------------------------------
set channel [open $lib_file]
set text [read $channel]
close $channel
if {[get_property $cell area] <= 0.0} {
  lappend problems "no area"
}
if {![regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $text -> leakage] || $leakage <= 0.0} {
  lappend problems "no leakage"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern [string map [list @supply $supply @type $type] {pg_pin\("@supply"\)\s*\{[^\}]*pg_type : @type}]
  if {![regexp $pattern $text]} {
    lappend problems "no supply pin $supply"
  }
}

foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
verdict [expr {![llength $problems]}] [expr {[llength $problems]
  ? "[llength $problems] problems in $lib_file"
  : [format "%d ports with their arcs, area %.1f um2, leakage %.3g pW" [dict size $ports] [get_property $cell area] $leakage]}]
