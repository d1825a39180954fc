# ============================================================================
# synth_patch.tcl
# gatesyn script for a metal-only patch on spare cells
# ============================================================================

# Only the masters of C0's spare groups may be used, all RVT at SS.
set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(PATCH_DIR)

set_thread_count 1
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

set_dont_use -quiet *
foreach master $::env(PATCH_MASTERS) {
  unset_dont_use $master
}

read_rtl -top $::env(PATCH_TOP) {*}$argv
set_design_rules -same_polarity
read_sdc $::env(PATCH_SDC)
synthesize -effort high

write_netlist $out/patch.v
report_cell_usage > $out/cells.txt
report_checks -path_count 8 > $out/timing.txt
