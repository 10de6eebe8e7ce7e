# ============================================================================
# check_view_lef.tcl  Abstract LEF pins and obstructions against the database
# ============================================================================

source scripts/check_common.tcl
set check view_lef
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build_dir/views/$design_name.lef"}]
set block [open_database $check]

set tolerance_um 0.0005
set obstructed {M1 M2 M3 M4 M5 M6 M7}

# ----------------------------------------------------------------------------
# Database pins
# ----------------------------------------------------------------------------
# Each pin as a sorted list of {layer x0 y0 x1 y1} shapes in um.
set expected {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_microns $block $box]]
    }
  }
  dict set expected [$bterm getName] [lsort $shapes]
}
lassign [box_microns $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------------
# LEF pins, outline and obstructions
# ----------------------------------------------------------------------------
if {![file exists $lef_file]} {
  verdict $check 0 "no LEF $lef_file"
}
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel

set found {}
set obstructions {}
set size {}
set section ""
set layer ""
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    SIZE    { set size [list [lindex $words 1] [lindex $words 3]] }
    PIN     { set section pin; set pin [lindex $words 1]; dict set found $pin {} }
    OBS     { set section obs }
    LAYER   { set layer [lindex $words 1] }
    RECT {
      set box [lrange $words 1 4]
      if {[llength $box] != 4 || [lsearch -not -regexp $box {^-?[0-9.]+$}] >= 0} {
        verdict $check 0 "can't read the line \"[string trim $line]\""
      }
      if {$section eq "pin"} {
        dict lappend found $pin [list $layer {*}$box]
      } elseif {$section eq "obs"} {
        lappend obstructions [list $layer {*}$box]
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section ""
      } elseif {$section eq "obs" && [llength $words] == 1} {
        set section ""
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc same_shape {a b} {
  if {[lindex $a 0] ne [lindex $b 0]} {
    return 0
  }
  foreach u [lrange $a 1 end] v [lrange $b 1 end] {
    if {abs($u - $v) > $::tolerance_um} {
      return 0
    }
  }
  return 1
}

set problems {}
if {![llength $size]} {
  lappend problems "no SIZE"
} elseif {abs([lindex $size 0] - ($die_x1 - $die_x0)) > $tolerance_um || abs([lindex $size 1] - ($die_y1 - $die_y0)) > $tolerance_um} {
  lappend problems "SIZE $size, die [expr {$die_x1 - $die_x0}] by [expr {$die_y1 - $die_y0}]"
}

dict for {name shapes} $expected {
  if {![dict exists $found $name]} {
    lappend problems "$name missing"
    continue
  }
  set lef_shapes [lsort [dict get $found $name]]
  if {[llength $lef_shapes] != [llength $shapes]} {
    lappend problems "$name has [llength $lef_shapes] shapes, database [llength $shapes]"
    continue
  }
  foreach a $shapes b $lef_shapes {
    if {![same_shape $a $b]} {
      lappend problems "$name at {$b}, database {$a}"
      break
    }
  }
}
foreach name [dict keys $found] {
  if {![dict exists $expected $name]} {
    lappend problems "$name not in the database"
  }
}

# Every signal layer up to M7 must be closed over the whole outline.
foreach layer $obstructed {
  set covered 0
  foreach shape $obstructions {
    lassign $shape obs_layer x0 y0 x1 y1
    if {$obs_layer eq $layer && $x0 <= $die_x0 + $tolerance_um && $y0 <= $die_y0 + $tolerance_um
        && $x1 >= $die_x1 - $tolerance_um && $y1 >= $die_y1 - $tolerance_um} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "$layer not obstructed over the outline"
  }
}

foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
verdict $check [expr {![llength $problems]}] [expr {[llength $problems]
  ? "[llength $problems] differences between $lef_file and the database"
  : "[dict size $expected] pins equal in name, layer and position, M1 to M7 closed"}]
