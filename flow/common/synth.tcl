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

# Generic synthesis. Carries use the Kogge-Stone lookahead, which takes
# about 150 ps off the slice's longest sums at SS against Yosys's default.
# -nordff keeps registers out of the read ports of inferred ROMs: merged,
# the registers ahead of the top's codebook were copied past it as 40
# registers of its outputs (u_codebook.decoded, tpmi_limit) that the RTL
# does not have, and the sign-off rtl check could not pair them.
#
# With SYNTH_KEEPDC = 1 (the top), Yosys's synth script runs step by step
# with -keepdc on every opt pass. A register without a reset has a
# don't-care start state, and opt_merge otherwise joins registers whose
# inputs match: matrix bits that every codebook entry repeats, the
# descriptor and symbol strobes, slice groups that repeat every four slices.
# From power-up a joined register differs from one of its RTL pair, and the
# rtl check found 82 registers and 32 slice inputs different behind them.
# The slice's check passes with the plain script, which it keeps. Tcl's
# own proc shadows Yosys's, hence the yosys prefix.
if {$::env(SYNTH_KEEPDC)} {
  yosys proc
  yosys check
  yosys flatten
  yosys opt_expr -keepdc
  yosys opt_clean
  yosys check
  yosys opt -nodffe -nosdff -keepdc
  yosys fsm
  yosys opt -keepdc
  yosys wreduce -keepdc
  yosys peepopt
  yosys opt_clean
  yosys alumacc
  yosys share
  yosys opt -keepdc
  yosys memory -nomap -nordff
  yosys opt_clean
  yosys opt -fast -full -keepdc
  yosys memory_map
  yosys opt -full -keepdc
  yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
  yosys opt -fast -keepdc
  yosys hierarchy -check
  yosys check
  yosys opt -purge -keepdc
} else {
  synth -top $top -flatten -noabc -nordff -extra-map +/choices/kogge-stone.v
  opt -purge
}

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
