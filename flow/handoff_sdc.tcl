# ============================================================================
# handoff_sdc.tcl
# Stand-alone hand-off SDC and its port slacks
# ============================================================================

# The project's constraints take their port budgets from a helper of this
# machine. This session reads them on the final layout of one corner, writes
# a copy with the clock arrivals as numbers (HANDOFF_WRITE), and records the
# slacks of the constraints it read. A second session on the written copy
# records the same figures, which check_views_sdc.py compares.

source [file join [file dirname [info script]] settings.tcl]

set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set sdc     $::env(VIEW_SDC)
set figures $::env(VIEW_FIGURES)

# ============================================================================
# Libraries of the corner and the layout
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {[llength $files] == 0} {
      error "no $group $flavour library at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro [list $acc_footprint_cell $acc_trigger_cell $pt_tag_cell $pt_footprint_cell] {
  read_liberty $lib_dir/$macro.lib
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $sdc

# ============================================================================
# Stand-alone copy
# ============================================================================

# Early and late arrival of a clock's rising edge at a register clock pin
proc rise_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+)\\s*:\\s*(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

if {[info exists ::env(HANDOFF_WRITE)]} {
  set source_file [open $sdc r]
  set lines [split [string trimright [read $source_file] \n] \n]
  close $source_file

  # Budget variables and their clocks
  set budgets {}
  foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)_outside\s+\[at_mean_arrival\s+(\w+)\]} $line -> prefix clock]} {
      dict set budgets $prefix $clock
    }
  }
  if {![dict size $budgets]} {
    error "$sdc: no port budget against the mean clock arrival"
  }

  # Reference register of each clock, as the helper chose it
  set arrivals {}
  dict for {prefix clock} $budgets {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      error "$clock: [llength $chosen] reference registers, not one"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    lassign [rise_arrival $clock $pin] early late
    set mean [mean_clock_arrival $clock]
    dict set arrivals $prefix [list $clock [get_full_name $pin] $early $late $mean]
  }

  set stepping_name [string toupper $stepping]
  set out_lines {}
  set banner 0
  foreach line $lines {
    # Banner with the copy's name
    if {[string match "# ====*" $line]} {
      incr banner
    } elseif {$banner == 1 && [regexp {^# (\S+)\.sdc$} $line -> name]} {
      set line "# [file tail $::env(HANDOFF_WRITE)]"
    } elseif {$banner == 1 && [string match "# *" $line]} {
      set line "$line, $stepping_name at $corner"
    }

    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
      # The helper's comment above the source line goes with it.
      while {[llength $out_lines] && [string match "#*" [lindex $out_lines end]]} {
        set out_lines [lrange $out_lines 0 end-1]
      }
      lappend out_lines \
        "# Port budgets count from the mean clock arrival at the registers. This copy" \
        "# takes the arrival at the register nearest the mean of each clock on the" \
        "# $stepping_name layout at $corner, early for minimum and late for maximum delays," \
        "# and refers the budgets to the clock edge at the port." \
        "set_propagated_clock \[all_clocks\]"
      dict for {prefix values} $arrivals {
        lassign $values clock pin early late mean
        lappend out_lines "" \
          "# $clock, mean arrival [format %.1f $mean] ps, reference register $pin" \
          [format "set %-22s %10.4f" ${prefix}_arrival_early $early] \
          [format "set %-22s %10.4f" ${prefix}_arrival_late $late]
      }
      continue
    }
    if {[regexp {^\s*set\s+\w+_outside\s+\[at_mean_arrival} $line]} {
      continue
    }

    # Port delays against the clock edge
    if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)_outside\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
           -> indent kind prefix side budget targets]} {
      if {![dict exists $arrivals $prefix]} {
        error "$sdc: ${prefix}_outside has no clock"
      }
      set clock [lindex [dict get $arrivals $prefix] 0]
      set edge  [expr {$side eq "max" ? "late" : "early"}]
      set sign  [expr {$kind eq "input" ? "+" : "-"}]
      set line "${indent}set_${kind}_delay -clock $clock -$side \[expr {$budget $sign \$${prefix}_arrival_$edge}\] $targets"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|/opt/signoff} $line]} {
      error "$sdc: no stand-alone form for: $line"
    }
    lappend out_lines $line
  }

  # Collapse the blank lines that the removed lines leave
  set text [regsub -all {\n{3,}} [join $out_lines \n] "\n\n"]
  set out [open $::env(HANDOFF_WRITE) w]
  puts $out "# Generated by make views (flow/handoff_sdc.tcl) from $sdc"
  puts $out $text
  close $out
}

# ============================================================================
# Figures
# ============================================================================

# Worst slacks, then the worst slack through each port but the clocks, in ps
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set out [open $figures w]
foreach side {max min} {
  puts $out [format "worst\t%s\t%.4f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

set slacks {max {} min {}}
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]] {
  if {$port in $clock_ports} {
    continue
  }
  foreach side {max min} {
    set slack [get_property [get_ports $port] slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      puts $out "port\t$port\t$side\tnone\t-"
    } else {
      dict lappend slacks $side [list $slack $port]
    }
  }
}

# The few worst ports of each side with the register at the other end. A port
# that no path starts or ends at (an unread input, a constant) still has a
# slack property, from its arrival alone, and is written as untimed.
foreach side {max min} {
  set named 0
  foreach entry [lsort -real -index 0 [dict get $slacks $side]] {
    lassign $entry slack port
    set far -
    if {$named < 5} {
      set object [get_ports $port]
      if {[get_property $object direction] eq "input"} {
        set ends [find_timing_paths -from $object -path_delay $side -sort_by_slack]
        set point endpoint
      } else {
        set ends [find_timing_paths -to $object -path_delay $side -sort_by_slack]
        set point startpoint
      }
      if {![llength $ends]} {
        puts $out "port\t$port\t$side\tnone\t-"
        continue
      }
      set far [get_full_name [get_property [lindex $ends 0] $point]]
      incr named
    }
    puts $out [format "port\t%s\t%s\t%.4f\t%s" $port $side $slack $far]
  }
}
close $out
puts "figures of $mode at $corner in $figures"
