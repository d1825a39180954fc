# ============================================================================
# sim_netlist.tcl
# Netlist and register delays for gate-level simulation
# ============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]

# ============================================================================
# Netlist
# ============================================================================

# Taps, fill and decaps have no function and no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

# ============================================================================
# Register delays
# ============================================================================

# The simulation runs without wire or gate delays, so a register behind one
# clock gate more than its neighbour in the chain would see that neighbour's
# new value on the same edge. Every flop and latch gets a clock-to-output
# delay instead, far longer than any zero-delay clock path and far shorter
# than a clock phase. The simulation copy of the netlist names the RVT model
# of each cell, so the cell types are written that way.
set delay_ns 0.05
set sdf      [open $::env(SDF_OUT) w]
puts $sdf "(DELAYFILE"
puts $sdf " (SDFVERSION \"3.0\")"
puts $sdf " (DESIGN \"[$block getName]\")"
puts $sdf " (DIVIDER /)"
puts $sdf " (TIMESCALE 1ns)"
set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    continue
  }
  set cell_type [regsub {_ASAP7_75t_S?L$} $master {_ASAP7_75t_R}]
  set output    [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set name      [regsub -all {([^A-Za-z0-9_])} [string map {\\ {}} [$inst getName]] {\\\1}]
  puts $sdf " (CELL (CELLTYPE \"$cell_type\") (INSTANCE $name)"
  puts $sdf "  (DELAY (ABSOLUTE (IOPATH CLK $output ($delay_ns) ($delay_ns)))))"
  incr registers
}
puts $sdf ")"
close $sdf
puts "sim_netlist: $registers registers with a clock-to-output delay of $delay_ns ns"
