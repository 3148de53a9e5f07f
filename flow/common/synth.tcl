# ----------------------------------------------------------------------------
# synth.tcl    Yosys synthesis of one hardened level
# ----------------------------------------------------------------------------

yosys -import

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT_DIR)
set dont_use $::env(SYNTH_DONT_USE)

# Cell and macro views
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Elaboration
read_slang --top $top -D SYNTHESIS --ignore-assertions {*}$::env(SYNTH_RTL)
hierarchy -check -top $top

# Generic synthesis. Carries use the Kogge-Stone lookahead, which takes about
# 150 ps off the slice's longest sums at SS against Yosys's default.
# -nordff keeps registers out of the read ports of inferred ROMs. Merged, the
# registers ahead of the top's codebook were copied past it as 40 registers
# of its outputs (u_codebook.decoded, tpmi_limit) that the RTL does not have,
# and the sign-off rtl check could not pair them in its random runs. The
# slice's netlist is the same with and without it.
synth -top $top -flatten -noabc -nordff -extra-map +/choices/kogge-stone.v
opt -purge

# Registers are named after the signal they drive, so that scan and timing
# reports read like the RTL
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flip-flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use_args
opt

# Logic mapping
setundef -zero
set liberty_args {}
foreach lib $::env(SYNTH_CELL_LIBS) {
  lappend liberty_args -liberty $lib
}
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $file "set_load $::env(SYNTH_LOAD_FF)"
close $file
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(SYNTH_PERIOD_PS)

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# Reports
tee -o $out_dir/synth_check.txt check -assert -mapped
foreach lib $::env(SYNTH_MACRO_LIBS) {
  lappend liberty_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
