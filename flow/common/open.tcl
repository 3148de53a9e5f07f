# ----------------------------------------------------------------------------
# open.tcl    Timing views of both corners
# ----------------------------------------------------------------------------

# The kit's Liberty puts timing groups on some output pins (STA-1212), and
# both corners read the SRAM's single view, which OpenSTA reports as a
# second library of one name (STA-1140) while still taking it for the corner
suppress_message STA 1212
suppress_message STA 1140

# Corners
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
