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

# Late and early arrival of both edges at each register and memory clock pin
# of clk_llc, with the constraints' derates, each counted from the same edge
# at the clock port
set clock_port [get_ports clk_llc]
foreach edge {rise fall} {
  set source($edge) [get_property $clock_port arrival_max_$edge]
  if {![string is double -strict $source($edge)]} {
    puts "FAIL insertion delay $mode $corner: no $edge arrival at the clk_llc port"
    exit 1
  }
}
set pins [all_registers -clock clk_llc -clock_pins]
set missing 0
foreach edge {rise fall} {
  set latest($edge)   -1.0
  set earliest($edge) 1e9
  set last_pin($edge)  ""
  set first_pin($edge) ""
  set over($edge)     0
  set over_kinds($edge) [dict create]
}
foreach pin $pins {
  foreach edge {rise fall} {
    set late  [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
      incr missing
      continue
    }
    set late  [expr {$late - $source($edge)}]
    set early [expr {$early - $source($edge)}]
    if {$late > $latest($edge)} {
      set latest($edge)   $late
      set last_pin($edge) [get_full_name $pin]
    }
    if {$early < $earliest($edge)} {
      set earliest($edge)  $early
      set first_pin($edge) [get_full_name $pin]
    }
    if {$late > $insertion_limit_ps} {
      incr over($edge)
      set inst [get_cells -of_objects $pin]
      dict incr over_kinds($edge) "[get_property [get_lib_cells -of_objects $inst] name]/[get_property $pin lib_pin_name]"
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

# The limit applies to the rising edge, the one on which every flop, clock
# gate and memory of clk_llc samples. The falling edge is printed and not
# judged.
set name "insertion delay $mode [string toupper $corner]"
puts [format "Database %s, parasitics %s" $::env(CHECK_DB) $parasitics]
if {[llength $pins] == 0 || $missing} {
  puts [format "FAIL %-26s %d clock pins, %d arrivals missing" $name [llength $pins] $missing]
  exit 1
}

puts [format "%-5s %-9s %8s  %s" Edge Arrival ps Pin]
foreach edge {rise fall} {
  puts [format "%-5s %-9s %8.1f  %s" $edge latest $latest($edge) $last_pin($edge)]
  puts [format "%-5s %-9s %8.1f  %s" $edge earliest $earliest($edge) $first_pin($edge)]
}

# Pins over the limit on each edge, counted by cell and pin
foreach edge {rise fall} {
  dict for {kind count} $over_kinds($edge) {
    puts [format "%-5s over %.0f ps  %5d  %s" $edge $insertion_limit_ps $count $kind]
  }
}

set ok [expr {$over(rise) == 0}]
puts [format "%-4s %-26s %.1f ps latest at %s, %.1f ps earliest, %d of %d clock pins over %.0f ps on the rising edge, falling edge %.1f ps latest, %.1f ps earliest, %d pins over, not judged" \
  [expr {$ok ? "PASS" : "FAIL"}] $name $latest(rise) $last_pin(rise) $earliest(rise) $over(rise) [llength $pins] \
  $insertion_limit_ps $latest(fall) $earliest(fall) $over(fall)]
exit [expr {$ok ? 0 : 1}]
