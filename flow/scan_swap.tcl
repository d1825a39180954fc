# ============================================================================
# scan_swap.tcl
# Plain flip-flops replaced by their scan twins
# ============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [$block findNet scan_en]

# ============================================================================
# Flip-flops
# ============================================================================

# The twin has the pins of the plain flop and the scan pins SE and SI, so the
# instance is made anew under the same name and takes over every connection.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavour]
      || ![dict exists $scan_flop_map $base]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $base]_$flavour]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ============================================================================
# Clock gate test enables
# ============================================================================

# Gates that synthesis added below the unit gates have their test enable tied
# off. In shift every gate must pass the clock, so each takes scan_en.
set retied 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {$test_enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Check
# ============================================================================

# Every register is now a scan flop or a clock gate.
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
if {[llength $unscanned] > 0} {
  error "[llength $unscanned] registers without a scan twin, such as [lindex $unscanned 0]"
}
puts "Scan flops swapped in: $swapped, clock gate test enables joined to scan_en: $retied"
