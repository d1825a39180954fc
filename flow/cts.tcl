# ============================================================================
# cts.tcl
# Clock trees and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/placed.odb
read_corner_libraries
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set flow_start [clock seconds]

# ============================================================================
# High-level clock gates
# ============================================================================

# The gates on the clock roots serve whole units. Each goes to the middle of
# its loads, held inside the region that its unit belongs to, so the tree
# reaches it first and fans out from there. They drive subtrees, so they take
# a stronger cell.
set west_pattern "([join $west_units |])\[._/\]"
set spans [regions]
set report [open $reports_dir/clock_gates.rpt w]
foreach port {clk_llc clk_cfg} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set name [$gate getName]
    if {[regexp $bank_pattern $name -> bank]} {
      set region bank$bank
    } elseif {[regexp $west_pattern $name]} {
      set region west
    } else {
      set region centre
    }
    set loads [[$gate findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [$loads getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {!$found} {
        set box [[$load getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set sum_x [expr {$sum_x + [um $x]}]
      set sum_y [expr {$sum_y + [um $y]}]
      incr count
    }
    lassign [dict get $spans $region] x0 x1
    set x [expr {min(max($sum_x / $count, $x0 + $gate_region_margin), $x1 - $gate_region_margin)}]
    set y [expr {$sum_y / $count}]
    $gate swapMaster [[ord::get_db] findMaster $tree_gate_cell]
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    puts $report [format "%-55s %-7s %5d loads  at %7.1f %7.1f" $name $region $count $x $y]
  }
}
close $report
detailed_placement

# ============================================================================
# Memory clock pins off the tree
# ============================================================================

# The tree builder puts memory clock pins on a tree of their own, which
# clocks them well ahead of the registers and costs hold buffers on every
# memory input. They are taken off here and hung on the register tree below.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isClocked]} {
      continue
    }
    lappend memory_clocks [list $iterm [[$net getFirstOutput] getInst]]
    $iterm disconnect
  }
}
puts "Memory clock pins taken off the tree: [llength $memory_clocks]"

# ============================================================================
# Clock trees
# ============================================================================

set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis \
  -buf_list                     $cts_buffers \
  -root_buf                     $cts_root_buffer \
  -max_slew                     $cts_max_slew \
  -max_skew                     $cts_max_skew \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_span \
  -no_inverters
report_cts -out_file $reports_dir/cts.rpt

# ============================================================================
# Memory clock pins on the register tree
# ============================================================================

# Each memory gets a clock buffer of its own at its clock pins, since a pin
# loads its net like some forty register clock pins. The buffer hangs on the
# nearest net into leaf clock gates below the memory's own clock gate, reached
# through tree buffers alone. It so keeps the gate's enable, and the buffer
# stands in for the leaf gate, which puts the memory near the registers'
# latency. A register net serves where no such net lies within reach.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend leaves {*}[leaf_nets [[$inst getFirstOutput] getNet]]
    } elseif {[string match ICG* [$master getName]]} {
      incr gates
    } elseif {[$master isSequential] && ![$master isBlock]} {
      incr registers
    }
  }
  if {$registers > 0 || $gates > 0} {
    lappend leaves [list $net [expr {$gates > 0}]]
  }
  return $leaves
}

set memory_buffer  [[ord::get_db] findMaster $memory_clock_buffer]
set memory_buffers 0
set pins_of [dict create]
foreach entry $memory_clocks {
  lassign $entry iterm gate
  dict lappend pins_of [[$iterm getInst] getName] $entry
}
set report [open $reports_dir/memory_clocks.rpt w]
dict for {name entries} $pins_of {
  lassign [lindex $entries 0] iterm gate
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [[$gate findITerm GCLK] getNet]] {
    lassign $leaf net gates
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {!$gates} {
      set distance [expr {$distance + [dbu $memory_clock_reach]}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $memory_buffer "memory_clock_buffer_[incr memory_buffers]"]
  set output [odb::dbNet_create $block "memory_clock_$memory_buffers"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  foreach entry $entries {
    [lindex $entry 0] connect $output
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts $report [format "%-70s %-24s %-36s %7.1f um" $name [$buffer getName] [$best getName] [um $best_distance]]
}
close $report
detailed_placement

# ============================================================================
# Constraints after the tree
# ============================================================================

# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_tree

# ============================================================================
# Repair at SS and FF
# ============================================================================

# Case analysis holds scan_en, and repair leaves a constant net alone. Its
# tree must meet the slew limits in every mode, so it is freed for the repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement
report_stage_timing cts

set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && [$master getType] ne "CORE_WELLTAP"} {
    dict incr flavours $flavour
  }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
set report [open $reports_dir/cts_cells.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "Cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
  puts $channel [format "Clock tree run time %d s" [expr {[clock seconds] - $flow_start}]]
}
close $report

write_stage cts
