# ============================================================================
# check_insertion.tcl
# Insertion delay of clk_llc at one corner and mode
# ============================================================================

# Limit of the specification, in ps. A planted-fault case may tighten it.
set insertion_limit_ps 380.0
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)

# ============================================================================
# Libraries, layout and constraints
# ============================================================================

# Standard cells of the corner in every flavour, then the memories, whose
# only timing view is typical
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {[llength $files] == 0} {
      puts "FAIL insertion delay $mode $corner: no $group $flavour library"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_64x28 fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(CHECK_DB)
read_sdc constraints/pfe_${mode}.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics of the routed layout where the flow wrote them, else estimated
# from placement
set spef [file rootname $::env(CHECK_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ============================================================================
# Arrival at every clock pin
# ============================================================================

# The arrival of the rising clock edge at each register and memory clock pin
# of clk_llc, late and early, with the constraints' derates
set pins [all_registers -clock clk_llc -clock_pins]
set latest   -1.0
set earliest 1e9
set worst    ""
set over     0
set missing  0
foreach pin $pins {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
    incr missing
    continue
  }
  if {$late > $latest} {
    set latest $late
    set worst  [get_full_name $pin]
  }
  set earliest [expr {min($earliest, $early)}]
  if {$late > $insertion_limit_ps} {
    incr over
  }
}

# ============================================================================
# Verdict
# ============================================================================

set name "insertion delay $mode [string toupper $corner]"
puts [format "Database %s, parasitics %s" $::env(CHECK_DB) $parasitics]
if {[llength $pins] == 0 || $missing} {
  puts [format "FAIL %-26s %d clock pins, %d without an arrival" $name [llength $pins] $missing]
  exit 1
}
set ok [expr {$over == 0}]
puts [format "%-4s %-26s %.1f ps latest at %s, %.1f ps earliest, %d of %d clock pins over %.0f ps" \
  [expr {$ok ? "PASS" : "FAIL"}] $name $latest $worst $earliest $over [llength $pins] $insertion_limit_ps]
exit [expr {$ok ? 0 : 1}]
