# ============================================================================
# views.tcl  Hand-off views of the final block, one corner a session
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# With several corners loaded, the fast view gets the slow clock-to-output,
# so each session loads only the corner it writes (VIEW_CORNER).
set corner    [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set view_dir  $build_dir/views
set view_stem $view_dir/$design_name
dict set corner_tags tt TT
if {![dict exists $corner_tags $corner]} {
  utl::error FLW 70 "Unknown view corner $corner, expected one of [dict keys $corner_tags]"
}
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners $corner
foreach lib [concat [liberty_files $corner {L R SL}] [macro_liberty_files]] {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# The kit's rule file holds one extraction model (DensityModel 0), so every
# corner's SPEF is the same nominal extraction. There is no maximum or
# minimum RC to choose.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef_file ${view_stem}_$corner.spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
} elseif {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE)} {
  # Trial runs on a placed database only: the SPEF holds the placement
  # estimate, and the session says so.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef_file
  puts "Views: $corner parasitics from the placement estimate, not extracted"
} else {
  utl::error FLW 71 "6_final.odb has no routed nets; set VIEWS_ESTIMATE=1 for a trial on a placed database"
}
read_spef -corner $corner $spef_file

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Scan enable stays free, so the model also carries the shift paths at the
# functional period.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The model carries the block's own clock latency, not the source's.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
set lib_file ${view_stem}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $lib_file.raw

# Arrival at the loads of a port's net of what the given clock edge
# launched, earliest or latest. The port's own arrival leaves out its
# driving cell, which OpenSTA puts on the net.
proc load_arrival {port transition side {edge rise}} {
  set clock [lindex [all_clocks] 0]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found ""
  set port_pin [sta::find_pin [get_full_name $port]]
  set pins {}
  if {[get_property $port direction] eq "input"} {
    set connected [$port_pin connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_load] && ![$pin is_top_level_port]} {
        lappend pins $pin
      }
    }
    $connected finish
  }
  if {![llength $pins]} {
    set pins [list $port_pin]
  }
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string first "clk $mark" [$path tag]] >= 0} {
          set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
          if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
          }
        }
      }
      $paths finish
    }
  }
  return $found
}

# Value of a delay table at the given load, between or beyond its indices
proc table_value {indices values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $indices] - 1}]
  for {set i 0} {$i < $last - 1 && $load > [lindex $indices [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $indices $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

proc worst_slack {transition port side} {
  set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1]
  expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}
}

# ----------------------------------------------------------------------------
# Model margins and clock driver
# ----------------------------------------------------------------------------
# The writer leaves the timing derates out of the setup and hold margins,
# so they are measured again here from the derated paths, with the
# uncertainty taken off, since the SoC adds its own. Every arc of the model
# starts at the clock pin behind the driving cell of the SDC, whose delay
# the SoC's own driver replaces, so that delay is taken off too.
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set period     [get_property [lindex [all_clocks] 0] period]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach transition {rise fall} {
  foreach side {min max} {
    set driver($transition,$side) [load_arrival $clock_port $transition $side $transition]
  }
}

set changes {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$port eq $clock_port} {
    continue
  }
  foreach transition {rise fall} {
    set table [expr {$transition eq "rise" ? "rise_constraint" : "fall_constraint"}]
    set slack [worst_slack $transition $port max]
    set arrival [load_arrival $port $transition max]
    if {$slack ne "" && $arrival ne ""} {
      dict set changes "$name setup_rising $table" [list set [expr {$period - $slack - $arrival + $driver(rise,min)}]]
    }
    set slack [worst_slack $transition $port min]
    set arrival [load_arrival $port $transition min]
    if {$slack ne "" && $arrival ne ""} {
      dict set changes "$name hold_rising $table" [list set [expr {$arrival - $slack - $driver(rise,max)}]]
    }
  }
}

# The fast view is the one for hold, so its clock-to-output arcs carry the
# earliest arrival, and the others the latest. The writer's tables count
# the wire inside the block as load, so each table is moved to pass through
# the measured arrival at the SDC's load.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  foreach transition {rise fall} table {cell_rise cell_fall} {
    set late [load_arrival $port $transition max]
    set early [load_arrival $port $transition min]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set arrival [expr {$corner eq "ff" ? $early - $driver(rise,min) : $late - $driver(rise,max)}]
    dict set changes "$name rising_edge $table" [list through $arrival $load]
  }
}
set clock_name [get_full_name $clock_port]
foreach transition {rise fall} table {cell_rise cell_fall} {
  dict set changes "$clock_name min_clock_tree_path $table" [list shift [expr {-$driver($transition,min)}]]
  dict set changes "$clock_name max_clock_tree_path $table" [list shift [expr {-$driver($transition,max)}]]
}

