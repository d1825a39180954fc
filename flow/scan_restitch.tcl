# ============================================================================
# scan_restitch.tcl
# Chain tails stitched again after timing-driven placement
# ============================================================================

# The first stitch follows the first placement, which is driven by wire
# length alone, and timing-driven placement then moves many flops far from
# it. The main-clock tail of every chain is taken apart here and the tails
# are dealt out again by the flops' new places, each chain keeping its length,
# its clk_cfg head with the lockup latch, and its port buffers. The procs
# u_order, first_stage, end_off_first_stage and output_net come from
# scan_stitch.tcl, which runs first in the same session.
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

# The pin that feeds a chain's scan_out port, found by walking back from the
# port through cells of one input while each input net has no other load.
# Timing-driven placement may have buffered the chain's end together with
# functional loads, and such a shared net stops the walk: the chain's last
# flop then stays last, since moving that pin would move functional loads.
proc port_input {port} {
  set net [[$::block findBTerm $port] getNet]
  set pin ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$inst findITerm CLK] ne "NULL" || [llength $inputs] != 1} {
      break
    }
    set pin [lindex $inputs 0]
    set net [$pin getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      break
    }
  }
  return $pin
}

set tails  [dict create]
set starts [dict create]
set heads  [dict create]
set ends   [dict create]
set lasts  [dict create]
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
  set end  [port_input "scan_out\[$chain\]"]
  if {$end eq ""} {
    error "chain $chain: no pin feeds scan_out\[$chain\]"
  }
  if {[$end getNet] eq [[$last findITerm QN] getNet]} {
    dict set ends $chain $end
    dict set lasts $chain ""
  } else {
    dict set ends $chain ""
    dict set lasts $chain $last
  }
}

# ============================================================================
# Tails dealt out again
# ============================================================================

set flops {}
dict for {chain names} $tails {
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] disconnect
    if {$inst eq [dict get $lasts $chain]} {
      continue
    }
    set box  [$inst getBBox]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]] $clock [first_stage $inst $clock]]
  }
}
set flops [lsort -real -index 1 $flops]

set next 0
set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %-18s %7s  %s" chain flops clocks lockups "first / last"]
set order_file [open $reports_dir/scan_order.txt w]
set lengths {}
set kept_lasts 0
foreach chain [lsort -integer [dict keys $tails]] {
  set last [dict get $lasts $chain]
  set size [expr {[llength [dict get $tails $chain]] - ($last eq "" ? 0 : 1)}]
  set tail [u_order [lrange $flops $next [expr {$next + $size - 1}]]]
  incr next $size

  set tail [end_off_first_stage $tail "the tail of chain $chain"]

  if {$last ne ""} {
    lappend tail [list $last 0 0 "" 0]
    incr kept_lasts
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
  if {$end ne ""} {
    $end disconnect
    $end connect $net
  }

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
puts "Scan chain tails stitched again: [llength $flops] flops, $kept_lasts chains keep their last flop"
