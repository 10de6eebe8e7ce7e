# ============================================================================
# check_view_spef.tcl  Parasitics annotate every connected net of the netlist
# ============================================================================

source flow/config.tcl
dict set corner_tags tt TT
set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set view_dir [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build_dir/views"}]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$view_dir/${design_name}_$corner.spef"}]
set netlist  $view_dir/$design_name.v
set check    "view_spef $corner"

proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::check: $message"
  exit [expr {$ok ? 0 : 1}]
}

foreach file [list $spef $netlist] {
  if {![file exists $file]} {
    verdict 0 "no file $file"
  }
}
set channel [open $spef]
set header [read $channel 2000]
close $channel
if {![regexp {\*DESIGN "([^"]*)"} $header -> spef_design] || $spef_design ne $design_name} {
  verdict 0 "$spef is not a SPEF of $design_name"
}

foreach lib [concat [liberty_files $corner {L R SL}] [macro_liberty_files]] {
  read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design $design_name} message]} {
  verdict 0 "can't link $netlist: $message"
}
if {[catch {read_spef $spef} message]} {
  verdict 0 "can't read $spef: $message"
}

# ----------------------------------------------------------------------------
# Unannotated drivers
# ----------------------------------------------------------------------------
# SRAM outputs that the design leaves open have no net and need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  verdict 0 "can't read the annotation report"
}
set open_outputs 0
set problems {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::find_pin $name]
  }
  set others 0
  if {$pin ne "" && $pin ne "NULL"} {
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[$connected next] ne $pin} {
        incr others
      }
    }
    $connected finish
  }
  if {$pin ne "" && $pin ne "NULL" && !$others} {
    incr open_outputs
  } else {
    lappend problems "$name has no parasitics"
  }
}
if {$partial} {
  lappend problems "$partial drivers partially annotated"
}

foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
verdict [expr {![llength $problems]}] [expr {[llength $problems]
  ? "[llength $problems] connected drivers without parasitics in $spef"
  : "every connected driver annotated from $spef ($open_outputs open outputs)"}]
