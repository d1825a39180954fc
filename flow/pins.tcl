# ============================================================================
# pins.tcl
# Port placement on the west, north and south edges
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/floorplan.odb

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set die     [$block getDieArea]
set die_x1  [um [$die xMax]]
set die_y1  [um [$die yMax]]
set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set region  [regions]

# ============================================================================
# Ports in a fixed order
# ============================================================================

# Groups keep the order given, and bits of a bus ascend.
proc ports_in_order {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set group [dict create]
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ordered} {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
        dict set group [format "%s %06d" $base [expr {$bit eq "" ? 0 : $bit}]] $name
      }
    }
    foreach key [lsort [dict keys $group]] {
      lappend ordered [dict get $group $key]
    }
  }
  return $ordered
}

# ============================================================================
# Slots along an edge
# ============================================================================

# A slot lies on a routing track of its layer and clear of the supply straps of
# that layer, so that a pin's wire runs straight into the core.
proc track_positions {layer_name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set positions {}
  foreach value [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend positions [um $value]
  }
  return $positions
}

proc nearest {positions value} {
  set best [lindex $positions 0]
  foreach position $positions {
    if {abs($position - $value) < abs($best - $value)} {
      set best $position
    }
  }
  return $best
}

proc clear_of_straps {layer_name value origin} {
  set strap_var [string tolower $layer_name]_strap
  if {![info exists ::$strap_var]} {
    return 1
  }
  lassign [set ::$strap_var] width pitch offset
  set first [expr {$origin + $offset + $width / 2.0}]
  set phase [expr {fmod($value - $first, $pitch / 2.0)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch / 2.0}]
  }
  set distance [expr {min($phase, $pitch / 2.0 - $phase)}]
  return [expr {$distance > $width / 2.0 + 0.1}]
}

# Slots from one end of an edge to the other at an even step, layers taken in
# turn, as {position layer}
proc edge_slots {layers axis origin from to step} {
  set tracks [dict create]
  foreach layer $layers {
    dict set tracks $layer [track_positions $layer $axis]
  }
  set slots {}
  set index 0
  for {set value $from} {$value <= $to} {set value [expr {$value + $step}]} {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [nearest [dict get $tracks $layer] $value]
    if {[clear_of_straps $layer $position $origin]} {
      lappend slots [list $position $layer]
      incr index
    }
  }
  return $slots
}

# Places pins on consecutive free slots centred on a position
proc place_group {side ports slots_var taken_var centre} {
  upvar $slots_var slots $taken_var taken
  set count [llength $ports]
  set best -1
  for {set first 0} {$first + $count <= [llength $slots]} {incr first} {
    set free 1
    for {set i $first} {$i < $first + $count} {incr i} {
      if {[info exists taken($i)]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set middle [expr {([lindex $slots $first 0] + [lindex $slots [expr {$first + $count - 1}] 0]) / 2.0}]
    if {$best < 0 || abs($middle - $centre) < $best_distance} {
      set best $first
      set best_distance [expr {abs($middle - $centre)}]
    }
  }
  if {$best < 0} {
    error "no room for [llength $ports] pins on the $side edge"
  }
  foreach port $ports {
    lassign [lindex $slots $best] position layer
    set taken($best) $port
    place_edge_pin $side $port $position $layer
    incr best
  }
}

proc place_edge_pin {side port position layer} {
  switch $side {
    west  { set location [list 0 $position] }
    north { set location [list $position $::die_y1] }
    south { set location [list $position 0] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# No north or south pin enters the east strip, nor the corners.
set strip_x0 [expr {$die_x1 * (1.0 - $strip_share)}]
set edge_x0  $pin_corner_keepout
set edge_x1  [expr {$strip_x0 - $pin_corner_keepout}]

# ============================================================================
# Pins copied from A0
# ============================================================================

# A later stepping keeps every west, north and south pin of A0 on its edge,
# layer, shape and position, so the pins are read from A0's pin stage DEF and
# not placed anew. The outline keeps A0's origin and height.
proc copy_pins {def_file} {
  set file [open $def_file]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]
      || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$def_file has no units or no PINS section"
  }
  set scale [expr {[$::block getDbUnitsPerMicron] / $units}]
  set die   [$::block getDieArea]
  set copied 0
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;$} \
          [string trim $entry] -> name layer_name x0 y0 x1 y1 x y]} {
      error "pin entry not understood: [string range [string trim $entry] 0 80]"
    }
    set name  [string map {\\ {}} $name]
    set bterm [$::block findBTerm $name]
    set layer [$::tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pin $name on $layer_name has no port or layer here"
    }
    set box [lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {expr {$value * $scale}}]
    lassign $box left bottom right top
    if {$left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax]} {
      error "pin $name lies outside the die"
    }
    if {$right >= [$die xMax]} {
      error "pin $name lies on the east edge"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    incr copied
  }
  puts "Pins copied from $def_file: $copied"
}

