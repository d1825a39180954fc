# ============================================================================
# pnr_settings.tcl
# laypnr settings beyond the stock OpenROAD commands
# ============================================================================

# B0 keeps A0's logic: repair may size, buffer and clone, and laypnr's logic
# remapping (set_opt_config -keep_logic) stays off, so that the sign-off
# frozen check finds only the changes that it allows.
if {$stepping ne "a0"} {
  set_opt_config -keep_logic true
  report_opt_config
}
