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

# Hand-off constraints
# The chip has no /opt/signoff/sdc.tcl, so each mode's constraints are read
# here on the routed layout and written out with the port budgets' reference
# register resolved. The SPEF comes first, because the reference register is
# chosen when the constraints are read. One session holds one constraint set,
# so each mode gets a slow-corner session of its own.
if {[info exists ::env(VIEW_SDC)]} {
  read_spef build/flow/final/$design.spef
  set mode [file rootname [file tail $::env(VIEW_SDC)]]

  # Clock gates in shift
  # OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
  # which would leave every register behind a gate without a clock in shift
  # and out of the mean arrival that the port budgets count from. The gates'
  # SE pins are held at 0 instead. With ENA free the gate then passes the clock
  # with the same delay, and the handed-off constraints keep the setting so
  # that the chip times those registers as well.
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == SE"]
  if {$mode eq "shift" && [llength $gate_enables]} {
    set_case_analysis 0 $gate_enables
  }

  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set sdc $out_dir/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc

  # write_sdc names each library cell with the library it was found in. The
  # sensor's library is named by corner, so the library is left open to let
  # the derates find the sensor at the fast corner too.
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  exit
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
read_spef build/flow/final/$design.spef
set ::clock_tree_built 1
read_sdc $out_dir/func_$corner.sdc

set model $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# Supply pins
# The model writer lists the supply ports as plain inputs. They are rewritten
# as pg_pin groups, so that the chip's tools take them as supplies. VDD_TS is
# the sensor's own 0.7 V rail at every corner.
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> core_voltage]} {
  error "$model has no nom_voltage"
}
set voltages {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  if {$type eq "GROUND"} {
    set pg_type primary_ground
    set voltage 0
  } else {
    set pg_type primary_power
    set voltage [expr {$name eq "VDD_TS" ? 0.7 : $core_voltage}]
  }
  lappend voltages "  voltage_map ($name, $voltage);"
  set pattern [string map [list NAME $name] {\n    pin\("NAME"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}}]
  set group "\n    pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : $name;\n    }"
  if {[regsub $pattern $text $group text] != 1} {
    error "$model does not list $name as a plain input"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1[join $voltages \n]\n" text
set file [open $model w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
