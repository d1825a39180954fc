# ============================================================================
# utilization_bad.tcl
# Layout copy with added cell area and SLVT cells
# ============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# Cell area grown by a sixth, in buffers stacked at the core's corner
set cell_area 0.0
set cells     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend cells $inst
  }
}
set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set added [expr {int(ceil($cell_area / 6.0 / $buffer_area))}]
for {set index 0} {$index < $added} {incr index} {
  set inst [odb::dbInst_create $block $buffer "planted_area_$index"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

# Every second RVT cell swapped for its SLVT twin
set swapped 0
set index   0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base] && [[$inst getMaster] getType] ne "CORE_WELLTAP" && [incr index] % 2 == 0} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}

puts "utilization_bad: $added buffers of [format %.2f $buffer_area] um2 added, $swapped cells swapped to SLVT"
write_db $::env(BAD_DB)
