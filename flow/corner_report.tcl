# Timing by corner, into the stage's folder and its open summary
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/timing_max_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/timing_min_$corner.txt
  foreach {side label} {max "setup WNS" min "hold worst slack"} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts $summary [format "%-34s %12.1f" "$label, $corner (ps)" [sta::time_sta_ui [$path slack]]]
  }
}
puts $summary [format "%-34s %12.1f" "setup TNS, both corners (ps)" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# Clock gate enables
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
if {[llength $gate_enables]} {
  foreach corner {slow fast} {
    report_checks -to $gate_enables -path_delay min_max -scenes $corner -group_path_count 10 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $out_dir/gating_$corner.txt
    foreach {side label} {max "gating setup WNS" min "gating hold worst slack"} {
      set path [lindex [find_timing_paths -to $gate_enables -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts $summary [format "%-34s %12.1f" "$label, $corner (ps)" [sta::time_sta_ui [$path slack]]]
    }
  }
}
