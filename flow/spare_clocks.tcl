# ============================================================================
# spare_clocks.tcl
# Spare flops joined to the nearest gated clk_llc net
# ============================================================================

# A spare flop is clocked, so that the timing constraints see no unclocked
# register and a fix can use it on clk_llc at once. It hangs on the leaf net
# of the nearest functional flop behind a clk_llc clock gate, so it toggles
# only while that gate is open and adds nothing to idle power when the block
# is idle. The tree builder then balances it with that net's flops.
# clock_port comes from scan_stitch.tcl, which runs first.
set block [ord::get_db_block]

set leaves {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set gate [[$net getFirstOutput] getInst]
  if {[$gate findITerm GCLK] eq "NULL" || [clock_port $net] ne "clk_llc"} {
    continue
  }
  set box [$inst getBBox]
  lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}
if {[llength $leaves] == 0} {
  error "spare clocks: no flop behind a clk_llc clock gate"
}

set joined 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  incr joined
}
puts "Spare flops joined to gated clk_llc nets: $joined"
