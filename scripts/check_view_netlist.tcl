# ============================================================================
# check_view_netlist.tcl  Hand-off netlist links and matches the abstract
# ============================================================================

source flow/config.tcl
set view_dir [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build_dir/views"}]
set netlist  [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$view_dir/$design_name.v"}]
set lef_file $view_dir/$design_name.lef
set check    view_netlist

proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::check: $message"
  exit [expr {$ok ? 0 : 1}]
}

foreach file [list $netlist $lef_file] {
  if {![file exists $file]} {
    verdict 0 "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Signal pins of the abstract
# ----------------------------------------------------------------------------
set pins {}
set channel [open $lef_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    dict set pins $pin [string tolower $direction]
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    dict unset pins $pin
  }
}
close $channel

# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------
foreach lib [concat [liberty_files ss {L R SL}] [macro_liberty_files]] {
  read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design $design_name} message]} {
  verdict 0 "can't link $netlist: $message"
}

set problems {}
set references {}
foreach inst [get_cells *] {
  dict incr references [get_property $inst ref_name]
}
dict for {reference count} $references {
  if {[get_lib_cells -quiet */$reference] eq ""} {
    lappend problems "$count instances of $reference, which no Liberty holds"
  }
}
foreach master $macro_masters {
  if {![dict exists $references $master]} {
    lappend problems "no $master"
  }
}

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend problems "LEF pin $name is no port"
  } elseif {[dict get $ports $name] ne $direction} {
    lappend problems "$name is [dict get $ports $name] in the netlist, $direction in the LEF"
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $pins $name]} {
    lappend problems "port $name is no LEF pin"
  }
}

foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
set instances [tcl::mathop::+ {*}[dict values $references]]
verdict [expr {![llength $problems]}] [expr {[llength $problems]
  ? "[llength $problems] problems in $netlist"
  : "$instances instances of [dict size $references] cells linked, [dict size $ports] ports equal the LEF pins"}]
