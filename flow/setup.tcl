# ============================================================================
# setup.tcl  Kit libraries, corners and parasitics for OpenROAD
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count

# Liberty timing groups on output pins, which the kit ships everywhere
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
if {![info exists flow_corners]} {
  set flow_corners {ss}
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib [concat [liberty_files $corner {L R SL}] [macro_liberty_files]] {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# Design loading
# ----------------------------------------------------------------------------
proc read_kit_lefs {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
}

# A constraint that matches nothing stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set output [utl::teeStringEnd]
  foreach line [split $output \n] {
    if {[regexp {not found|matched nothing|no .* match} $line]} {
      utl::error FLW 1 "$::sdc_file: $line"
    }
  }

  # Scan enable is held low in functional mode at sign-off and has 10 ns in
  # shift, so the flow drops its setup check at 941 ps, which would only
  # send repair after a fanout of 10,000 SE pins. Its hold check stays.
  set_false_path -setup -from [get_ports $::scan_enable]
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance

  # Clock wires are estimated on M6 and M7, where the trunk and the upper
  # levels of the tree are routed, not on the kit's average of 51 ohm/um.
  set_wire_rc -clock -layers {M6 M7}
}

proc load_stage {odb} {
  read_db $odb
  read_constraints
  set_parasitics
  set_dont_use $::dont_use_cells
}
