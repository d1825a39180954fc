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
