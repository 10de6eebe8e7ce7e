# ============================================================================
# finish.tcl  Fill, final database, DEF, GDS, netlist and reports
# ============================================================================

set flow_corners {ss ff}
source flow/setup.tcl
source flow/report.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Plain fill only: decap cells placed after routing can break spacing to
# the wires around them. The placer fills each gap with the Vt of its
# neighbours, so every flavour is offered.
set fill_cells    {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set lyt_file      $platform_dir/KLayout/asap7.lyt
set gds_empty     {fakeram7_.*}
set picture_width 800

set ::clock_tree_built 1
load_stage $build_dir/5_eco_slew.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The placer's partial blockages only steered global placement, and
# check_placement counts every cell under one as outside the rows, so they
# are removed before the rows are filled.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $fill_cells
check_placement -verbose

# Every site of every row must be covered, taps and fill included.
set spans {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      lassign $span x0 x1
      incr covered [expr {max(0, min($x1, [$box xMax]) - max($x0, [$box xMin]))}]
    }
  }
  if {$covered != [$box dx]} {
    incr gaps
  }
}
if {$gaps} {
  utl::error FLW 50 "$gaps rows are not completely filled"
}
puts "Finish: every row filled"
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Verilog keeps cells and nets in one name space, so a net named like an
# instance (the trunk and SRAM clock nets) takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Finish: $renamed nets renamed apart from their instances"

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term} }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}
set gds_files [lmap vt {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]

exec klayout -zz -r scripts/gds_stream.py -rd tech=$lyt_file -rd lefs=[join $lef_files] \
  -rd def=$build_dir/6_final.def -rd gds=[join $gds_files] -rd top=$design_name \
  -rd out=$build_dir/6_final.gds -rd allow_empty=[join $gds_empty |] >@ stdout 2>@ stderr
exec klayout -zz -r scripts/placement_picture.py -rd def_file=$build_dir/6_final.def \
  -rd png=$report_dir/final.png -rd width=$picture_width -rd sites=$report_dir/slice_sites.txt \
  >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------
# One extraction serves both corners, since the kit has one rule set, and
# each corner reads it on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
write_timing_reports 6_final
report_power -corner ss > $report_dir/6_final_power.txt
