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

# The reset synchronizer's first stage moved to the end of the clk_cfg head,
# where it feeds the lockup latch
set stage [$block findInst u_cfg_reset_sync.stage1\$_DFF_P_]
set latch ""
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set latch $inst
  }
}
set last        [[[[$latch findITerm D] getNet] getFirstOutput] getInst]
set last_in     [[$last findITerm SI] getNet]
set last_out    [[$last findITerm QN] getNet]
set stage_in    [[$stage findITerm SI] getNet]
set stage_out   [[$stage findITerm QN] getNet]
set after_stage ""
foreach iterm [$stage_out getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set after_stage $iterm
  }
}
[$latch findITerm D] disconnect
[$latch findITerm D] connect $stage_out
[$last findITerm SI] disconnect
[$stage findITerm SI] disconnect
if {$last_in eq $stage_out} {
  [$last findITerm SI] connect $stage_in
  [$stage findITerm SI] connect $last_out
} else {
  $after_stage disconnect
  $after_stage connect $last_out
  [$last findITerm SI] connect $stage_in
  [$stage findITerm SI] connect $last_in
}

write_db $::env(BAD_DB)
