# ============================================================================
# route.tcl
# Detailed routing and timing on extracted wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/grouted.odb
read_corner_libraries
source $::env(SET_RC_TCL)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set flow_start [clock seconds]

# ============================================================================
# Detailed route
# ============================================================================

# The route is bounded in time, and what is left then shows in the count.
detailed_route \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer    $signal_layer_max \
  -droute_end_iter      $route_iterations \
  -droute_time_limit    $route_time_limit \
  -output_drc           $reports_dir/route_drc.rpt \
  -verbose 1

detailed_route -check_only -output_drc $reports_dir/route_drc_check.rpt
set violations 0
set markers [open $reports_dir/route_drc_check.rpt r]
while {[gets $markers line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $markers
set route_time [expr {[clock seconds] - $flow_start}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Extraction drops the router's patches, so the stage is written first.
write_stage routed

# ============================================================================
# Timing on extracted wires
# ============================================================================

extract_parasitics -for_timing
report_stage_timing route

set report [open $reports_dir/route_drc_count.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Router violations $violations"
  puts $channel "Antenna violations [check_antennas]"
  puts $channel [format "Detailed route run time %d s" $route_time]
}
close $report
