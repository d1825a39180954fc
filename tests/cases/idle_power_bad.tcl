# ============================================================================
# idle_power_bad.tcl
# Layout copy with free-running flops on clk_llc
# ============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Flops that toggle at every clk_llc edge from the clock port itself, with no
# clock gate. They touch no other logic, so the bench still passes, and they
# add the same power to the idle and the workload run.
set flop  [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set clock [[$block findBTerm clk_llc] getNet]
set scan  [[$block findBTerm scan_en] getNet]
set count $::env(PLANTED_FLOPS)
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $flop "planted_toggle_$index"]
  set net  [odb::dbNet_create $block "planted_toggle_${index}_qn"]
  [$inst findITerm QN]  connect $net
  [$inst findITerm D]   connect $net
  [$inst findITerm SI]  connect $net
  [$inst findITerm SE]  connect $scan
  [$inst findITerm CLK] connect $clock
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

puts "idle_power_bad: $count free-running flops on clk_llc"
write_db $::env(BAD_DB)
