# ----------------------------------------------------------------------------
# scan_reorder_stage.tcl    Scan chains reordered by clock leaf
# ----------------------------------------------------------------------------

# A session of its own: the resizer of a session that built the tree keeps
# its drivers, and crashed on the buffers that the reorder removes
source flow/common/scan_reorder.tcl

read_db $::env(SCAN_REORDER_INPUT)
set detour 0
if {[info exists ::env(SCAN_REORDER_DETOUR)]} {
  set detour $::env(SCAN_REORDER_DETOUR)
}
scan_reorder [ord::get_db_block] $::env(SCAN_REORDER_GROUPS) $::env(SCAN_REORDER_CLOCKS) \
  $::env(SCAN_REORDER_NO_END) $detour
write_db $::env(SCAN_REORDER_OUTPUT)
