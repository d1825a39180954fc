# ============================================================================
# check_power.tcl
# Idle against workload standard-cell power
# ============================================================================

# Limit of the specification: idle power as a share of the workload's
set idle_limit_pct 15.0

# Both runs are priced at the typical corner, the one for power.
set corner TT

# ============================================================================
# Libraries, layout and constraints
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {[llength $files] == 0} {
      puts "FAIL idle power: no $group $flavour library at $corner"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_64x28 fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(CHECK_DB)
read_sdc constraints/pfe_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ============================================================================
# Power of each run
# ============================================================================

# Standard-cell power is the total less the memories. Every run annotates
# the same pins, so the second read replaces the first run's figures.
proc standard_cell_power {name saif} {
  read_saif -scope pfe_tb/dut $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL idle power: no annotation count for the $name run"
    exit 1
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]

  sta::redirect_string_begin
  report_power -format json -digits 6
  set report [sta::redirect_string_end]
  foreach group {Sequential Combinational Clock Macro Total} {
    set pattern [string map [list GROUP $group] {"GROUP":\s*\{[^\}]*"total":\s*([-+.0-9eE]+)}]
    if {![regexp $pattern $report -> power($group)]} {
      puts "FAIL idle power: no $group power for the $name run"
      exit 1
    }
  }
  set cells [expr {1e3 * ($power(Total) - $power(Macro))}]
  puts [format "%-8s standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), memories %.4f mW, pins annotated %.1f%%" \
    $name $cells [expr {1e3 * $power(Sequential)}] [expr {1e3 * $power(Combinational)}] \
    [expr {1e3 * $power(Clock)}] [expr {1e3 * $power(Macro)}] $share]
  return [list $cells $share]
}

puts "Database $::env(CHECK_DB), parasitics $parasitics, corner $corner, functional constraints"
lassign [standard_cell_power idle     $::env(IDLE_SAIF)]     idle     idle_share
lassign [standard_cell_power workload $::env(WORKLOAD_SAIF)] workload workload_share

# ============================================================================
# Verdict
# ============================================================================

# Pins that no simulated net reaches are priced at a default activity, so
# too many of them make the figures meaningless.
set annotation_min_pct 95.0
if {$idle_share < $annotation_min_pct || $workload_share < $annotation_min_pct} {
  puts [format "FAIL idle power: pins annotated %.1f%% (idle) and %.1f%% (workload), %.0f%% needed" \
    $idle_share $workload_share $annotation_min_pct]
  exit 1
}
if {$workload <= 0.0} {
  puts "FAIL idle power: no workload power"
  exit 1
}
set ratio [expr {100.0 * $idle / $workload}]
set ok    [expr {$ratio <= $idle_limit_pct}]
puts [format "%-4s idle power             %.2f%% of the workload's (%.4f against %.4f mW, at most %.0f%%)" \
  [expr {$ok ? "PASS" : "FAIL"}] $ratio $idle $workload $idle_limit_pct]
exit [expr {$ok ? 0 : 1}]
