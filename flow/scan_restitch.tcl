# ============================================================================
# scan_restitch.tcl
# Chain tails stitched again after timing-driven placement
# ============================================================================

# The first stitch follows the first placement, which is driven by wire
# length alone, and timing-driven placement then moves many flops far from
# it. The main-clock tail of every chain is taken apart here and the tails
# are dealt out again by the flops' new places, each chain keeping its length,
# its clk_cfg head with the lockup latch, and its port buffers. The procs
# u_order, first_stage and output_net come from scan_stitch.tcl, which runs
# first in the same session.
set block [ord::get_db_block]

# ============================================================================
# Tails of the first stitch
# ============================================================================

set order [dict create]
set file  [open $reports_dir/scan_order.txt r]
while {[gets $file line] >= 0} {
  regexp {^(\d+) (.*)$} $line -> chain name
  dict lappend order $chain $name
}
close $file

# The load on a chain's last output net that leads, through buffers alone, to
# the chain's scan_out port. Placement may have removed or renamed the
# buffers that the stitch put there.
proc port_load {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[$inst findITerm CLK] ne "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set next [$output getNet]
    foreach bterm [$next getBTerms] {
      if {[$bterm getName] eq $port} {
        return $iterm
      }
    }
    if {[port_load $next $port] ne ""} {
      return $iterm
    }
  }
  return ""
}

set tails  [dict create]
set starts [dict create]
set heads  [dict create]
set ends   [dict create]
foreach chain [lsort -integer [dict keys $order]] {
  set names [dict get $order $chain]
  set last_latch -1
  for {set i 0} {$i < [llength $names]} {incr i} {
    if {[string match scan_lockup_* [lindex $names $i]]} {
      set last_latch $i
    }
  }
  dict set heads $chain [lrange $names 0 $last_latch]
  set tail [lrange $names [expr {$last_latch + 1}] end]
  dict set tails $chain $tail
  if {$last_latch >= 0} {
    set start [[[$block findInst [lindex $names $last_latch]] findITerm Q] getNet]
  } else {
    set start [[[$block findInst [lindex $tail 0]] findITerm SI] getNet]
  }
  dict set starts $chain $start
  set last [$block findInst [lindex $names end]]
  set end  [port_load [[$last findITerm QN] getNet] "scan_out\[$chain\]"]
  if {$end eq ""} {
    error "chain $chain: no path from [lindex $names end] to scan_out\[$chain\]"
  }
  dict set ends $chain $end
}

# ============================================================================
# Tails dealt out again
# ============================================================================

set flops {}
dict for {chain names} $tails {
  foreach name $names {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]] $clock [first_stage $inst $clock]]
    [$inst findITerm SI] disconnect
  }
}
set flops [lsort -real -index 1 $flops]

set next 0
set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %-18s %7s  %s" chain flops clocks lockups "first / last"]
set order_file [open $reports_dir/scan_order.txt w]
set lengths {}
foreach chain [lsort -integer [dict keys $tails]] {
  set size [llength [dict get $tails $chain]]
  set tail [u_order [lrange $flops $next [expr {$next + $size - 1}]]]
  incr next $size

  if {[lindex $tail end 4]} {
    for {set i [expr {[llength $tail] - 2}]} {$i >= 0} {incr i -1} {
      if {![lindex $tail $i 4]} {
        set tail [concat [lreplace $tail $i $i] [list [lindex $tail $i]]]
        break
      }
    }
    if {[lindex $tail end 4]} {
      error "chain $chain: every flop of its tail is a synchronizer's first stage"
    }
  }

  set net [dict get $starts $chain]
  set names [dict get $heads $chain]
  foreach flop $tail {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    lappend names [$inst getName]
  }
  set end [dict get $ends $chain]
  $end disconnect
  $end connect $net

  foreach name $names {
    puts $order_file "$chain $name"
  }
  set lockups [llength [lsearch -all [dict get $heads $chain] scan_lockup_*]]
  set flop_count [expr {[llength $names] - $lockups}]
  set clocks [lsort -unique [lmap name $names {
    clock_port [[[$block findInst $name] findITerm CLK] getNet]}]]
  lappend lengths $flop_count
  puts $report [format "%-6d %6d %-18s %7d  %s / %s" $chain $flop_count [join $clocks ,] $lockups \
    [lindex $names 0] [lindex $names end]]
}
close $order_file
set lengths [lsort -integer $lengths]
puts $report [format "\nFlops %d in %d chains, %d to %d a chain, stitched again after timing-driven placement" \
  [::tcl::mathop::+ {*}$lengths] [llength $lengths] [lindex $lengths 0] [lindex $lengths end]]
close $report
puts "Scan chain tails stitched again: [llength $flops] flops"
