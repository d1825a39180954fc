# ============================================================================
# views.tcl
# LEF abstract and one corner's timing model
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set views_dir   $::env(VIEWS_DIR)
set corner      $::env(VIEW_CORNER)
file mkdir $views_dir

# ============================================================================
# Libraries of the corner
# ============================================================================

# One corner a session. With several corners loaded, a model took the slow
# corner's clock-to-output into the fast view.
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

read_db $results_dir/final.odb

# ============================================================================
# Constraints without port drivers
# ============================================================================

# The functional constraints drive every input through a BUFx2, and a model
# would carry that cell's delay in each arc into the parent's timing. The
# copy that the model is written from leaves those lines out.
set name [string tolower $corner]
file mkdir $views_dir/work
set sdc_in  [open $::env(SDC_FILE) r]
set sdc_out [open $views_dir/work/pfe_func_$name.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $views_dir/work/pfe_func_$name.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $results_dir/final.spef

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name pfe_$name -cell_name $::env(DESIGN_NAME) $views_dir/pfe_$name.lib

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/pfe.lef
}
