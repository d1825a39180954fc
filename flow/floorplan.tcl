# ============================================================================
# floorplan.tcl
# Outline, regions and macro columns of pfe
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Design
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design

# Settings of the layout tool that its stock commands lack; the block keeps
# them for every later stage
if {[info exists ::env(PNR_TOOL_SETTINGS)]} {
  source $::env(PNR_TOOL_SETTINGS)
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Layout buffers of the netlist
# ============================================================================

# remove_buffers strips every buffer, the clock tree too, when it is given
# none, so it is called only with a list that was found.
if {$netlist_is_layout} {
  set removed [dict create]
  set names {}
  foreach inst [$block getInsts] {
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      continue
    }
    foreach pattern $layout_buffers {
      if {[string match $pattern [$inst getName]]} {
        dict incr removed $pattern
        lappend names [$inst getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "the netlist holds no layout buffers to remove"
  }
  remove_buffers [get_cells $names]
  set left {}
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      lappend left $name
    }
  }
  set report [open $reports_dir/removed_buffers.rpt w]
  foreach channel [list stdout $report] {
    dict for {pattern count} $removed {
      puts $channel [format "Removed %-24s %6d" $pattern $count]
    }
    puts $channel [format "Removed in all %17d, left in place %d" [expr {[llength $names] - [llength $left]}] [llength $left]]
  }
  close $report
  if {[llength $left] > 0} {
    error "[llength $left] layout buffers stayed, such as [lindex $left 0]"
  }
}

# ============================================================================
# Cell area and macros by role
# ============================================================================

# A cell belongs to a bank's channels, to the west region or to the centre by
# its instance name. Synthesis keeps names only on registers, clock gates and
# macros, so every other cell takes the region of the nearest named cell along
# its nets, searched breadth first and leaving out clocks and wide nets.
set west_pattern "([join $west_units |])\[._/\]"
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $bank_pattern $name]} {
    set region_of($inst) bank
  } elseif {[regexp $west_pattern $name]} {
    set region_of($inst) west
  } elseif {[string first . $name] >= 0 || [[$inst getMaster] isBlock]} {
    set region_of($inst) centre
  } else {
    continue
  }
  lappend queue $inst
}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![info exists region_of($neighbour)]} {
        set region_of($neighbour) $region_of($inst)
        lappend queue $neighbour
      }
    }
  }
}

