# ============================================================================
# finish.tcl
# Fill, supply connections and the final views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/eco.odb
read_corner_libraries
source $::env(SET_RC_TCL)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Plain fillers alone: decap cells placed after routing can break spacing to
# the wires.
filler_placement $fill_cells
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Views
# ============================================================================

write_db  $results_dir/final.odb
write_def $results_dir/final.def

# The netlist leaves out the physical-only cells and the supplies, so that it
# serves equivalence checks and gate simulation.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]
        || [string match TAPCELL* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $results_dir/final.v

# ============================================================================
# Timing on extracted wires
# ============================================================================

extract_parasitics -for_timing
write_spef $results_dir/final.spef
report_stage_timing final

# Utilization as the floorplan reads it: cells and taps, fill left out, over
# the core less macros and hard blockages
set cells      0.0
set macro_area 0.0
set fill_count 0
set decap_count 0
set decap_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* [$master getName]]} {
    incr fill_count
  } elseif {[string match DECAP* [$master getName]]} {
    incr decap_count
    set decap_area [expr {$decap_area + $area}]
  } else {
    set cells [expr {$cells + $area}]
    if {[string match ${spare_prefix}* [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [um [$box dx]] * [um [$box dy]]}]
  }
}
set core [$block getCoreArea]
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area - $blocked}]
set report [open $reports_dir/final_cells.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Fill cells $fill_count"
  puts $channel [format "Decap cells %d, %.1f um2" $decap_count $decap_area]
  puts $channel [format "Spare cells %d, %.1f um2" $spare_count $spare_area]
  puts $channel [format "Cells and taps %.1f um2 over %.1f um2 free: %.1f%%, %.1f%% without spares" $cells $free \
    [expr {100.0 * $cells / $free}] [expr {100.0 * ($cells - $spare_area) / $free}]]
}
close $report
