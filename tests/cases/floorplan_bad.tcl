# ============================================================================
# floorplan_bad.tcl
# Placed layout with planted floorplan and scan faults
# ============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# A prefetch pin on the east edge, which abuts the snoop filter
place_pin -pin_name pf_valid -layer M5 \
  -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu / 2}]] \
  -force_to_die_boundary

# A footprint macro turned upside down, its pins no longer on a vertical edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}

# Chain 3 cut behind its first scan flop
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[$inst findITerm SI] eq "NULL" && $output ne "NULL"} {
      set net [$output getNet]
    }
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    break
  }
}

write_db $::env(BAD_DB)
