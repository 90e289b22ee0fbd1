set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set out_dir build/flow/views
file mkdir $out_dir
read_db build/flow/final/$design.odb

# One corner a session
# With both corners loaded, the fast model would take the slow clock-to-output.
if {$corner eq "slow"} {
  set libs [concat $::env(LIB_CELL_FILES) $::env(LIB_MACRO_FILES) $::env(REPAIR_SLVT_SLOW_FILES)]
} else {
  set libs [concat $::env(CTS_FAST_CELL_FILES) $::env(CTS_FAST_MACRO_FILES) $::env(REPAIR_SLVT_FAST_FILES)]
}
foreach lib $libs {
  read_liberty $lib
}

# The port drivers stay out of the model, since they would be counted into
# every arc of it, so the model reads a run-time copy of the constraints
# without set_driving_cell.
set sdc_in [open $::env(FUNC_SDC)]
set sdc_out [open $out_dir/func_$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $out_dir/func_$corner.sdc
read_spef build/flow/final/$design.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
