# ============================================================================
# setup.tcl
# Design files and settings for every layout step
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set design      $::env(DESIGN_NAME)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Slow and fast corners, each with its own cell libraries
proc read_corner_libraries {} {
  define_corners {*}$::corners
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FILES_FAST) {
    read_liberty -corner fast $lib
  }
}

proc write_stage {name} {
  write_db  $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Regions from west to east, found from the macro columns
proc regions {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set bank_x [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp $::bank_pattern [$inst getName] -> bank]} {
      set box [$inst getBBox]
      dict lappend bank_x $bank [um [$box xMin]] [um [$box xMax]]
    }
  }
  foreach bank {0 1} {
    set xs [lsort -real [dict get $bank_x $bank]]
    set x0($bank) [lindex $xs 0]
    set x1($bank) [lindex $xs end]
  }
  return [dict create \
    west   [list [um [$core xMin]] $x0(0)] \
    bank0  [list $x0(0) $x1(0)] \
    centre [list $x1(0) $x0(1)] \
    bank1  [list $x0(1) [um [$core xMax]]]]
}

# Worst slack and total negative slack at one corner, in ps
proc corner_slack {corner delay} {
  set worst ""
  set total 0.0
  foreach limit {{-group_path_count 1} {-group_path_count 200000 -slack_max 0}} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner \
      -endpoint_path_count 1 -format end -digits 2 {*}$limit]
    foreach line [split $text \n] {
      if {![regexp {^\S+ \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> slack]} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {[llength $limit] > 2} {
        set total [expr {$total + $slack}]
      }
    }
  }
  return [list $worst $total]
}

# Slack, clock latency and skew at every corner, to the log and a report
proc report_stage_timing {stage} {
  set report [open $::reports_dir/${stage}_timing.rpt w]
  foreach corner $::corners {
    lassign [corner_slack $corner max] setup_wns setup_tns
    lassign [corner_slack $corner min] hold_wns hold_tns
    set lines [list [format "%-5s setup WNS %8s ps  TNS %10.1f ps  hold WNS %8s ps  TNS %9.1f ps" \
      $corner $setup_wns $setup_tns $hold_wns $hold_tns]]
    with_output_to_variable latency [list report_clock_latency -scenes $corner -digits 1]
    with_output_to_variable skew [list report_clock_skew -scenes $corner -digits 1]
    lappend lines $latency $skew
    foreach channel [list stdout $report] {
      puts $channel [join $lines \n]
    }
  }
  close $report
}

# Hold repair at SS and FF, with the scan enable timed
# The functional constraints hold scan_en at 0, so its tree reaches the scan
# flops and clock gates untimed. For the repair it is freed and given the
# earliest arrival of its shift budget, so that hold holds in shift as well.
proc repair_hold {margin} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set_input_delay {*}[at_mean_arrival clk_llc] -min 0.0 $scan_enable
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_delay_cells
  set_case_analysis 0 $scan_enable
}
