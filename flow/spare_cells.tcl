# ============================================================================
# spare_cells.tcl
# Spare cell groups placed and fixed over the rows
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set row_step [dbu $row_height]
set site_step [dbu $site_width]

# ============================================================================
# Samples of the rows and candidate places
# ============================================================================

# Samples lie along every spare_sample_rows-th row, candidate places along
# every spare_candidate_rows-th, both at the row's middle height. A row piece
# shorter than the step gets one point at its middle.
proc points_along {x0 x1 step} {
  if {$x1 - $x0 <= $step} {
    return [list [expr {($x0 + $x1) / 2}]]
  }
  set points {}
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
    lappend points $x
  }
  return $points
}

set rows_at  [dict create]
set samples  {}
set candidates {}
foreach row [$block getRows] {
  set box   [$row getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row_step}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  if {$index % $spare_sample_rows == 0} {
    foreach x [points_along [$box xMin] [$box xMax] [dbu $spare_sample_step]] {
      lappend samples [list $x $y]
    }
  }
  if {$index % $spare_candidate_rows == $spare_candidate_rows / 2} {
    foreach x [points_along [$box xMin] [$box xMax] [dbu $spare_candidate_step]] {
      lappend candidates [list $x $y]
    }
  }
}

# ============================================================================
# Group places
# ============================================================================

# Samples are binned on a grid of the aimed reach, so each candidate looks
# only at the nine bins around it.
set aim    [dbu $spare_aim]
set bins   [dict create]
set index  0
foreach sample $samples {
  lassign $sample x y
  dict lappend bins "[expr {$x / $aim}] [expr {$y / $aim}]" $index
  incr index
}
set reached {}
foreach candidate $candidates {
  lassign $candidate x y
  set bin_x [expr {$x / $aim}]
  set bin_y [expr {$y / $aim}]
  set near {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
      if {![dict exists $bins $key]} {
        continue
      }
      foreach index [dict get $bins $key] {
        lassign [lindex $samples $index] sample_x sample_y
        if {hypot($sample_x - $x, $sample_y - $y) <= $aim} {
          lappend near $index
        }
      }
    }
  }
  lappend reached $near
}

# Greedy cover: the place that reaches the most samples not yet reached
# is taken, until every sample is reached.
set covered [lrepeat [llength $samples] 0]
set left    [llength $samples]
set places  {}
while {$left > 0} {
  set best -1
  set best_count 0
  set index 0
  foreach near $reached {
    set count 0
    foreach sample $near {
      if {![lindex $covered $sample]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best < 0} {
    error "spare cells: $left row samples lie beyond $spare_aim um of every candidate place"
  }
  foreach sample [lindex $reached $best] {
    if {![lindex $covered $sample]} {
      lset covered $sample 1
      incr left -1
    }
  }
  lappend places [lindex $candidates $best]
}

# ============================================================================
# Free sites
# ============================================================================

# Each row piece keeps the spans that placed cells take, taps among them.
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

# The free place nearest to (x, y) for a cell of the given width, searched
# in the rows within eight rows of y, as {x row_y orient}
proc free_place {x y width} {
  global rows_at taken row_step site_step
  set best ""
  set best_cost 0
  dict for {row_y pieces} $rows_at {
    set dy [expr {abs($row_y + $row_step / 2 - $y)}]
    if {$dy > 8 * $row_step} {
      continue
    }
    set spans [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
    foreach piece $pieces {
      lassign $piece x0 x1 orient
      set start $x0
      foreach span [concat $spans [list [list $x1 $x1]]] {
        lassign $span span_x0 span_x1
        if {$span_x1 <= $start || $span_x0 > $x1} {
          continue
        }
        set end [expr {min($span_x0, $x1)}]
        if {$end - $start >= $width} {
          set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
          set left [expr {$x0 + (($left - $x0 + $site_step - 1) / $site_step) * $site_step}]
          if {$left + $width <= $end} {
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$best eq "" || $cost < $best_cost} {
              set best [list $left $row_y $orient]
              set best_cost $cost
            }
          }
        }
        set start [expr {max($start, $span_x1)}]
      }
    }
  }
  return $best
}

# ============================================================================
# Groups
# ============================================================================

# Each group is made around its place, cell by cell nearest to the middle,
# and fixed. Its TIELO holds every input low, the flops' clocks are joined
# after global placement, and the gates are kept from repair.
set group 0
set kept  {}
foreach place $places {
  lassign $place x y
  set low_net [odb::dbNet_create $block "${spare_prefix}${group}_low"]
  set inputs {}
  foreach {role cell} $spare_group {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cells: no cell $cell"
    }
    set width [$master getWidth]
    set spot  [free_place $x $y $width]
    if {$spot eq ""} {
      error "spare cells: no room for $cell of group $group near [um $x] [um $y] um"
    }
    lassign $spot left row_y orient
    set inst [odb::dbInst_create $block $master "${spare_prefix}${group}_$role"]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $left [expr {$left + $width}]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $low_net
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        lappend inputs $iterm
      }
    }
    if {![string match flop* $role]} {
      lappend kept $inst
    }
  }
  foreach iterm $inputs {
    $iterm connect $low_net
  }
  incr group
}

foreach inst $kept {
  $inst setDoNotTouch 1
}

set area 0.0
foreach {role cell} $spare_group {
  set master [$db findMaster $cell]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Spare cells: %d groups of %d cells, %.1f um2, covering %d row samples within %.1f um" \
  $group [expr {[llength $spare_group] / 2}] [expr {$group * $area}] [llength $samples] $spare_aim]