# ----------------------------------------------------------------------------
# Model tables
# ----------------------------------------------------------------------------
set channel [open $lib_file.raw]
set lines [split [read $channel] \n]
close $channel
file delete $lib_file.raw
set edited {}
set changed 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((template_\w+|scalar)\)} $line -> table]} {
    set indices {}
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> indices]} {
    set indices [lmap value [split $indices ,] { string trim $value }]
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]
            && [dict exists $changes "$pin $type $table"]} {
    set values [lmap value [split $values ,] { string trim $value }]
    lassign [dict get $changes "$pin $type $table"] how amount load
    switch $how {
      set     { set values [lmap value $values { expr {$amount} }] }
      shift   { set values [lmap value $values { expr {$value + $amount} }] }
      through {
        set shift [expr {$amount - [table_value $indices $values $load]}]
        set values [lmap value $values { expr {$value + $shift} }]
      }
    }
    set line $head[join [lmap value $values { format %.5f $value }] ,]$tail
    incr changed
  }
  lappend edited $line
}
if {$changed != [dict size $changes]} {
  utl::error FLW 76 "$changed of [dict size $changes] model tables found in $lib_file"
}
set liberty [join $edited \n]

# ----------------------------------------------------------------------------
# Model area, leakage and supplies
# ----------------------------------------------------------------------------
# The writer gives the sum of the cell areas, no leakage, and the supplies
# as plain inputs. The area becomes the outline, which is what the block
# takes in the SoC, the leakage is that of this corner's power analysis
# (in pW, the model's unit), and VDD and VSS become supply pins.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set leakage_pw [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e12}]

if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty -> voltage]} {
  utl::error FLW 74 "No nom_voltage in $lib_file"
}
set edits [list \
  {(\n\s*nom_voltage[^\n]*\n)} "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" \
  {\n(\s*)area : [0-9.]+\s*\n} [format "\n\\1area : %.3f;\n\\1cell_leakage_power : %.3f;\n" $outline_area $leakage_pw] \
  {pin\("VDD"\) \{\s*direction : input;\s*capacitance : [0-9.]+;} "pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;" \
  {pin\("VSS"\) \{\s*direction : input;\s*capacitance : [0-9.]+;} "pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;"]
foreach {pattern replacement} $edits {
  if {![regsub $pattern $liberty $replacement liberty]} {
    utl::error FLW 75 "$lib_file has no match for $pattern"
  }
}
set channel [open $lib_file w]
puts -nonewline $channel $liberty
close $channel
puts "Views: $corner written to $view_dir"
if {$corner ne "ss"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
# The writer obstructs each layer only to the last shape on it, which
# leaves a strip along the north edge open. M1 to M8 are closed over the
# whole outline instead, and M9 holds nothing but the supply pins. The
# block may be flipped about the x axis only (SYMMETRY X).
set lef_obstructed {M1 M2 M3 M4 M5 M6 M7 M8}
write_abstract_lef -bloat_occupied_layers $view_stem.lef.raw
set channel [open $view_stem.lef.raw]
set lef [read $channel]
close $channel
file delete $view_stem.lef.raw

set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstructions "  OBS\n"
foreach layer $lef_obstructed {
  append obstructions "    LAYER $layer ;\n      RECT  $outline ;\n"
}
append obstructions "  END\n"
if {![regsub {  OBS\n.*?\n  END\n} $lef $obstructions lef]} {
  utl::error FLW 72 "No OBS section in the abstract LEF"
}
if {![regsub {(\n  SIZE [^\n]*\n)} $lef "\\1  SYMMETRY X ;\n" lef]} {
  utl::error FLW 73 "No SIZE in the abstract LEF"
}
set channel [open $view_stem.lef w]
puts -nonewline $channel $lef
close $channel

# ----------------------------------------------------------------------------
# Netlist, GDS and slice sites
# ----------------------------------------------------------------------------
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term} }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $view_stem.v

# The GDS is the one streamed for sign-off, with the kit's black-box SRAMs.
file copy -force $build_dir/6_final.gds $view_stem.gds

# Instance names as in the database, lower-left corners in um.
file copy -force $report_dir/slice_sites.txt ${view_stem}_slice_sites.txt

# ----------------------------------------------------------------------------
# Integration SDC
# ----------------------------------------------------------------------------
# write_sdc drops comments, so each kind of exception gets its reason again
# above its first line.
set reasons {
  {^set_case_analysis 0 .*scan_en}
    "Scan enable is held low in functional mode."
  {^set_case_analysis 1 .*scan_en}
    "Scan enable is held high in scan shift."
  {^set_timing_derate .*fakeram7_}
    "The SRAM Liberty is typical only, so its delays get twice the margin."
  {^set_false_path -hold}
    "Write data of every SRAM changes only at edges where its macro does not\n# write, which an RTL assertion checks at every edge, so the wd_in hold\n# check is never exercised."
}

proc write_integration_sdc {file title} {
  set raw $file.raw
  write_sdc -no_timestamp -digits 3 $raw
  set channel [open $raw]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  file delete $raw
  set channel [open $file w]
  puts $channel "# $title, from the final database of $::design_name"
  set given {}
  foreach line $lines {
    foreach {pattern reason} $::reasons {
      if {[regexp -- $pattern $line] && $pattern ni $given} {
        puts $channel "\n# $reason"
        lappend given $pattern
        break
      }
    }
    puts $channel $line
  }
  close $channel
}

read_sdc $sdc_file
unset_clock_latency -source [all_clocks]
set_case_analysis 0 [get_ports $scan_enable]
write_integration_sdc ${view_stem}_func.sdc "Functional mode, 941 ps"

set ::env(SIGNOFF_MODE) 1
read_sdc constraints/shift.sdc
write_integration_sdc ${view_stem}_shift.sdc "Scan shift mode, 10 ns"
puts "Views: LEF, netlist, GDS, slice sites and SDC written to $view_dir"
