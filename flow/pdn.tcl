# ============================================================================
# pdn.tcl
# Taps and the power grid from the rails to M9
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/pins.odb

set block [ord::get_db_block]

# ============================================================================
# Taps
# ============================================================================

# The tap also ends every row piece, so a channel between two macro columns
# holds a tap at both ends of each of its rows.
tapcell \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -distance       $tap_distance \
  -halo_width_x   $macro_row_halo \
  -halo_width_y   $row_height

# A row piece that got no tap, such as a short one beside a macro, is closed
# to placement.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    create_blockage -region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    incr untapped
  }
}
puts "Row pieces without a tap, blocked: $untapped"

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M5 and M7 run north-south and M6 east-west. Over the macro columns M6 is the
# only signal layer that crosses a bank from west to east, so its straps are
# spread to 10.8 um and take under 7% of its tracks there. M7 brings M8 down at
# the same pitch. M8 and M9 carry no signals, and their straps are dense so
# that each bump pad covers two or more straps of its net. M8 has the largest
# width the layer allows, since it carries the east edge's current from the
# last VDD bump column, about 40 um away.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Macro grid
# ============================================================================

# Every macro has its supply pins as M4 straps across its width. The core's M5
# straps pass over the bank macros and drop onto them.
set acc_cells [list $acc_footprint_cell $acc_trigger_cell]
set macro_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni [concat $macro_cells $acc_cells]} {
    lappend macro_cells [$master getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells
add_pdn_connect -grid macros -layers {M4 M5}

# The accumulation macros draw several times the density of a bank macro, so
# they get M5 and M6 straps of their own, dense enough that every M4 pin strap
# meets many M5 straps and every M5 strap meets M6 within a few um. A trigger
# macro is wider than the M7 pitch and always has both nets above it. A
# footprint macro is not, so it also gets M7 straps, tall enough to meet M8.
# These M6 straps take about a third of the M6 tracks over the column, which
# A0 crosses with about 400 wires of some 1,600 tracks.
foreach {grid cell layers} [list \
  acc_trigger   $acc_trigger_cell   {M5 M6} \
  acc_footprint $acc_footprint_cell {M5 M6 M7}] {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cell
  foreach layer $layers {
    lassign [set ${grid}_[string tolower $layer]] width pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
}
add_pdn_connect -grid acc_footprint -layers {M7 M8}

pdngen

# ============================================================================
# Checks
# ============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage pdn
