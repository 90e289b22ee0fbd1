set design $::env(DESIGN)
set out_dir build/flow/ts_hold
file mkdir $out_dir
set odb build/flow/final/$design.odb
if {[info exists ::env(TS_HOLD_ODB)]} {
  set odb $::env(TS_HOLD_ODB)
}
set spef build/flow/final/$design.spef
if {[info exists ::env(TS_HOLD_SPEF)]} {
  set spef $::env(TS_HOLD_SPEF)
}
if {![info exists ::env(TS_HOLD_SDC)]} {
  error "TS_HOLD_SDC must name the constraints of one mode"
}
set sdc $::env(TS_HOLD_SDC)
set mode [file rootname [file tail $sdc]]
read_db $odb

# Fast corner alone
# With the slow corner loaded as well, the fast corner takes ts_clk's insertion
# from the slow one (533 ps against 322 ps on route_05), and ts_clk hold reads
# about 200 ps short. This session therefore loads the fast Liberty only.
foreach lib [concat $::env(CTS_FAST_CELL_FILES) $::env(CTS_FAST_MACRO_FILES) $::env(REPAIR_SLVT_FAST_FILES)] {
  read_liberty $lib
}

# Parasitics
# "estimate" takes the global route's parasitics, for a database that is not
# yet routed in detail.
if {$spef eq "estimate"} {
  if {![grt::have_routes]} {
    error "$odb holds no global route guides to estimate from"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
  estimate_parasitics -global_routing
} else {
  if {![file exists $spef]} {
    error "no parasitics at $spef"
  }
  read_spef $spef
}

# Clock gates
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so
# in shift the gated clk registers on both sides of the sensor (ts_trim to
# sensor_trim, the sensor outputs to ts_temp) would have no clock and drop out
# of the check. The SE pins are held at 0 instead, as for the hand-off views,
# and the gates pass the clock with the same delay.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == SE"]
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}

# One mode
# The SDC comes after the parasitics, so that the port budgets take their
# reference register on the final wires, as sign-off does.
set ::clock_tree_built 1
read_sdc $sdc
if {[get_clocks -quiet ts_clk] eq ""} {
  error "$sdc creates no ts_clk"
}

# Hold paths launched or captured by ts_clk
# Each query gives the worst path into every endpoint. A ts_clk to ts_clk path
# comes back from both, so the union is taken on start and end. The timer frees
# the path ends of one query at the next, so only their figures are kept.
set paths {}
foreach direction {-from -to} {
  foreach path_end [find_timing_paths -path_delay min $direction [get_clocks ts_clk] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    dict set paths [list $start $end] [list [sta::time_sta_ui [$path_end slack]] \
      [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]]]
  }
}
if {[dict size $paths] == 0} {
  error "no ts_clk hold path in mode $mode"
}
set ranked [lsort -real -index 0 [lmap {key figures} $paths {concat $figures $key}]]
set endpoints [lsort -unique [lmap entry $ranked {lindex $entry 4}]]
set worst_ps [lindex $ranked 0 0]

# Five worst paths
set path_file $out_dir/paths_$mode.txt
file delete $path_file
foreach entry [lrange $ranked 0 4] {
  lassign $entry slack launch capture start end
  report_checks -path_delay min -from $start -to $end \
    -fields {slew cap fanout} -digits 1 >> $path_file
}

# Summary
# The sessions of the modes add to one report, which the Makefile clears first.
set margin_ps $::env(TS_HOLD_MARGIN_PS)
set lines [list "$design, ts_clk hold at the fast corner alone, mode $mode" \
  "database $odb, parasitics $spef" "" \
  [format "%-34s %12.1f" "worst slack (ps)" $worst_ps] \
  [format "%-34s %12d" "endpoints" [llength $endpoints]] \
  [format "%-34s %12.1f" "margin (ps)" $margin_ps] ""]
foreach entry [lrange $ranked 0 4] {
  lassign $entry slack launch capture start end
  lappend lines [format "  %8.1f  %s (%s) -> %s (%s)" $slack $start $launch $end $capture]
}
lappend lines ""
set summary [open $out_dir/report.txt a]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

if {$worst_ps < $margin_ps} {
  error "ts_clk hold in mode $mode: worst slack [format %.1f $worst_ps] ps, below the margin of $margin_ps ps"
}
