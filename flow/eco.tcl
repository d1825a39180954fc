# ============================================================================
# eco.tcl
# Timing repair on the routed and extracted design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/routed.odb
read_corner_libraries
source $::env(SET_RC_TCL)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set flow_start [clock seconds]

extract_parasitics -for_timing
report_stage_timing eco_before_repair

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Each round repairs on the wires of the last route and routes the changed
# nets again. A round after the first extracts those wires anew, for the slew
# that a detour of the rerouted nets brings.
set changed_cells 0
set changed_nets [dict create]
for {set round 1} {$round <= [dict get $eco_rounds $stepping]} {incr round} {
  if {$round > 1} {
    extract_parasitics -for_timing
    report_stage_timing eco_round_$round
  }

  # Cell places before the repair, so that the nets of new and moved cells can
  # be found afterwards
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  if {[dict get $eco_repair_design $stepping]} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $eco_slew_margin
    set_case_analysis 0 [get_ports scan_en]
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
  detailed_placement
  check_placement

  # Wires of every net at a new, moved or resized cell are removed, so that the
  # router lays them again from the new guides.
  set round_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set round_nets [$net getName] $net
        dict set changed_nets [$net getName] 1
      }
    }
  }
  dict for {name net} $round_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion

  detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -droute_end_iter      $route_iterations \
    -droute_time_limit    $route_time_limit \
    -output_drc           $reports_dir/eco_drc.rpt \
    -verbose 1

  detailed_route -check_only -output_drc $reports_dir/eco_drc_check.rpt
  set violations 0
  set markers [open $reports_dir/eco_drc_check.rpt r]
  while {[gets $markers line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $markers
}

# ============================================================================
# Late clock branches
# ============================================================================

# Each clk_llc clock pin whose rising edge arrives later than the aim, at the
# slow corner with the constraints' derates, has the buffers and gates of its
# branch swapped to SLVT. The twins have the same layout, so no wire changes.
if {[dict exists $eco_insertion_aim $stepping]} {
  extract_parasitics -for_timing
  set aim    [dict get $eco_insertion_aim $stepping]
  set source [get_property [get_ports clk_llc] arrival_max_rise]
  set swapped [dict create]
  set late 0
  set worst 0.0
  foreach pin [all_registers -clock clk_llc -clock_pins] {
    set latency [expr {[get_property $pin arrival_max_rise] - $source}]
    set worst [expr {max($worst, $latency)}]
    if {$latency <= $aim} {
      continue
    }
    incr late
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^((?:BUF|ICG)\w+_ASAP7_75t_)(L|R)$} $master -> base]} {
        if {![regexp {^(BUF|ICG)} $master]} {
          break
        }
      } elseif {![dict exists $swapped [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}SL]
        dict set swapped [$inst getName] $master
      }
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  set after 0.0
  foreach pin [all_registers -clock clk_llc -clock_pins] {
    set after [expr {max($after, [get_property $pin arrival_max_rise] - $source)}]
  }
  set report [open $reports_dir/eco_clock_swaps.rpt w]
  foreach channel [list stdout $report] {
    puts $channel [format "Clock pins over %.1f ps: %d, clock cells swapped to SLVT: %d, latest rising edge %.1f ps before, %.1f ps after" \
      $aim $late [dict size $swapped] $worst $after]
  }
  dict for {name master} $swapped {
    puts $report "$name $master"
  }
  close $report
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_stage eco

# ============================================================================
# Timing on extracted wires
# ============================================================================

extract_parasitics -for_timing
report_stage_timing eco

set report [open $reports_dir/eco_count.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Cells new, moved or resized $changed_cells, nets routed again [dict size $changed_nets]"
  puts $channel "Router violations $violations"
  puts $channel "Antenna violations [check_antennas]"
  puts $channel [format "Repair run time %d s" [expr {[clock seconds] - $flow_start}]]
}
close $report
