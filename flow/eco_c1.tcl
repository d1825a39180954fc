# ============================================================================
# eco_c1.tcl
# Metal-only change of C0's final layout into C1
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

proc fail {message} {
  puts "C1-ERROR $message"
  exit 1
}

# Cells, places and masters as released, to count what the change touches
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ============================================================================
# Patch table
# ============================================================================

# The database keeps the netlist's escaped brackets in names
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_iterm {pin} {
  set split [string last / $pin]
  set inst  [find_inst [string range $pin 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "no pin $pin"
  }
  return $iterm
}

# Rows are spare, master, pin and net. A net is pin:INSTANCE/PIN, the net on
# that pin of C0, or new:NAME. A row of spare "move" moves the load pin that
# it names from its net in C0 to the new net.
set rows {}
set table [open $::env(PATCH_TABLE) r]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "spare\t*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    fail "unread line in the patch table: $line"
  }
  lappend rows $fields
}
close $table

# Every start net is read before any pin changes
set start_nets [dict create]
foreach row $rows {
  lassign $row spare master pin net
  if {[string match pin:* $net]} {
    set reference [string range $net 4 end]
    set found [[find_iterm $reference] getNet]
    if {$found eq "NULL"} {
      fail "no net on $reference"
    }
    dict set start_nets $net $found
  }
}

# ============================================================================
# Netlist
# ============================================================================

# Routes of the nets that the edits touch are updated when the session ends
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc patch_net {name} {
  if {[string match pin:* $name]} {
    return [dict get $::start_nets $name]
  }
  set net_name [string range $name 4 end]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  return $net
}

# Spare pins leave their group's tie net for the patch's nets
set patch_cells [dict create]
set pins_moved  0
foreach row $rows {
  lassign $row spare master pin net
  if {$spare eq "move"} {
    continue
  }
  set inst [find_inst $spare]
  if {![string match ${master}_* [[$inst getMaster] getName]]} {
    fail "$spare is a [[$inst getMaster] getName], not a $master"
  }
  dict set patch_cells $spare 1
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $spare"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set target [patch_net $net]
  $iterm connect $target
  touch $target
  incr pins_moved
}

# Loads of the changed nets move to the patch's outputs, each as the table
# names it. Scan inputs and the loads of other registers stay.
set loads_moved 0
foreach row $rows {
  lassign $row spare master pin net
  if {$spare ne "move"} {
    continue
  }
  set iterm [find_iterm $pin]
  if {![$iterm isInputSignal]} {
    fail "$pin is no load"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set target [patch_net $net]
  $iterm connect $target
  touch $target
  incr loads_moved
}

# No patch net may be left without a driver or a load
dict for {name value} $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 && ![string match spare_*_low $name]} {
    fail "net $name has $drivers drivers"
  }
  if {$loads == 0 && ![string match spare_*_low $name]} {
    fail "net $name has no load"
  }
}
# The used spares stay out of reach of any later repair
foreach spare [dict keys $patch_cells] {
  [find_inst $spare] setDoNotTouch 1
}

puts [format "C1 %d spare cells, %d spare pins connected, %d loads moved, %d nets touched" \
  [dict size $patch_cells] $pins_moved $loads_moved [dict size $touched]]

# ============================================================================
# Routing
# ============================================================================

# The touched nets are routed again in M2 to M7 only, so that M1 and the
# supply layers above keep C0's shapes.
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
  -output_drc           $reports_dir/c1_drc.rpt \
  -verbose 1

detailed_route -check_only -output_drc $reports_dir/c1_drc_check.rpt
set violations 0
set markers [open $reports_dir/c1_drc_check.rpt r]
while {[gets $markers line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $markers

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
report_stage_timing c1

# The changed paths, from the slot flops and the search into the steered
# registers
set report [open $reports_dir/c1_paths.rpt w]
foreach endpoint {u_acc_table.update0_row* u_acc_table.update1_row* u_acc_table.update0_macro*
                  u_acc_table.update1_macro* u_acc_table.u_search.pending_a_location*
                  u_acc_table.u_search.pending_b_location* u_acc_table.trigger_write0_row*
                  u_acc_table.trigger_write1_row* u_acc_table.u_retire.replaced_record*} {
  with_output_to_variable text [list report_checks -path_delay max -scenes slow \
    -to [get_pins -quiet $endpoint/D] -format end -digits 1 -endpoint_path_count 1 -group_path_count 40]
  puts $report $text
}
with_output_to_variable text [list report_checks -path_delay max -scenes slow -digits 1 -fields {fanout cap slew}]
puts $report $text
close $report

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

set report [open $reports_dir/c1_count.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Cells added [llength $added]: [lsort $added]"
  puts $channel "Cells removed [llength $removed]: [lsort $removed]"
  puts $channel "Cells resized [llength $resized]: [lsort $resized]"
  puts $channel "Cells moved [llength $moved_cells]: [lsort $moved_cells]"
  puts $channel "Spare cells used [dict size $patch_cells]: [lsort [dict keys $patch_cells]]"
  puts $channel "Nets rerouted [dict size $touched]: [lsort [dict keys $touched]]"
  puts $channel "Router violations $violations"
  puts $channel "Antenna violations [check_antennas]"
  puts $channel [format "Run time %d s" [expr {[clock seconds] - $flow_start}]]
}
close $report
