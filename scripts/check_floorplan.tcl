# ============================================================================
# check_floorplan.tcl
# Placed layout held to the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(CHECK_DB)

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set failed  0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu_of {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc verdict {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failed
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ============================================================================
# Outline
# ============================================================================

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict [expr {$core_height >= $core_height_min && $aspect >= $core_aspect_min && $aspect <= $core_aspect_max}] \
  outline [format "core %.2f x %.2f um, aspect %.2f (%.1f to %.1f, height %.0f um or more)" \
  $core_width $core_height $aspect $core_aspect_min $core_aspect_max $core_height_min]

# The die of each stepping is fixed, to the site grid
lassign [dict get $die_outlines $stepping] die_width die_height
verdict [expr {[$die dx] == [dbu_of $die_width] && [$die dy] == [dbu_of $die_height]}] die \
  [format "%s die %.3f x %.3f um (fixed at %.3f x %.3f um)" $stepping [um [$die dx]] [um [$die dy]] $die_width $die_height]

# ============================================================================
# Utilization
# ============================================================================

# Cells and taps over the core less macros and hard blockages. At placement the
# design holds all but the hold buffers of the macro inputs, so it must lie
# that much under the target.
set cells        0.0
set macro_area   0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        incr macro_inputs
      }
    }
  } elseif {![string match *FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [um [$box dx]] * [um [$box dy]]}]
  }
}
set free        [expr {$core_width * $core_height - $macro_area - $blocked}]
set utilization [expr {100.0 * $cells / $free}]
set hold_master [[ord::get_db] findMaster $hold_buffer_cell]
set hold_share  [expr {100.0 * $macro_inputs * $hold_buffers * [um [$hold_master getWidth]] * [um [$hold_master getHeight]] / $free}]
lassign [dict get $utilization_targets $stepping] target least most
set low         [expr {$least - $hold_share}]
verdict [expr {$utilization <= $most && $utilization >= $low}] utilization \
  [format "%.2f%% of %.1f um2 free (%.1f%% to %.1f%%, hold buffers %.1f%% to come)" \
  $utilization $free $low $most $hold_share]

# ============================================================================
# Macros
# ============================================================================

set bad_orient {}
set off_track  {}
set outside    {}
set m4_grid    [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks  [$m4_grid getGridY]
set m4_origin  [lindex $m4_tracks 0]
set m4_pitch   [expr {[lindex $m4_tracks 1] - $m4_origin}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_pitch != 0} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    break
  }
}
verdict [expr {[llength $bad_orient] == 0}] "macro orientation" \
  [expr {[llength $bad_orient] ? "not R0 or MY: [join [lrange $bad_orient 0 3] {, }]" : "[llength $macros] macros in R0 or MY"}]
verdict [expr {[llength $off_track] == 0 && [llength $outside] == 0}] "macro grid" \
  [expr {[llength $off_track] + [llength $outside] ? "off the M4 tracks: [lrange $off_track 0 3], outside the core: [lrange $outside 0 3]" : "inside the core, pins on the M4 tracks"}]

# Columns: every macro reaches the north or south edge through the macros
# stacked on it, each the stack gap apart, and the rest of its column is a
# hard blockage, except below the accumulation column where the stepping
# places rows there.
proc stacked_to {inst side} {
  set box [$inst getBBox]
  set edge [expr {$side eq "north" ? [$::core yMax] : [$::core yMin]}]
  set face [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]
  if {abs($face - $edge) < [dbu_of $::macro_grid_y]} {
    return 1
  }
  foreach other $::macros {
    set other_box [$other getBBox]
    set other_face [expr {$side eq "north" ? [$other_box yMin] : [$other_box yMax]}]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && abs($other_face - $face) < [dbu_of [expr {$::macro_stack_gap + $::macro_grid_y}]]} {
      return [stacked_to $other $side]
    }
  }
  return 0
}

