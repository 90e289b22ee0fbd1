# Hold misses that repair_timing leaves
# repair_timing stops early on hold (RSZ-0064) and left the resets into their
# synchronizers 40 ps short in shift (route_05), so each endpoint still within
# the margin gets a delay cell at its pin, where its setup slack allows.
# Endpoints on ts_clk are left out. With both corners loaded, the fast corner
# takes ts_clk's insertion from the slow one (533 ps against 322 ps when timed
# alone), so their hold reads about 200 ps short here, while sign-off times
# each corner alone.
proc hold_misses {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set clock [$path target_clk]
    if {$clock ne "NULL" && [get_name $clock] eq "ts_clk"} continue
    set pin [get_pins -quiet [get_full_name [$path pin]]]
    if {$pin ne ""} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc repair_hold_pins {margin prefix} {
  set inserted 0
  for {set round 1} {$round <= 3} {incr round} {
    set fixed 0
    foreach pin [hold_misses $margin] {
      set setup [get_property [get_pins $pin] slack_max]
      if {$setup ne "INF" && $setup < $::env(REPAIR_HOLD_SETUP_GUARD_PS)} continue
      insert_buffer -buffer_cell $::env(REPAIR_HOLD_DELAY_CELL) -load_pins [get_pins $pin] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      incr inserted
      incr fixed
    }
    if {$fixed == 0} break
  }
  puts "Hold: $inserted delay cells at pins left within $margin ps"
  return $inserted
}
