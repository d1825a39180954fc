# ============================================================================
# scan_shift_bad.tcl
# Layout copy with one chain cut and one shortened
# ============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]

# Flops of each chain in shift order, from the stitch report
set order [dict create]
set report [open $::env(SCAN_ORDER)]
while {[gets $report line] >= 0} {
  regexp {^(\d+) (.*)$} $line -> chain name
  if {[$block findInst $name] ne "NULL" && [[$block findInst $name] findITerm SI] ne "NULL"} {
    dict lappend order $chain $name
  }
}
close $report

# Chain 3 cut at its 500th flop, whose scan input is left open
set cut [$block findInst [lindex [dict get $order 3] 499]]
[$cut findITerm SI] disconnect

# Chain 9 one flop short: its 601st flop takes the scan data of its 600th
set skipped [$block findInst [lindex [dict get $order 9] 599]]
set next    [$block findInst [lindex [dict get $order 9] 600]]
set net     [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $net

puts "scan_shift_bad: chain 3 cut at [$cut getName], chain 9 bypasses [$skipped getName]"
write_db $::env(BAD_DB)
