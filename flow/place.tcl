# ============================================================================
# place.tcl
# Scan insertion, placement and repair at the slow corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/pdn.odb
read_libraries
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max

# Weak cells, plain flops and latches stay out of every repair. SLVT, of which
# at most 32% of cells may be, is left to setup repair on the late paths.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* *_ASAP7_75t_SL}

set block [ord::get_db_block]
set flow_start [clock seconds]

# ============================================================================
# Scan flops
# ============================================================================

# A netlist from an earlier layout holds its scan flops and stitched chains,
# which stay as they are, so the logic compares unchanged against it.
if {!$netlist_is_layout} {
  source [file join [file dirname [info script]] scan_swap.tcl]
}

# ============================================================================
# Spare cells
# ============================================================================

# Spare groups are placed and fixed before the logic, so that placement
# spreads around them.
if {$stepping in $spare_steppings} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# ============================================================================
# Global placement
# ============================================================================

global_placement -density $place_density -random_seed $place_seed -skip_io

# ============================================================================
# Scan chains
# ============================================================================

if {!$netlist_is_layout} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}
if {$stepping in $spare_steppings} {
  source [file join [file dirname [info script]] spare_clocks.tcl]
}

# The constraints are read only now. The swap makes each flop anew under its
# old name, so exceptions read before it would lose their registers, and the
# exceptions on the lockup latches need the stitched chains.
read_sdc $::env(SDC_FILE)

# ============================================================================
# Timing-driven placement
# ============================================================================

buffer_ports
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

if {!$netlist_is_layout} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}

# Density of each region, from the rows that it holds
proc region_density {title} {
  set block [ord::get_db_block]
  set report [open $::reports_dir/region_density.rpt a]
  foreach channel [list stdout $report] {
    puts $channel "$title"
    puts $channel [format "  %-8s %9s %9s %9s %8s" region "x0 um" "x1 um" "free um2" density]
  }
  dict for {name span} [regions] {
    lassign $span x0 x1
    set free 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set left  [expr {max([um [$box xMin]], $x0)}]
      set right [expr {min([um [$box xMax]], $x1)}]
      if {$right > $left} {
        set free [expr {$free + ($right - $left) * [um [$box dy]]}]
      }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x >= $x0 && $x < $x1} {
        set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    foreach channel [list stdout $report] {
      puts $channel [format "  %-8s %9.2f %9.2f %9.1f %7.1f%%" $name $x0 $x1 $free [expr {100.0 * $cells / $free}]]
    }
  }
  close $report
}

file delete $reports_dir/region_density.rpt
region_density "After timing-driven global placement"

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup
detailed_placement
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

region_density "After repair and detailed placement"

# ============================================================================
# Nets across the macro columns
# ============================================================================

# Over a macro column only M6 runs east-west, so every net with pins on both
# sides of a column takes one of its M6 tracks.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $bank_pattern [$inst getName]]} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 -unique $columns]
set spans [lrepeat [llength $columns] 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set box [$net getTermBBox]
  set index 0
  foreach column $columns {
    if {[$box xMin] < [lindex $column 0] && [$box xMax] > [lindex $column 1]} {
      lset spans $index [expr {[lindex $spans $index] + 1}]
    }
    incr index
  }
}
set report [open $reports_dir/column_crossings.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-8s %9s %9s %6s" column "x0 um" "x1 um" nets]
  set index 0
  foreach column $columns count $spans {
    puts $channel [format "%-8d %9.2f %9.2f %6d" $index [um [lindex $column 0]] [um [lindex $column 1]] $count]
    incr index
  }
}
close $report

# ============================================================================
# Timing at SS
# ============================================================================

estimate_parasitics -placement
set report [open $reports_dir/timing.rpt w]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts $report [format "WNS %.1f ps\nTNS %.1f ps" $wns $tns]
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 >> $reports_dir/timing.rpt

# Worst ends by unit, the first level of the instance name
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
  -format end > $reports_dir/timing_ends.rpt
set units [dict create]
set ends  [open $reports_dir/timing_ends.rpt r]
while {[gets $ends line] >= 0} {
  if {![regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin required arrival slack]} {
    continue
  }
  if {[string first / $pin] < 0} {
    set unit port
  } elseif {[string first . $pin] < 0} {
    set unit top
  } else {
    set unit [lindex [split $pin .] 0]
  }
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
    set failing [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 2] : 0}]
    dict set units $unit [list $slack $pin $failing]
  }
  if {$slack < 0} {
    dict set units $unit [lreplace [dict get $units $unit] 2 2 [expr {[lindex [dict get $units $unit] 2] + 1}]]
  }
}
close $ends
set report [open $reports_dir/timing_units.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "WNS %.1f ps, TNS %.1f ps at SS" $wns $tns]
  puts $channel [format "%-20s %10s %8s  %s" unit "slack ps" failing "worst end"]
  foreach unit [lsort -command {apply {{a b} {
      expr {[lindex [dict get $::units $a] 0] < [lindex [dict get $::units $b] 0] ? -1 : 1}}}} [dict keys $units]] {
    lassign [dict get $units $unit] slack pin failing
    puts $channel [format "%-20s %10.1f %8d  %s" $unit $slack $failing $pin]
  }
}
close $report

# ============================================================================
# Cell mix and the scan enable tree
# ============================================================================

set flavours [dict create L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && [$master getType] ne "CORE_WELLTAP"} {
    dict incr flavours $flavour
  }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]

proc enable_tree {net depth} {
  set loads   0
  set buffers 0
  set levels  $depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [$inst getFirstOutput] eq "NULL"} {
      incr loads
      continue
    }
    lassign [enable_tree [[$inst getFirstOutput] getNet] [expr {$depth + 1}]] below_loads below_buffers below_levels
    incr loads   $below_loads
    incr buffers [expr {$below_buffers + 1}]
    set levels [expr {max($levels, $below_levels)}]
  }
  return [list $loads $buffers $levels]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] loads buffers levels

set report [open $reports_dir/cells.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "Cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
  puts $channel "scan_en tree: $buffers buffers in $levels levels to $loads scan flops and clock gates"
  puts $channel [format "Placement run time %d s" [expr {[clock seconds] - $flow_start}]]
}
close $report
write_stage placed