proc covered {x0 y0 x1 y1} {
  if {$y1 - $y0 <= 0} {
    return 1
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

set loose     {}
set unblocked {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[stacked_to $inst north]} {
    set gap [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
  } elseif {[stacked_to $inst south]} {
    set gap [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
  } else {
    lappend loose [$inst getName]
    continue
  }
  if {$rows_below_acc && [[$inst getMaster] getName] in [list $acc_footprint_cell $acc_trigger_cell]} {
    continue
  }
  set below_or_above 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [lindex $gap 2] && [$other_box xMax] > [lindex $gap 0]
        && [$other_box yMin] < [lindex $gap 3] && [$other_box yMax] > [lindex $gap 1]} {
      set below_or_above 1
    }
  }
  if {!$below_or_above && ![covered {*}$gap]} {
    lappend unblocked [$inst getName]
  }
}
verdict [expr {[llength $loose] == 0 && [llength $unblocked] == 0}] "keep-outs" \
  [expr {[llength $loose] + [llength $unblocked] ? "off the edges: [lrange $loose 0 3], gap not blocked: [lrange $unblocked 0 3]" : "every column flush north or south, its gap hard-blocked"}]

# Pairs: in each bank the columns alternate MY and R0 from the west, so every
# pair faces its channel, and no two tag columns stand side by side.
set columns [dict create]
foreach inst $macros {
  if {[regexp $bank_pattern [$inst getName] -> bank]} {
    set box [$inst getBBox]
    dict set columns $bank [$box xMin] [list [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set pairing {}
foreach bank [dict keys $columns] {
  set index 0
  set previous ""
  foreach x [lsort -integer [dict keys [dict get $columns $bank]]] {
    lassign [dict get $columns $bank $x] orient cell
    if {$orient ne [expr {$index % 2 ? "R0" : "MY"}]} {
      lappend pairing "bank $bank column $index is $orient"
    }
    if {$cell eq $pt_tag_cell && $previous eq $pt_tag_cell} {
      lappend pairing "bank $bank tag columns side by side at column $index"
    }
    set previous $cell
    incr index
  }
}
verdict [expr {[llength $pairing] == 0 && [dict size $columns] == 2}] "macro pairs" \
  [expr {[llength $pairing] ? [join $pairing {, }] : "[dict size $columns] banks, pins facing their channels"}]

# ============================================================================
# Taps
# ============================================================================

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped && ![covered [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr untapped
  }
}
verdict [expr {$untapped == 0}] "row taps" "$untapped open row pieces without a tap"

# ============================================================================
# Pins
# ============================================================================

proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box yMin] <= [$::die yMin]} { return south }
  return inside
}

set strip_x0 [expr {[$die xMax] - $strip_share * [$die dx]}]
set sides    {acc0_* west acc1_* west evict_* west pf_* north cfg_* south clk_* south rst_* south scan_* south}
set misplaced {}
set pf_xs    {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side [pin_side $bterm]
  set want ""
  dict for {pattern edge} $sides {
    if {$want eq "" && [string match $pattern $name]} {
      set want $edge
    }
  }
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  set layers [expr {$want eq "west" ? $west_pin_layers : ($want eq "north" ? $north_pin_layers : $south_pin_layers)}]
  if {$side ne $want} {
    lappend misplaced "$name on the $side edge"
  } elseif {[$layer getName] ni $layers} {
    lappend misplaced "$name on [$layer getName]"
  } elseif {$side in {north south} && [$box xMax] > $strip_x0} {
    lappend misplaced "$name in the east strip"
  }
  if {[string match pf_* $name]} {
    lappend pf_xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced]: [join [lrange $misplaced 0 4] {, }]" : "west, north and south as planned, none east[expr {$strip_share > 0 ? { or in the strip} : {}}]"}]

# The prefetch port stands over the centre region, between the two banks.
set bank_edges [dict create]
foreach inst $macros {
  if {[regexp $bank_pattern [$inst getName] -> bank]} {
    dict lappend bank_edges $bank [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
  }
}
set centre_x0 [lindex [lsort -real [dict get $bank_edges 0]] end]
set centre_x1 [lindex [lsort -real [dict get $bank_edges 1]] 0]
set pf_xs     [lsort -real $pf_xs]
set pf_middle [expr {([lindex $pf_xs 0] + [lindex $pf_xs end]) / 2}]
# A later stepping keeps A0's pins (C0 B0's) while its centre moves west, so
# the port needs only to stand over it.
set centred [expr {$stepping ne "a0" || abs($pf_middle - ($centre_x0 + $centre_x1) / 2) < 2.0}]
verdict [expr {$pf_middle > $centre_x0 && $pf_middle < $centre_x1 && $centred}] \
  "prefetch port" [format "middle at %.2f um, centre region %.2f to %.2f um" $pf_middle $centre_x0 $centre_x1]

# ============================================================================
# Routing layers
# ============================================================================

set top_signal [[$tech findLayer $signal_layer_max] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getRoutingLevel] > $top_signal} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach level [lsort -unique [lmap shape [$wire getShapes] {
        expr {[$shape isVia] ? 0 : [[$shape getTechLayer] getRoutingLevel]}}]] {
      if {$level > $top_signal} {
        lappend high [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getRoutingLevel] > $top_signal} {
          lappend high [$bterm getName]
        }
      }
    }
  }
}
verdict [expr {[llength $high] == 0 && $signal_layer_max eq "M7" && $supply_layer_max eq "M9"}] "routing layers" \
  [expr {[llength $high] ? "signals above $signal_layer_max: [lrange [lsort -unique $high] 0 4]" : "signals $signal_layer_min to $signal_layer_max, supplies to $supply_layer_max"}]

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is traced from scan_in through the scan inputs of its flops and
# lockup latches, across any repair buffers, to scan_out.
proc clock_port {net} {
  if {[info exists ::clock_of_net($net)]} {
    return $::clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$port eq "" && $driver ne "NULL"} {
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst getFirstInput]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set port [clock_port [$input getNet]]
    }
  }
  set ::clock_of_net($net) $port
  return $port
}

