# ============================================================================
# eco1.tcl
# ECO 1 on a released layout: threshold 0 turns the vote off
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_START)
read_corner_libraries
source $::env(SET_RC_TCL)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set flow_start [clock seconds]

extract_parasitics -for_timing
report_stage_timing eco1_before

# Cells as released, to count what the ECO changes
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ============================================================================
# Netlist
# ============================================================================

# Routes of the nets that the edits touch are updated when the session ends
global_route -start_incremental

proc fail {message} {
  puts "ECO1-ERROR $message"
  exit 1
}

# The database keeps the netlist's escaped brackets in names
proc threshold_net {bit} {
  foreach inst [$::block getInsts] {
    if {[string first "u_reg_block.threshold\\\[$bit\\\]" [$inst getName]] == 0} {
      return [[$inst findITerm QN] getNet]
    }
  }
  fail "no flop of threshold bit $bit"
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Registers reached from the outputs of a cell, as vote registers and others
proc cone_ends {start} {
  set seen  [dict create]
  set stack [list $start]
  set vote  0
  set other 0
  while {[llength $stack]} {
    set inst  [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set next [$load getInst]
        set name [$next getName]
        if {![$load isInputSignal] || [dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {![is_register $next]} {
          lappend stack $next
        } elseif {[string match u_pattern_table.u_vote.predict_* $name]} {
          incr vote
        } else {
          incr other
        }
      }
    }
  }
  return [list $vote $other]
}

proc input_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driver"
}

set touched [dict create]
proc move_pin {iterm net} {
  dict set ::touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

set inverted_bit0 [threshold_net 0]
set inverted_bit4 [threshold_net 4]

# Synthesis folded votes_needed into the comparators. Bits 4 to 1 of the
# threshold reach them as they are, and bit 0 through the decode
# threshold[0] | (threshold[4:1] == 0), the one gate on bit 0 that leads to
# the vote registers alone. Its other input is the inverted zero test of
# bits 4 to 1.
set decode {}
foreach iterm [input_pins $inverted_bit0] {
  set inst [$iterm getInst]
  if {![is_register $inst]} {
    lassign [cone_ends $inst] vote other
    if {$vote > 0 && $other == 0} {
      lappend decode $inst
    }
  }
}
if {[llength $decode] != 1} {
  fail "expected one decode gate on threshold bit 0, found [llength $decode]"
}
set decode [lindex $decode 0]
set upper_nonzero ""
foreach iterm [$decode getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $inverted_bit0} {
    set upper_nonzero $net
  }
}
set zero_inverter [driver_inst $upper_nonzero]
set zero_test     [driver_inst [[$zero_inverter findITerm A] getNet]]
if {![string match INV* [[$zero_inverter getMaster] getName]] || ![string match AND4* [[$zero_test getMaster] getName]]} {
  fail "decode [$decode getName] does not read an inverted AND4 zero test"
}
set zero_test_pin ""
foreach iterm [$zero_test getITerms] {
  if {[$iterm getNet] eq $inverted_bit4} {
    set zero_test_pin $iterm
  }
}
if {$zero_test_pin eq ""} {
  fail "zero test [$zero_test getName] does not read threshold bit 4"
}

# Threshold bit 0 itself, from the inverter that the register's own logic reads
set bit0 ""
foreach iterm [input_pins $inverted_bit0] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    set bit0 [[$inst findITerm Y] getNet]
  }
}
if {$bit0 eq ""} {
  fail "no inverter on threshold bit 0"
}

# With the threshold at 0, bit 4 of votes_needed is forced to 1, which makes
# it 17 with bit 0 from the decode. The new gate gives the inverted bit, as the
# flop does: (~(threshold[4:1] == 0) | threshold[0]) & ~threshold[4].
set vote_off [odb::dbInst_create $block [[ord::get_db] findMaster OA21x2_ASAP7_75t_R] eco1_vote_off]
set needed4  [odb::dbNet_create $block eco1_votes_needed_4_n]
[$vote_off findITerm A1] connect $upper_nonzero
[$vote_off findITerm A2] connect $bit0
[$vote_off findITerm B]  connect $inverted_bit4
[$vote_off findITerm Y]  connect $needed4
foreach net [list $upper_nonzero $bit0 $inverted_bit4 $needed4] {
  dict set touched [$net getName] 1
}

