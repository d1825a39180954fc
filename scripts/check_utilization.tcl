# ============================================================================
# check_utilization.tcl
# Utilization and SLVT share of the finished layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set failed 0

proc verdict {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failed
  }
}

# Fill and decaps count neither as area nor as cells. Taps count as area, as
# the specification's utilization has them, but not as cells of a flavour.
proc physical_only {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

# ============================================================================
# Free core area
# ============================================================================

# Macros and hard blockages may overlap, so the area that they take is that
# of the union of their boxes within the core, summed over a grid of every
# box edge.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockages
  }
}
set clipped {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend clipped [list $x0 $y0 $x1 $y1]
  }
}
set xs [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 1] [lindex $box 3]}]]]
set taken 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    foreach box $clipped {
      if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1 && [lindex $box 1] <= $y0 && [lindex $box 3] >= $y1} {
        set taken [expr {$taken + double($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set taken     [expr {$taken / $dbu / $dbu}]
set free      [expr {$core_area - $taken}]

# ============================================================================
# Cells
# ============================================================================

# Spare cells count as area and as cells, since they stand in the rows for
# good; their share is printed apart.
set cell_area  0.0
set spare_area 0.0
set spares     0
set flavours   [dict create L 0 R 0 SL 0]
set other      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend other [$master getName]
  }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]

# ============================================================================
# Verdicts
# ============================================================================

lassign [dict get $utilization_targets $stepping] target low high
if {[info exists ::env(UTILIZATION_TARGET)]} {
  set target $::env(UTILIZATION_TARGET)
  set low    [expr {$target - 2.0}]
  set high   $target
}
# The band is compared at the 0.01% that the verdict prints, so a design at
# 58.004% meets a target of 58%.
set utilization [expr {round(10000.0 * $cell_area / $free) / 100.0}]
puts [format "Database %s, stepping %s" $::env(CHECK_DB) $stepping]
puts [format "Core %.1f um2, macros and %d hard blockages %.1f um2, free %.1f um2" $core_area $blockages $taken $free]
puts [format "Standard cells and taps %.1f um2, spare cells %d of %.1f um2 among them" $cell_area $spares $spare_area]
puts [format "Standard cells and taps without spares %.1f um2, %.2f%%" [expr {$cell_area - $spare_area}] \
  [expr {100.0 * ($cell_area - $spare_area) / $free}]]
set side [expr {$utilization > $high ? ", over the target" : ($utilization < $low ? ", under the band" : "")}]
verdict [expr {$side eq ""}] utilization \
  [format "%.2f%% (target %.1f%%, band %.1f%% to %.1f%%)%s" $utilization $target $low $high $side]

set slvt_limit 32.0
set slvt_share [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 100.0}]
verdict [expr {$cells > 0 && [llength $other] == 0 && $slvt_share <= $slvt_limit}] "slvt share" \
  [format "%.2f%% of %d cells (LVT %d, RVT %d, SLVT %d; at most %.0f%%)%s" $slvt_share $cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $slvt_limit \
  [expr {[llength $other] ? ", cells of no flavour: [lrange [lsort -unique $other] 0 4]" : ""}]]

if {$failed} {
  puts "check_utilization: $failed checks failed"
  exit 1
}
puts "check_utilization: all checks passed"
exit 0
