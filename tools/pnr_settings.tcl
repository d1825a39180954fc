# ============================================================================
# pnr_settings.tcl
# laypnr settings beyond the stock OpenROAD commands
# ============================================================================

# B0 keeps A0's logic: repair may size, buffer and clone, and laypnr's logic
# remapping (set_opt_config -keep_logic) stays off, so that the sign-off
# frozen check finds only the changes that it allows. C0 is laid out from its
# own synthesis, as A0 was, and remaps.
if {$stepping eq "b0"} {
  set_opt_config -keep_logic true
  report_opt_config
}
