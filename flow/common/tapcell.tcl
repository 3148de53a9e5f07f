# ----------------------------------------------------------------------------
# tapcell.tcl    Well taps and end caps on every row
# ----------------------------------------------------------------------------

read_db $::env(TAP_INPUT)

# Rows are cut around the macros with the halo, and the short rows beside
# them get their own taps
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(TAP_HALO) \
  -halo_width_y $::env(TAP_HALO)

write_db $::env(TAP_OUTPUT)
