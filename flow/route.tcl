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
# Decap cells
# ============================================================================

# Each gap between placed cells of a row takes the widest decaps that fit in
# it less the reserve, with half the reserve left at either end.
if {[dict exists $decap_cells $stepping]} {
  set row_step  [dbu $row_height]
  set site_step [dbu $site_width]
  set reserve   [expr {[dbu $decap_reserve] / $site_step * $site_step}]
  set decap_masters [lmap cell [dict get $decap_cells $stepping] {[ord::get_db] findMaster $cell}]
  set narrowest [lindex $decap_masters end]

  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  set decaps 0
  set decap_area 0.0
  foreach row [$block getRows] {
    set box    [$row getBBox]
    set y      [$box yMin]
    set spans  [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set start  [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span span_x0 span_x1
      if {$span_x1 <= $start || $span_x0 > [$box xMax]} {
        continue
      }
      set end [expr {min($span_x0, [$box xMax]) - $reserve / 2}]
      set x [expr {$start + $reserve / 2}]
      set x [expr {[$box xMin] + (($x - [$box xMin] + $site_step - 1) / $site_step) * $site_step}]
      while {$end - $x >= [$narrowest getWidth]} {
        foreach master $decap_masters {
          if {[$master getWidth] <= $end - $x} {
            break
          }
        }
        set decap [odb::dbInst_create $block $master "decap_$decaps"]
        $decap setOrient [$row getOrient]
        $decap setLocation $x $y
        $decap setPlacementStatus FIRM
        set x [expr {$x + [$master getWidth]}]
        set decap_area [expr {$decap_area + [um [$master getWidth]] * $row_height}]
        incr decaps
      }
      set start [expr {max($start, $span_x1)}]
    }
  }
  check_placement
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set report [open $reports_dir/decaps.rpt w]
  foreach channel [list stdout $report] {
    puts $channel [format "Decap cells %d, %.1f um2, %.3f um left free in every gap" $decaps $decap_area [um $reserve]]
  }
  close $report
}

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