if {$stepping ne "a0"} {
  set reference [expr {[info exists ::env(PIN_REFERENCE_DEF)] ? $::env(PIN_REFERENCE_DEF)
                       : [file join $results_dir .. a0 pins.def]}]
  copy_pins $reference
} else {

  # ============================================================================
  # West edge
  # ============================================================================

  # Access and eviction ports spread over the whole edge, so that the capture
  # flops line up along it, in port order from north to south.
  set west_ports [ports_in_order {acc0_* acc1_* evict_*}]
  set west_from  $pin_corner_keepout
  set west_to    [expr {$die_y1 - $pin_corner_keepout}]
  set west_step  [expr {($west_to - $west_from) / [llength $west_ports]}]
  set west_slots [edge_slots $west_pin_layers y $core_y0 $west_from $west_to $west_step]
  while {[llength $west_slots] < [llength $west_ports]} {
    set west_step  [expr {0.95 * $west_step}]
    set west_slots [edge_slots $west_pin_layers y $core_y0 $west_from $west_to $west_step]
  }
  set west_slots [lreverse $west_slots]
  array set west_taken {}
  place_group west $west_ports west_slots west_taken [expr {$die_y1 / 2.0}]

  # ============================================================================
  # North edge
  # ============================================================================

  # The prefetch port sits over the centre region, above the burst queue.
  set centre_x    [expr {([lindex [dict get $region centre] 0] + [lindex [dict get $region centre] 1]) / 2.0}]
  set north_slots [edge_slots $north_pin_layers x $core_x0 $edge_x0 $edge_x1 $pin_step]
  array set north_taken {}
  place_group north [ports_in_order {pf_valid pf_ready pf_line1_valid pf_line0* pf_line1*}] \
    north_slots north_taken $centre_x

  # ============================================================================
  # South edge
  # ============================================================================

  set south_slots [edge_slots $south_pin_layers x $core_x0 $edge_x0 $edge_x1 $pin_step]
  array set south_taken {}

  # Configuration, its clock and both resets under the register block and the
  # configuration endpoint at the south end of the centre region
  set centre_ports [ports_in_order {clk_cfg rst_cfg_n cfg_in_* cfg_out_* rst_llc_n scan_en}]
  place_group south $centre_ports south_slots south_taken $centre_x

  # clk_llc enters under the channel nearest the middle of the width, where the
  # root buffer can stand and the longest branch of the tree is shortest.
  set column_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $bank_pattern [$inst getName]]} {
      lappend column_edges [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
    }
  }
  set column_edges [lsort -real -index 0 -unique $column_edges]
  set middle  [expr {$core_x0 + [um [$core dx]] / 2.0}]
  set channel ""
  foreach left [lrange $column_edges 0 end-1] right [lrange $column_edges 1 end] {
    set gap_x0 [lindex $left 1]
    set gap_x1 [lindex $right 0]
    if {$gap_x1 - $gap_x0 < 1.0} {
      continue
    }
    set gap_middle [expr {($gap_x0 + $gap_x1) / 2.0}]
    if {$channel eq "" || abs($gap_middle - $middle) < abs($channel - $middle)} {
      set channel $gap_middle
    }
  }
  place_group south clk_llc south_slots south_taken $channel

  # Scan chain i runs in the i-th of equal strips from the west, so its input
  # and output pins stand together under that strip.
  set chain_width [expr {($edge_x1 - $edge_x0) / $scan_chain_count}]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    place_group south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south_slots south_taken \
      [expr {$edge_x0 + ($chain + 0.5) * $chain_width}]
  }
}

# ============================================================================
# Report
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [join [lrange $unplaced 0 9] { }]"
}

write_pin_placement $reports_dir/pins.txt
write_stage pins