# A flop is a synchronizer's first stage when its data comes, through buffers
# and inverters only, from a register of another clock or a reset input.
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match rst_* [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL" && [$source findITerm GCLK] eq "NULL"} {
      return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $clock}]
    }
    if {![single_input $source]} {
      return 0
    }
    set net [[$source getFirstInput] getNet]
  }
  return 0
}

# The next scan element fed by a net, behind buffers and inverters
proc next_element {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [$inst findITerm SI] eq "NULL" && [$inst findITerm CLK] ne "NULL")} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm CLK] eq "NULL" && [single_input $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set found [next_element [$output getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm CLK] eq "NULL" && [single_input $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

# Spare flops are scan flops kept off the chains until a fix uses them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net      [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length   0
  set clock    ""
  set latched  0
  set last     ""
  set stitched 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set element [next_element $net]
    if {$element eq ""} {
      set stitched [reaches_port $net "scan_out\[$chain\]"]
      break
    }
    if {[$element findITerm SI] eq "NULL"} {
      if {$last ne "" && [first_stage $last $clock]} {
        lappend chain_faults "chain $chain enters its lockup latch from the synchronizer stage [$last getName]"
      }
      set latched 1
      set net [[$element findITerm Q] getNet]
      continue
    }
    set element_clock [clock_port [[$element findITerm CLK] getNet]]
    if {$clock ne "" && $element_clock ne $clock && !$latched} {
      lappend chain_faults "chain $chain changes clock at [$element getName] without a lockup latch"
    }
    set clock   $element_clock
    set latched 0
    set last    $element
    incr length
    set net [[$element findITerm QN] getNet]
  }
  if {!$stitched} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[first_stage $last $clock]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set lengths [lsort -integer $lengths]
set chained 0
foreach length $lengths {
  incr chained $length
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops on the chains"
}
if {[llength $lengths] == $scan_chain_count && [lindex $lengths end] - [lindex $lengths 0] > $scan_chain_spread} {
  lappend chain_faults "lengths $lengths"
}
verdict [expr {[llength $chain_faults] == 0 && [llength $lengths] == $scan_chain_count}] "scan chains" \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {, }] : "$scan_chain_count chains of [lindex $lengths 0] to [lindex $lengths end] flops, $spare_flops spare flops apart"}]

# ============================================================================
# Verdict
# ============================================================================

if {$failed} {
  puts "check_floorplan: $failed checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
