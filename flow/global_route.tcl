# ============================================================================
# global_route.tcl
# Global routing, congestion and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/cts.odb
read_corner_libraries
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set flow_start [clock seconds]

# ============================================================================
# Routing capacity
# ============================================================================

foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================

global_route \
  -congestion_report_file $reports_dir/congestion.rpt \
  -allow_congestion \
  -verbose

# ============================================================================
# Repair on routed estimates
# ============================================================================

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# The repair moves and adds cells, and their nets are routed again at its end.
global_route -start_incremental
# Case analysis holds scan_en, and repair leaves a constant net alone. Its
# tree must meet the slew limits in every mode, so it is freed for the repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports_dir/congestion_after_repair.rpt

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -global_routing
report_stage_timing global_route

# ============================================================================
# Antennas
# ============================================================================

set antenna_report [open $reports_dir/antenna.rpt w]
puts $antenna_report "Antenna violations after global route: [check_antennas]"
close $antenna_report

set report [open $reports_dir/global_route_cells.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Cells [llength [$block getInsts]] with macros and taps"
  puts $channel [format "Global route run time %d s" [expr {[clock seconds] - $flow_start}]]
}
close $report

write_stage grouted
