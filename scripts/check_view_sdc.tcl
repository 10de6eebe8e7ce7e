# ============================================================================
# check_view_sdc.tcl  Integration SDC reads cleanly and gives its reasons
# ============================================================================

source flow/config.tcl
set mode     [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set view_dir [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build_dir/views"}]
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$view_dir/${design_name}_$mode.sdc"}]
set netlist  $view_dir/$design_name.v
set check    "view_sdc $mode"

# Period and scan enable level of each mode
set modes {
  func  {941.0   0}
  shift {10000.0 1}
}

proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::check: $message"
  exit [expr {$ok ? 0 : 1}]
}

if {![dict exists $modes $mode]} {
  verdict 0 "unknown mode $mode"
}
lassign [dict get $modes $mode] period scan_level
foreach file [list $sdc $netlist] {
  if {![file exists $file]} {
    verdict 0 "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Reasons
# ----------------------------------------------------------------------------
# The first command of each kind of exception must follow a comment.
set problems {}
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set previous ""
set given {}
foreach line $lines {
  set kind ""
  if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_case_analysis)\M} $line -> kind]} {
  } elseif {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
    set kind "set_timing_derate on cells"
  }
  if {$kind ne "" && $kind ni $given} {
    lappend given $kind
    if {![string match #* $previous]} {
      lappend problems "$kind without a reason"
    }
  }
  if {[string trim $line] ne ""} {
    set previous $line
  }
}

# ----------------------------------------------------------------------------
# Constraints on the netlist
# ----------------------------------------------------------------------------
foreach lib [concat [liberty_files ss {L R SL}] [macro_liberty_files]] {
  read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design $design_name} message]} {
  verdict 0 "can't link $netlist: $message"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
if {$failed} {
  verdict 0 "can't read $sdc: $message"
}
foreach line [split $output \n] {
  if {[regexp {Warning|Error} $line]} {
    lappend problems [string trim $line]
  }
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  lappend problems "[llength $clocks] clocks"
} elseif {abs([get_property [lindex $clocks 0] period] - $period) > 0.01} {
  lappend problems "clock period [get_property [lindex $clocks 0] period] ps, not $period"
}
if {"set_case_analysis $scan_level \[get_ports {$scan_enable}\]" ni $lines} {
  lappend problems "$scan_enable not held at $scan_level"
}

# Scan shift blocks the functional paths, so only its ports are checked.
sta::redirect_string_begin
if {$mode eq "func"} {
  check_setup -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock
} else {
  check_setup -no_input_delay -no_output_delay -no_clock
}
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  lappend problems [lindex [split $unconstrained \n] 0]
}

foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
verdict [expr {![llength $problems]}] [expr {[llength $problems]
  ? "[llength $problems] problems in $sdc"
  : "clock at $period ps, every port constrained, [llength $given] kinds of exception with reasons"}]