# Each flop counts with the area of its scan twin, which replaces it after the
# floorplan.
set cell_area    0.0
set macro_area   0.0
set macro_inputs [dict create west 0 bank 0 centre 0]
set acc_macros   {}
set bank_macros  [dict create 0 {} 1 {}]
set logic_area   [dict create west 0.0 bank 0.0 centre 0.0]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]

  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        dict incr macro_inputs $region_of($inst)
      }
    }
    if {[regexp $bank_pattern $name -> bank]} {
      dict lappend bank_macros $bank $inst
    } elseif {[$master getName] in [list $acc_footprint_cell $acc_trigger_cell]} {
      lappend acc_macros $inst
    } else {
      error "macro $name ([$master getName]) has no place in the floorplan"
    }
    continue
  }

  if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavour]
      && [dict exists $scan_flop_map $base]} {
    set twin [$db findMaster [dict get $scan_flop_map $base]_$flavour]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
  set region [expr {[info exists region_of($inst)] ? $region_of($inst) : "centre"}]
  dict set logic_area $region [expr {[dict get $logic_area $region] + $area}]
}
# Each region's logic grows by the repair share and takes the hold buffers of
# the macro inputs that face it.
set hold_master  [$db findMaster $hold_buffer_cell]
set hold_buffer  [expr {$hold_buffers * [um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
set netlist_area $cell_area
set hold_area    0.0
dict for {region area} $logic_area {
  set hold [expr {[dict get $macro_inputs $region] * $hold_buffer}]
  set hold_area [expr {$hold_area + $hold}]
  dict set logic_area $region [expr {$area * (1.0 + $repair_growth) + $hold}]
}
set cell_area [expr {$netlist_area * (1.0 + $repair_growth) + $hold_area}]

# ============================================================================
# Macro columns
# ============================================================================

proc by_role {instances cell} {
  set picked [dict create]
  foreach inst $instances {
    if {[[$inst getMaster] getName] eq $cell} {
      dict set picked [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $picked]] {
    lappend ordered [dict get $picked $name]
  }
  return $ordered
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

proc column {macros orient} {
  set width  0.0
  set height 0.0
  foreach inst $macros {
    set width  [expr {max($width, [macro_width $inst])}]
    set height [expr {$height + [macro_height $inst]}]
  }
  set height [expr {$height + ([llength $macros] - 1) * $::macro_stack_gap}]
  return [dict create macros $macros orient $orient width $width height $height]
}

# Accumulation column: footprint and trigger macro of each index together,
# pins facing west toward the table logic
set acc_footprints [by_role $acc_macros $acc_footprint_cell]
set acc_triggers   [by_role $acc_macros $acc_trigger_cell]
if {[llength $acc_footprints] != [llength $acc_triggers] || [llength $acc_footprints] == 0} {
  error "accumulation macros: [llength $acc_footprints] footprint, [llength $acc_triggers] trigger"
}
set acc_order {}
foreach footprint $acc_footprints trigger $acc_triggers {
  lappend acc_order $footprint $trigger
}
set acc_column [column $acc_order R0]

# Bank columns: tags of ways 0-7 and 8-15 at the two outer columns, footprints
# in between, so a pair is a tag and a footprint column or two footprint
# columns and the tag columns never stand side by side. Bank 1 mirrors bank 0.
set bank_columns {}
foreach bank {0 1} {
  set tags       [by_role [dict get $bank_macros $bank] $pt_tag_cell]
  set footprints [by_role [dict get $bank_macros $bank] $pt_footprint_cell]
  if {[llength $tags] != 8 || [llength $footprints] != 8} {
    error "bank $bank: [llength $tags] tag and [llength $footprints] footprint macros, 8 and 8 planned"
  }
  set slots [list \
    [lrange $tags 0 3] [lrange $footprints 0 1] [lrange $footprints 2 3] \
    [lrange $footprints 4 5] [lrange $footprints 6 7] [lrange $tags 4 7]]
  if {$bank == 1} {
    set slots [lreverse $slots]
  }
  set columns {}
  foreach macros $slots orient {MY R0 MY R0 MY R0} {
    lappend columns [column $macros $orient]
  }
  dict set bank_columns $bank $columns
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}


# ============================================================================
# Outline
# ============================================================================

# Every column fills the core height, macros flush north and a hard blockage
# below, so each row is cut into the same pieces: the west region, three
# channels per bank and the centre. Each piece ends in a tap on both sides.
set all_columns [concat [list $acc_column] [dict get $bank_columns 0] [dict get $bank_columns 1]]
set column_width 0.0
foreach col $all_columns {
  set column_width [expr {$column_width + [dict get $col width]}]
}
set row_pieces [expr {2 + 2 * 3}]
set tap_master [$db findMaster $tap_cell]
set tap_area   [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set target     [expr {$core_utilization / 100.0}]

proc free_area {width height} {
  set free [expr {$width * $height - $::macro_area}]
  foreach col $::all_columns {
    if {$col eq $::acc_column && $::rows_below_acc} {
      continue
    }
    set free [expr {$free - [dict get $col width] * ($height - [dict get $col height])}]
  }
  return $free
}

proc tap_estimate {width height} {
  set rows  [expr {$height / $::row_height}]
  set taps  [expr {$rows * $::row_pieces * 2 + [free_area $width $height] / $::row_height / (2 * $::tap_distance)}]
  return [expr {$taps * $::tap_area}]
}

proc width_for {height} {
  set width [expr {2 * $height}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set needed [expr {($::cell_area + [tap_estimate $width $height]) / $::target}]
    set blocked [expr {$width * $height - [free_area $width $height]}]
    set width [expr {($needed + $blocked) / $height}]
  }
  return $width
}

set tallest 0.0
foreach col $all_columns {
  set tallest [expr {max($tallest, [dict get $col height])}]
}
set core_height [snap_up [expr {max($core_height_min, $tallest, sqrt(($cell_area / $target + $macro_area) / $core_aspect_aim))}] $core_height_step]
set core_width  [width_for $core_height]
while {$core_width / $core_height > $core_aspect_max} {
  set core_height [expr {$core_height + $core_height_step}]
  set core_width  [width_for $core_height]
}
while {$core_width / $core_height < $core_aspect_min && $core_height - $core_height_step >= max($core_height_min, $tallest)} {
  set core_height [expr {$core_height - $core_height_step}]
  set core_width  [width_for $core_height]
}
if {$core_width / $core_height < $core_aspect_min} {
  puts "WARNING: the netlist fills less than the least aspect ratio at [format %.1f $core_utilization]%, so the core is widened to it"
  set core_width [expr {$core_aspect_min * $core_height}]
}
set sized_width  $core_width
set sized_height $core_height

if {[dict exists $die_outlines $stepping]} {
  lassign [dict get $die_outlines $stepping] die_width die_height
  set core_width  [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
}

# ============================================================================
# Regions
# ============================================================================

# The width that the macro columns leave goes to the west region, the six
# channels and the centre in proportion to their logic, so that all three
# stand at one density. Every macro edge that faces a row takes a halo.
set channels    6
set halo_width  [expr {(1 + 2 * $channels + 2) * $macro_row_halo + 4 * $macro_column_gap}]
set logic_width [expr {$core_width - $column_width - $halo_width}]
if {$logic_width <= 0} {
  error "core width [format %.2f $core_width] um leaves no room beside the macro columns"
}
set total_logic   [expr {[dict get $logic_area west] + [dict get $logic_area bank] + [dict get $logic_area centre]}]
set channel_width [expr {$logic_width * [dict get $logic_area bank] / $total_logic / $channels + 2 * $macro_row_halo}]
set west_logic    [expr {$logic_width * [dict get $logic_area west] / $total_logic}]
set widths_of     [dict create 0 [lrepeat 3 $channel_width] 1 [lrepeat 3 $channel_width]]

# A stepping laid out after A0 shares the logic width in proportion to the
# cells that each row piece is expected to hold, so that every piece lands at
# one density.
if {[dict exists $piece_logic $stepping]} {
  set pieces   [dict get $piece_logic $stepping]
  set measured [::tcl::mathop::+ {*}$pieces]
  set widths   [lmap area $pieces {expr {$logic_width * $area / $measured + 2 * $macro_row_halo}}]
  set west_logic [expr {$logic_width * [lindex $pieces 0] / $measured}]
  set widths_of  [dict create 0 [lrange $widths 1 3] 1 [lrange $widths 5 7]]
}

# Offsets of the six columns in a bank, a channel inside each pair
set offsets_of  [dict create]
set bank_widths [dict create]
foreach bank {0 1} {
  set offsets {}
  set offset 0.0
  foreach slot {0 1 2 3 4 5} {
    set width [dict get [lindex [dict get $bank_columns 0] $slot] width]
    lappend offsets $offset
    set offset [expr {$offset + $width + ($slot % 2 == 0 ? [lindex [dict get $widths_of $bank] [expr {$slot / 2}]] : $macro_column_gap)}]
    set offset [snap_up $offset $site_width]
  }
  dict set offsets_of $bank $offsets
  dict set bank_widths $bank [expr {[lindex $offsets 5] + [dict get [lindex [dict get $bank_columns 0] 5] width]}]
}
set bank_offsets [dict get $offsets_of 0]
set bank_width   [dict get $bank_widths 0]
set bank1_width  [dict get $bank_widths 1]

set core_x0     $core_margin
set core_y0     $core_margin
set west_width  [snap_up [expr {[dict get $acc_column width] + $macro_row_halo + $west_logic}] $site_width]
set bank0_x0    [expr {$core_x0 + $west_width}]
set bank1_x0    [snap_down [expr {$core_x0 + $core_width - $bank1_width}] $site_width]
set centre_width [expr {$bank1_x0 - $bank0_x0 - $bank_width}]
set core_x1     [snap_up [expr {$bank1_x0 + $bank1_width}] $site_width]
set core_y1     [expr {$core_y0 + $core_height}]
set core_width  [expr {$core_x1 - $core_x0}]

set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)

# ============================================================================
# Macro placement
# ============================================================================

# Each column is stacked down from the north edge of the core, every macro on
# the M4 track grid so that its pins sit on tracks, and the rest of the column
# down to the south edge is a hard placement blockage.
proc place_column {col x_east_or_west align {blocked 1}} {
  set y [expr {$::core_y1 + $::macro_stack_gap}]
  foreach inst [dict get $col macros] {
    set y [snap_down [expr {$y - $::macro_stack_gap - [macro_height $inst]}] $::macro_grid_y]
    if {$align eq "east"} {
      set x [expr {$x_east_or_west - [macro_width $inst]}]
    } else {
      set x $x_east_or_west
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $col orient] -exact
  }
  set x0 [expr {$align eq "east" ? $x_east_or_west - [dict get $col width] : $x_east_or_west}]
  set x1 [expr {$x0 + [dict get $col width]}]
  if {$blocked && $y - $::core_y0 > $::row_height} {
    create_blockage -region [list $x0 $::core_y0 $x1 $y]
  }
  return [list $x0 $x1]
}

place_column $acc_column $bank0_x0 east [expr {!$rows_below_acc}]
foreach bank {0 1} x0 [list $bank0_x0 $bank1_x0] {
  foreach col [dict get $bank_columns $bank] offset [dict get $offsets_of $bank] {
    place_column $col [expr {$x0 + $offset}] west
  }
}

# ============================================================================
# Rows
# ============================================================================

# Rows are cut around the macros and under every hard blockage, so no row piece
# lies where no cell may stand.
cut_rows -halo_width_x $macro_row_halo -halo_width_y $row_height

proc cut_rows_under {box} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] >= [$box yMax] || [$bbox yMax] <= [$box yMin]
        || [$bbox xMin] >= [$box xMax] || [$bbox xMax] <= [$box xMin]} {
      continue
    }
    set site    [$row getSite]
    set step    [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set x0      [$bbox xMin]
    set x1      [$bbox xMax]
    set y       [$bbox yMin]
    odb::dbRow_destroy $row
    set left [expr {($x1 < [$box xMin] ? $x1 : [$box xMin]) - $x0}]
    if {$left >= $step} {
      odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL [expr {$left / $step}] $step
    }
    set start [expr {$x0 + int(ceil(double([$box xMax] - $x0) / $step)) * $step}]
    if {$x1 - $start >= $step} {
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL [expr {($x1 - $start) / $step}] $step
    }
  }
}

foreach blockage [$block getBlockages] {
  cut_rows_under [$blockage getBBox]
}

# ============================================================================
# Report
# ============================================================================

set free [free_area $core_width $core_height]
set taps [tap_estimate $core_width $core_height]
set report [open $reports_dir/floorplan.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "Die                %8.3f x %7.3f um" $die_x1 $die_y1]
  puts $channel [format "Core               %8.3f x %7.3f um  aspect %.2f" $core_width $core_height [expr {$core_width / $core_height}]]
  puts $channel [format "Core sized by area %8.3f x %7.3f um" $sized_width $sized_height]
  puts $channel [format "Netlist with scan  %10.1f um2" $netlist_area]
  puts $channel [format "Repair and tree    %10.1f um2" [expr {$netlist_area * $repair_growth}]]
  puts $channel [format "Hold buffers       %10.1f um2" $hold_area]
  puts $channel [format "Taps, estimate     %10.1f um2" $taps]
  puts $channel [format "Macros             %10.1f um2" $macro_area]
  puts $channel [format "Free core          %10.1f um2" $free]
  puts $channel [format "Utilization        %10.2f %%" [expr {100.0 * ($cell_area + $taps) / $free}]]
  puts $channel [format "Region west        %8.3f um" $west_width]
  puts $channel [format "Region bank 0      %8.3f um" $bank_width]
  foreach bank {0 1} {
    set offsets [dict get $offsets_of $bank]
    set gaps {}
    foreach slot {0 2 4} {
      lappend gaps [format %.3f [expr {[lindex $offsets [expr {$slot + 1}]] - [lindex $offsets $slot]
        - [dict get [lindex [dict get $bank_columns $bank] $slot] width]}]]
    }
    if {$bank == 0} {
      if {[llength [lsort -unique $gaps]] == 1} {
        puts $channel [format "Channels           %8.3f um" [lindex $gaps 0]]
      } else {
        puts $channel "Channels of bank 0 [join $gaps {, }] um"
      }
      puts $channel [format "Region centre      %8.3f um" $centre_width]
      puts $channel [format "Region bank 1      %8.3f um" $bank1_width]
    } elseif {[llength [lsort -unique $gaps]] > 1} {
      puts $channel "Channels of bank 1 [join $gaps {, }] um"
    }
  }
  if {$strip_share > 0} {
    puts $channel [format "East strip         %8.3f um" [expr {$strip_share * $core_width}]]
  }
  puts $channel [format "Logic west        %10.1f um2" [dict get $logic_area west]]
  puts $channel [format "Logic channels    %10.1f um2" [dict get $logic_area bank]]
  puts $channel [format "Logic centre      %10.1f um2" [dict get $logic_area centre]]
}
close $report

write_stage floorplan
