# ============================================================================
# repair.tcl  Design, setup and hold repair between stages
# ============================================================================

# Scan shift paths from one register's QN to the SI pin of a register below
# the same tap buffer take a hold margin of their own. Their launch and
# capture clocks part only below the tap, and their data wire is short, so
# the estimate before extraction errs little on them. At the full margin
# run 22 put 238 hold buffers on such paths (50 below one leaf driver, 188
# below one tap), each of which kept about 12 ps at FF without its buffer
# once extracted (runs/r22-release.rst).
set shift_hold_margin 6

# The driver two levels above a register's clock pin: the tap buffer above
# its leaf buffer or clock-gate clone. Empty where the walk ends early.
proc clock_tap {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set leaf [[$clock getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    return ""
  }
  foreach iterm [[$leaf getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set tap [[$iterm getNet] getFirstOutput]
      return [expr {$tap eq "NULL" ? "" : [[$tap getInst] getName]}]
    }
  }
  return ""
}

# SI pins driven straight by the QN of a register below the same tap
proc tap_shift_pins {} {
  set pins {}
  foreach pin [get_pins -quiet */SI] {
    set si [sta::sta_to_db_pin $pin]
    if {[$si getNet] eq "NULL"} {
      continue
    }
    set driver [[$si getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm SI] eq "NULL"} {
      continue
    }
    set tap [clock_tap [$si getInst]]
    if {$tap ne "" && $tap eq [clock_tap [$driver getInst]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Input port paths take a hold margin of their own. Their input delay counts
# from the register nearest the mean clock arrival, and sign-off, with one
# corner loaded, picks another: run 27's took u_input.config_words_reg[239]
# at 178.6 ps at FF, about 8 ps ahead of the flow's, and scan_in[3] missed
# hold by 0.3 ps after the ECO had left it 8.1 ps (runs/r27-release.rst).
set port_hold_margin 20

# Hold repair in three passes: the input port paths to port_hold_margin,
# every path but the shift paths below one tap to margin, then those as
# well to shift_hold_margin. The exceptions live only between the passes
# and never leave this procedure: every hold path is timed and repaired.
proc repair_hold {margin} {
  set pins [tap_shift_pins]
  puts "REPAIR: [llength $pins] shift paths below one tap take a hold margin of $::shift_hold_margin ps, the rest $margin ps"
  set_dont_use $::slvt_cells

  # Input port paths first
  set launch [concat [all_registers] [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram7_*"]]
  set_false_path -hold -from $launch
  repair_timing -hold -hold_margin [expr {max($margin, $::port_hold_margin)}] \
    -max_utilization $::repair_max_util
  unset_path_exceptions -hold -from $launch

  if {[llength $pins]} {
    set_false_path -hold -to $pins
  }
  repair_timing -hold -hold_margin $margin -max_utilization $::repair_max_util
  if {[llength $pins]} {
    unset_path_exceptions -hold -to $pins
  }
  repair_timing -hold -hold_margin [expr {min($margin, $::shift_hold_margin)}] \
    -max_utilization $::repair_max_util
  unset_dont_use $::slvt_cells
  set_dont_use $::dont_use_cells
}

# Hold buffers never need the fastest Vt, which counts against the SLVT
# share.
proc repair_stage {setup_margin hold_margin {design_margin 0}} {
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_timing -setup -setup_margin $setup_margin -max_utilization $::repair_max_util \
    -repair_tns $::repair_tns_pct
  repair_hold $hold_margin
  legalize
}
