# ============================================================================
# synth.tcl
# gatesyn script: pfe at the slow corner
# ============================================================================

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeregfile_64x64 fakeram7_64x28 fakeram_256x64 fakeram_256x128}

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells at SS, 0.63 V, 100 C; LVT and RVT ahead of SLVT
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Memories last; they have a typical view only
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# Wires from the technology and cell abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# The weak xp cells are barred as in the platform. Flip-flops are limited to
# DFFHQN (rising) and DFFLQN (falling), whose scan twins SDFH and SDFL replace
# them after the floorplan. DFFHQx4, DFFLQx4, DFFASRHQNx1 and the latches have
# no scan twin. Only ICGx1 gates clocks; the layout resizes it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# A higher leakage price keeps SLVT to the paths that need it.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set boxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$argv

# The region tags (192 x 36 bits) are flip-flops by design.
set_memory_limit 16384

# Registers pair by name with the RTL for the sign-off check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit gates stay as instantiated; leaf gates are inferred below them.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# A run for the cell count by unit keeps the module borders, so the unit
# names stay on the cells; logic is not optimised across them.
set units $::env(SYNTH_UNITS)
if {$units} {
  set_keep_hierarchy -all
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Sign-off counts port budgets from the registers' mean clock arrival. The
# estimate counts them from the clock source unless the clock has a latency,
# so an ideal latency is given; it moves registers and ports alike, and the
# tree behind the clock gates is still estimated.
set_clock_latency 200 [all_clocks]

# ----------------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------------

# Names behind a kept border take a slash, so the crossing exceptions of the
# SDC match nothing in this run; the asynchronous clock group stands in for
# them, as the run writes no netlist.
if {$units} {
  set_clock_groups -asynchronous -group clk_llc -group clk_cfg
  synthesize
  report_results > $out/units/results.txt
  report_cell_usage > $out/units/cells.txt
  set counts [dict create]
  foreach cell [get_cells *] {
    set unit [lindex [split [get_full_name $cell] /.] 0]
    if {![string match u_* $unit]} {
      set unit (top)
    }
    dict incr counts $unit
  }
  set report [open $out/units/units.txt w]
  foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-20s %8d" $unit [dict get $counts $unit]]
  }
  close $report
  exit 0
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference_findings.txt $out/reference.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
report_checks -path_count 40 > $out/timing.txt

# Worst path into each unit, by the first level of instance names. These
# time the netlist as written, with ideal clocks and without the buffer trees
# that are left to layout, so nets of high fan-out weigh more here than in
# the estimate that the netlist was built for (estimate.txt).
set unit_names {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set dot [string first . $name]
  if {$dot > 0} {
    dict set unit_names [string range $name 0 [expr {$dot - 1}]] 1
  }
}
file delete -force $out/timing_units.txt
foreach unit [lsort [dict keys $unit_names]] {
  report_checks -to [get_cells $unit.*] >> $out/timing_units.txt
}

# Cell mix: flip-flops, clock gates, memories and threshold flavours
set mix [dict create total 0 flops 0 gates 0 memories 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $memories} {
    dict incr mix memories
    continue
  }
  dict incr mix total
  switch -glob $master {
    DFF* { dict incr mix flops }
    ICG* { dict incr mix gates }
  }
  switch -glob $master {
    *_ASAP7_75t_L  { dict incr mix LVT }
    *_ASAP7_75t_R  { dict incr mix RVT }
    *_ASAP7_75t_SL { dict incr mix SLVT }
  }
}
set report [open $out/mix.txt w]
dict for {key value} $mix {
  puts $report [format "%-10s %8d" $key $value]
}
puts $report [format "%-10s %8.1f" slvt_pct [expr {100.0 * [dict get $mix SLVT] / [dict get $mix total]}]]
close $report
