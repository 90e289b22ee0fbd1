set out_dir build/flow/place
set block [ord::get_db_block]

# Supply pins
# repair_design adds buffers after the power grid, so every supply pin is checked again here.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Cell counts and area
set cells 0
set buffers 0
set flops 0
set scan_flops 0
set taps 0
set macros 0
set spares 0
set spare_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr cells
  if {[string match BUF* $name]} {
    incr buffers
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $out_dir/timing_max.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $out_dir/timing_min.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
report_wns
report_tns
report_worst_slack -min

# Summary
set summary [open $out_dir/report.txt w]
puts $summary "$::env(DESIGN) after placement, slow corner, placement parasitics"
puts $summary ""
puts $summary [format "%-34s %12d" "logic cells (without taps, spares)" $cells]
puts $summary [format "%-34s %12d" "  buffers" $buffers]
puts $summary [format "%-34s %12d" "  flops" $flops]
puts $summary [format "%-34s %12d" "  scan flops" $scan_flops]
puts $summary [format "%-34s %12d" "spare cells with their ties" $spares]
puts $summary [format "%-34s %12.1f" "spare cell area (um2)" $spare_area]
puts $summary [format "%-34s %12d" "taps and endcaps" $taps]
puts $summary [format "%-34s %12d" "macros" $macros]
puts $summary [format "%-34s %12.1f" "cell area with taps (um2)" $cell_area]
puts $summary [format "%-34s %12.1f" "macro area (um2)" $macro_area]
puts $summary [format "%-34s %12.1f" "core area (um2)" $core_area]
puts $summary [format "%-34s %12.1f" "utilization (%)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-34s %12.1f" "setup WNS (ps)" [sta::time_sta_ui $setup_wns]]
puts $summary [format "%-34s %12.1f" "setup TNS (ps)" [sta::time_sta_ui $setup_tns]]
puts $summary [format "%-34s %12.1f" "hold worst slack (ps)" [sta::time_sta_ui $hold_wns]]
puts $summary ""
foreach stage {synth floorplan macros pins pdn scan} {
  set seconds_file build/flow/$stage/seconds
  if {[file exists $seconds_file]} {
    set channel [open $seconds_file]
    puts $summary [format "%-34s %12s" "$stage run time (s)" [string trim [read $channel]]]
    close $channel
  }
}
close $summary
puts [exec cat $out_dir/report.txt]
