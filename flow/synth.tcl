# ============================================================================
# synth.tcl  Yosys synthesis of snaefell_iqc at SS
# ============================================================================

yosys -import
source flow/config.tcl

set rtl_files  $::env(RTL_FILES)
set netlist    $build_dir/1_synth.v
set logic_libs [liberty_files ss $vt_logic]
set flop_lib   [lindex [liberty_files ss $vt_flop] end]
set dont_use   [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

# ----------------------------------------------------------------------------
# Cells and RTL
# ----------------------------------------------------------------------------
read_liberty -lib -overwrite {*}[liberty_files ss [list $vt_flop $vt_logic]] {*}[macro_liberty_files]
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --threads $thread_count \
  --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Adders map to Kogge-Stone carry trees and multipliers to Booth partial
# products. The kit's full-adder cells are left out, because carry chains of
# FAx1 miss the period at SS.
synth -top $design_name -noabc -booth -extra-map +/choices/kogge-stone.v -run :check

# Flops are named after their own register, bit by bit, before flattening
# gives the net a name from another level (read_q_reg[5] for bit 5 of read_q).
yosys rename -wire -suffix _reg {t:$_*DFF*}
foreach path [tee -q -s result.string select -list {t:$_*DFF*}] {
  if {[regexp {^([^/]+)/(.*)\[(\d+)\]_reg$} $path -> module register bit]} {
    yosys cd $module
    yosys rename $register\[$bit\]_reg ${register}_reg\[$bit\]
    yosys cd ..
  }
}

# Each read port keeps its own copy of the scheduler's tone indexes (run 12's
# setup miss: one index register drove all eight ports across the band).
# Equal registers of different modules merge once flattened, so these map to
# the kit's flop first, which the generic merge leaves alone.
set select_flops {iqc_read_port*/c:forward_select_reg* iqc_read_port*/c:mirror_select_reg*}
if {[llength [tee -q -s result.string select -list {*}$select_flops]] != 48} {
  error "synth: expected 48 tone-index copies in the read ports"
}
dfflibmap -liberty $flop_lib {*}$dont_use {*}$select_flops

flatten
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel
abc -D $synth_period_ps -constr $constraints {*}[concat {*}[lmap lib $logic_libs { list -liberty $lib }]] {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_R A Y

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}[concat {*}[lmap lib [concat [liberty_files ss [list $vt_flop $vt_logic]] [macro_liberty_files]] { list -liberty $lib }]]

write_verilog -noattr -noexpr -nohex -nodec $netlist
