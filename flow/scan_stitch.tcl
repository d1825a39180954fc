# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Clock and synchronizer stage of every scan flop
# ============================================================================

# The clock port of a net, traced back through clock gates, buffers and
# inverters
proc clock_port {net} {
  if {[info exists ::clock_of_net($net)]} {
    return $::clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$port eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst getFirstInput]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set port [clock_port [$input getNet]]
    }
  }
  set ::clock_of_net($net) $port
  return $port
}

# A flop is the first stage of a synchronizer when its data comes, through
# buffers and inverters only, from a register of the other clock or from an
# asynchronous reset input.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match rst_* [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL" && [$source findITerm GCLK] eq "NULL"} {
      return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $clock}]
    }
    set inputs 0
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs != 1} {
      return 0
    }
    set net [[$source getFirstInput] getNet]
  }
  return 0
}

# Spare flops stay off the chains until a fix uses them.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm GCLK] ne "NULL"
      || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set box   [$inst getBBox]
  lappend flops [list $inst \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    $clock [first_stage $inst $clock]]
}

# ============================================================================
# Chains
# ============================================================================

# Flops of the clock with the most registers are cut into shares from west to
# east, and each chain climbs the west half of its strip and comes back down
# the east half, so it starts and ends near its pins on the south edge. The
# flops of every other clock form one segment at the head of the chain whose
# strip holds their middle, behind which a lockup latch joins the main clock.
# That chain takes fewer main flops, so all chains keep one length. No
# segment ends on the first stage of a synchronizer.
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set counts [dict create]
foreach flop $flops {
  dict incr counts [lindex $flop 3]
}
set main_clock ""
dict for {clock count} $counts {
  if {$main_clock eq "" || $count > [dict get $counts $main_clock]} {
    set main_clock $clock
  }
}

set main_flops {}
set heads [dict create]
foreach flop $flops {
  if {[lindex $flop 3] eq $main_clock} {
    lappend main_flops $flop
  } else {
    dict lappend heads [lindex $flop 3] $flop
  }
}

proc u_order {flops} {
  set middle [lindex [lsort -real -index 1 $flops] [expr {[llength $flops] / 2}] 1]
  set up   {}
  set down {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend up $flop
    } else {
      lappend down $flop
    }
  }
  return [concat [lsort -real -index 2 $up] [lsort -real -decreasing -index 2 $down]]
}

# A segment that ends on a synchronizer's first stage has its last other flop
# moved to its end. A head's end feeds the lockup latch, which is a load of
# that stage in every mode, and a tail's end feeds scan_out.
proc end_off_first_stage {segment what} {
  if {![lindex $segment end 4]} {
    return $segment
  }
  for {set i [expr {[llength $segment] - 2}]} {$i >= 0} {incr i -1} {
    if {![lindex $segment $i 4]} {
      return [concat [lreplace $segment $i $i] [list [lindex $segment $i]]]
    }
  }
  error "$what: every flop is a synchronizer's first stage"
}

set chain_width [expr {([lindex $flops end 1] - [lindex $flops 0 1]) / $scan_chain_count}]
set head_of_chain [dict create]
dict for {clock members} $heads {
  set xs [lsort -real [lmap flop $members {lindex $flop 1}]]
  set chain [expr {min($scan_chain_count - 1, int(([lindex $xs [expr {[llength $xs] / 2}]] - [lindex $flops 0 1]) / $chain_width))}]
  dict lappend head_of_chain $chain [end_off_first_stage [u_order $members] "the $clock head of chain $chain"]
}

set chains {}
set next 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set size [expr {($chain + 1) * $total / $scan_chain_count - $chain * $total / $scan_chain_count}]
  set segments {}
  if {[dict exists $head_of_chain $chain]} {
    foreach segment [dict get $head_of_chain $chain] {
      lappend segments $segment
      incr size [expr {-[llength $segment]}]
    }
  }
  set tail [u_order [lrange $main_flops $next [expr {$next + $size - 1}]]]
  incr next $size

  lappend segments [end_off_first_stage $tail "the tail of chain $chain"]
  lappend chains $segments
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster $scan_lockup_cell]
set buffer_master [$db findMaster $scan_buffer_cell]
set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %-18s %7s  %s" chain flops clocks lockups "first / last"]
set lengths {}
set chain_order [dict create]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set length  0
  set lockups 0
  set names   {}
  set clocks  {}
  foreach segment [lindex $chains $chain] {
    if {$length > 0} {
      set previous [lindex $names end]
      set source   [$block findInst $previous]
      set latch    [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D]   connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      lappend names [$latch getName]
      incr lockups
    }
    foreach flop $segment {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      lappend names [$inst getName]
      incr length
    }
    lappend clocks [lindex $segment 0 3]
  }

  # The tie that held scan_out low gives way to a buffer from the chain's end.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver  [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    set input [$old getFirstInput]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set left 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr left
      }
    }
    if {$left == 0} {
      odb::dbInst_destroy $old
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  lappend lengths $length
  dict set chain_order $chain $names
  puts $report [format "%-6d %6d %-18s %7d  %s / %s" $chain $length [join $clocks ,] $lockups \
    [lindex $names 0] [lindex $names end]]
}

set lengths [lsort -integer $lengths]
puts $report [format "\nFlops %d in %d chains, %d to %d a chain" $total $scan_chain_count [lindex $lengths 0] [lindex $lengths end]]
close $report

set chain_file [open $reports_dir/scan_order.txt w]
dict for {chain names} $chain_order {
  foreach name $names {
    puts $chain_file "$chain $name"
  }
}
close $chain_file
puts "Scan chains: $scan_chain_count, flops [lindex $lengths 0] to [lindex $lengths end] a chain"