# Every load of bit 4 that leads to a vote register moves to the new net, the
# zero test aside. Buffers and inverters that also feed the read-back, the
# register's hold path or a scan input are followed down, and those loads go
# back to the flop.
set moved 0
set returned 0
proc split_loads {net inverted} {
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {$iterm eq $::zero_test_pin || $inst eq $::vote_off} {
      continue
    }
    lassign [expr {[is_register $inst] ? [list 0 1] : [cone_ends $inst]}] vote other
    if {$vote == 0} {
      if {$net ne $::inverted_bit4} {
        if {$inverted} {
          fail "load [$inst getName] of bit 4 needs the true polarity"
        }
        move_pin $iterm $::inverted_bit4
        incr ::returned
      }
      continue
    }
    if {$net eq $::inverted_bit4} {
      move_pin $iterm $::needed4
      incr ::moved
    }
    if {$other > 0} {
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        split_loads [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^INV} $master]} {
        split_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } else {
        fail "gate [$inst getName] ($master) on bit 4 feeds vote and other registers"
      }
    }
  }
}
split_loads $inverted_bit4 0
puts [format "ECO1 decode %s, zero test %s, %d loads moved to %s, %d returned to the flop" \
  [$decode getName] [$zero_test getName] $moved [$needed4 getName] $returned]

# ============================================================================
# Placement
# ============================================================================

# The new gate starts at the middle of the cells it connects, and fillers
# around that point make room for it.
set xs {}
set ys {}
foreach iterm [$vote_off getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst ne $vote_off} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
$vote_off setLocation $x $y
$vote_off setPlacementStatus PLACED

set window_x [dbu 1.5]
set window_y [dbu 0.3]
set removed_fill {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x
      && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
    lappend removed_fill [$inst getName]
    odb::dbInst_destroy $inst
  }
}

# Only the new gate may move
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $vote_off && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set location [$vote_off getLocation]
puts [format "ECO1 %s placed at %.3f %.3f um, %d fillers removed" [$vote_off getName] \
  [um [lindex $location 0]] [um [lindex $location 1]] [llength $removed_fill]]

# ============================================================================
# Routing
# ============================================================================

dict for {name value} $touched {
  set wire [[$block findNet $name] getWire]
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
  -output_drc           $reports_dir/eco1_drc.rpt \
  -verbose 1

detailed_route -check_only -output_drc $reports_dir/eco1_drc_check.rpt
set violations 0
set markers [open $reports_dir/eco1_drc_check.rpt r]
while {[gets $markers line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $markers

# ============================================================================
# Fill and views
# ============================================================================

# Only the gaps next to the new gate are empty
filler_placement -prefix ECO1_FILLER_ $fill_cells
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db  $results_dir/final.odb
write_def $results_dir/final.def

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
# Timing and changes
# ============================================================================

extract_parasitics -for_timing
write_spef $results_dir/final.spef
report_stage_timing eco1

set added   {}
set resized {}
set moved_cells {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $released $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $released $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation]} {
    lappend moved_cells $name
  }
}
set removed [lmap name [dict keys $released] {expr {[dict exists $present $name] ? [continue] : $name}}]

set report [open $reports_dir/eco1_count.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Cells added [llength $added]: [lsort $added]"
  puts $channel "Cells removed [llength $removed]: [lsort $removed]"
  puts $channel "Cells resized [llength $resized]: [lsort $resized]"
  puts $channel "Cells moved [llength $moved_cells]: [lsort $moved_cells]"
  puts $channel "Nets rerouted [dict size $touched]: [lsort [dict keys $touched]]"
  puts $channel "Router violations $violations"
  puts $channel "Antenna violations [check_antennas]"
  puts $channel [format "Run time %d s" [expr {[clock seconds] - $flow_start}]]
}
close $report
