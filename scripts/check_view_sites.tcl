# ============================================================================
# check_view_sites.tcl  Slice site table names registers of the netlist
# ============================================================================

source flow/config.tcl
set view_dir [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build_dir/views"}]
set sites    [expr {[info exists ::env(CHECK_SITES)] ? $::env(CHECK_SITES) : "$view_dir/${design_name}_slice_sites.txt"}]
set netlist  $view_dir/$design_name.v
set check    view_sites

proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::check: $message"
  exit [expr {$ok ? 0 : 1}]
}

foreach file [list $sites $netlist] {
  if {![file exists $file]} {
    verdict 0 "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set entries {}
set channel [open $sites]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
    close $channel
    verdict 0 "can't read the line \"$line\" of $sites"
  }
  lappend entries $fields
}
close $channel
if {![llength $entries]} {
  verdict 0 "$sites lists no registers"
}

# ----------------------------------------------------------------------------
# Registers in the netlist
# ----------------------------------------------------------------------------
foreach lib [concat [liberty_files ss {L R SL}] [macro_liberty_files]] {
  read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design $design_name} message]} {
  verdict 0 "can't link $netlist: $message"
}

# Names keep the database's escaped brackets, which match themselves as
# a pattern.
set problems {}
set seen {}
foreach entry $entries {
  lassign $entry name x y
  if {[dict exists $seen $name]} {
    lappend problems "$name listed twice"
    continue
  }
  dict set seen $name 1
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    lappend problems "$name is no instance of the netlist"
  } elseif {![string match SDFH* [get_property $cell ref_name]]} {
    lappend problems "$name is a [get_property $cell ref_name], not a scan flop"
  }
}

foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
verdict [expr {![llength $problems]}] [expr {[llength $problems]
  ? "[llength $problems] of [llength $entries] sites wrong in $sites"
  : "[llength $entries] slice sites name scan flops of the netlist"}]
