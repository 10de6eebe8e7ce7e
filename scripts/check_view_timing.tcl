# ============================================================================
# check_view_timing.tcl  Port slacks of the timing model against flat timing
# ============================================================================

source flow/config.tcl

set corner    [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set view_dir  [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build_dir/views"}]
set lib_file  [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$view_dir/${design_name}_$corner.lib"}]
set flat_file [expr {[info exists ::env(CHECK_FLAT)] ? $::env(CHECK_FLAT) : "$report_dir/views_flat_$corner.txt"}]
set table     $report_dir/views_correlation_$corner.txt
set netlist   $view_dir/$design_name.v
set sdc       $view_dir/${design_name}_func.sdc
set check     "view_timing $corner"
set ranked    5
set limit_ps  5.0

# The slow view is the one for setup and the fast view the one for hold.
set sides {ss max ff min}

proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::check: $message"
  exit [expr {$ok ? 0 : 1}]
}

if {![dict exists $sides $corner]} {
  verdict 0 "no timing check at corner $corner"
}
set side [dict get $sides $corner]
foreach file [list $lib_file $flat_file $netlist $sdc] {
  if {![file exists $file]} {
    verdict 0 "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Flat slacks
# ----------------------------------------------------------------------------
# One line a port and side, after the reference register's early and late
# arrival of the rising clock edge.
set flat {}
set channel [open $flat_file]
foreach line [split [read $channel] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string match #* $line]} {
    continue
  }
  if {[lindex $fields 0] eq "reference" && [llength $fields] == 4} {
    lassign $fields - reference early late
    continue
  }
  lassign $fields port direction path_side slack
  if {[llength $fields] != 4 || $direction ni {input output} || $path_side ni {max min} || ![string is double -strict $slack]} {
    close $channel
    verdict 0 "can't read the line \"$line\" of $flat_file"
  }
  dict set flat $path_side $direction $port $slack
}
close $channel
if {![info exists reference] || ![string is double -strict $early] || ![string is double -strict $late]} {
  verdict 0 "no reference arrival in $flat_file"
}
if {![dict size $flat]} {
  verdict 0 "no port slacks in $flat_file"
}

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------
set channel [open $netlist]
set header [read $channel 20000]
close $channel
if {![regexp "module $design_name \\((\[^)\]*)\\);(.*?)\n\\s*(wire|\[a-zA-Z_\]+ \[^ \]+ \\()" $header -> port_list declarations]} {
  verdict 0 "can't read the module header of $netlist"
}
set port_names [regexp -all -inline {\w+} $port_list]
set wrapper $report_dir/views_model_$corner.v
set channel [open $wrapper w]
puts $channel "module ${design_name}_model ([join $port_names {, }]);"
puts $channel [string trim $declarations]
puts $channel "  $design_name u_block ([join [lmap name $port_names { string cat .$name ($name) }] {, }]);"
puts $channel "endmodule"
close $channel

foreach lib [liberty_files $corner {L R SL}] {
  read_liberty $lib
}
if {[catch {read_liberty $lib_file} message]} {
  verdict 0 "can't read $lib_file: $message"
}
read_verilog $wrapper
if {[catch {link_design ${design_name}_model} message] || [get_cells -quiet u_block] eq ""} {
  verdict 0 "can't link the model: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The flat SDC, less what names the block's inside. The port delays count
# from the reference register's clock, late for max and early for min, as
# OpenSTA times them. The model has no such register, so its arrival is
# added to each input delay and taken off each output delay. The model's
# arcs already carry the derates.
set channel [open $sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept 0
foreach line [split $text \n] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  switch -- $command {
    create_clock - set_clock_uncertainty - set_propagated_clock - set_driving_cell - set_load - set_case_analysis {
      eval $line
      incr kept
    }
    set_timing_derate {
      if {![string match *get_lib_cells* $line]} {
        eval $line
        incr kept
      }
    }
    set_input_delay - set_output_delay {
      if {![regexp {^(\S+) ([-0-9.]+) (.*) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$} $line -> command delay middle ports]} {
        verdict 0 "can't read the line \"$line\" of $sdc"
      }
      set offset [expr {[string match "* -min*" " $middle"] ? $early : $late}]
      set delay [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
      eval [list $command $delay] $middle $ports
      incr kept
    }
  }
}
if {!$kept} {
  verdict 0 "no constraints taken from $sdc"
}
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$design_name]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$design_name]

# ----------------------------------------------------------------------------
# Worst ports and their model slacks
# ----------------------------------------------------------------------------
proc port_slack {direction port side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

set rows {}
set misses 0
set check_name [expr {$side eq "max" ? "setup" : "hold"}]
foreach direction {input output} {
  if {![dict exists $flat $side $direction]} {
    verdict 0 "no $direction $check_name slacks in $flat_file"
  }
  set ports [lsort -real -stride 2 -index 1 [dict get $flat $side $direction]]
  foreach {port flat_slack} [lrange $ports 0 [expr {2 * $ranked - 1}]] {
    set model_slack [port_slack $direction $port $side]
    if {$model_slack eq ""} {
      lappend rows [format "%-5s %-7s %-20s %10.1f %10s %8s  no path" $check_name $direction $port $flat_slack - -]
      incr misses
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    set ok [expr {abs($difference) <= $limit_ps}]
    if {!$ok} {
      incr misses
    }
    lappend rows [format "%-5s %-7s %-20s %10.1f %10.1f %8.1f  %s" $check_name $direction $port \
      $flat_slack $model_slack $difference [expr {$ok ? "" : "over $limit_ps ps"}]]
  }
}

set channel [open $table w]
puts $channel "# Generated by scripts/check_view_timing.tcl at [string toupper $corner]"
puts $channel "# flat: $netlist, $view_dir/${design_name}_$corner.spef, $sdc"
puts $channel "# model: $lib_file, port delays from $reference (early $early ps, late $late ps)"
puts $channel [format "%-5s %-7s %-20s %10s %10s %8s" check port name "flat (ps)" "model (ps)" "diff"]
foreach row $rows {
  puts $channel $row
}
close $channel
puts [read [set channel [open $table]]][close $channel]

verdict [expr {!$misses}] [expr {$misses
  ? "$misses of [llength $rows] $check_name slacks differ from flat timing by more than $limit_ps ps, see $table"
  : "[llength $rows] worst $check_name slacks within $limit_ps ps of flat timing, see $table"}]
