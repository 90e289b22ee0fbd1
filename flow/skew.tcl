set design $::env(DESIGN)
set out_dir build/flow/skew
file mkdir $out_dir
read_db build/flow/groute/$design.odb
set block [ord::get_db_block]

source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
foreach {layer adjustment} $::env(GROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Useful skew at the memories
# Each memory's clock gates hang on a clock buffer of their own (clkbuf_macro_*,
# flow/cts.tcl), which the gates of a memory's two ports share, and so do the
# two halves of the learn queue. Where the read data of the memories on such a
# buffer comes within SKEW_OUT_AIM_PS of missing setup at the slow corner, the
# buffer is fed from the net above the tree buffer that feeds it, one level at
# a time, which moves their clocks 30 to 37 ps earlier at the slow corner. A
# level stands only while the paths into the memories and into their clock
# gates' enables keep SKEW_ADVANCE_MIN_PS, and each move is routed and timed
# again on the global route's estimate before the next.
#
# On route_18's global route (a clean make signoff of 64cebc8) the hit-and-stale
# register file's read into place_live and place_id was the worst path, at -46.1
# ps, with 339.8 ps into the memory: two levels took it to +21.3 ps for 2.5 ps
# on a sweeper path that shares the new feed net. A third level, from the net
# under the tree's second level, took the memory to +34.9 ps but the design's
# worst path to -51.7 ps, so SKEW_LEVELS_MAX is 2. The aim keeps the read paths
# above the 15 to 25 ps that the detailed route and the ECO's second route have
# moved a path (flow/config.mk, ECO_SETUP_MARGIN_PS).
proc worst_slack_of {args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -scenes slow -format end -group_path_count 1
  set text [sta::redirect_string_end]
  if {![regexp {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    error "no slack in: $text"
  }
  return $slack
}

# Clock gate of each memory clock pin, and the buffer ahead of the gates
set groups [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(SKEW_MEMORIES) [[$inst getMaster] getName]] < 0} continue
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    lappend clock_pins $iterm
  }
  if {[llength $clock_pins] == 0} {
    error "[$inst getName] has no clock pin on a clock net"
  }
  foreach iterm $clock_pins {
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    set first [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || ![string match clkbuf_macro_* [$first getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no clock gate under a macro clock buffer"
    }
    dict lappend groups [$first getName] [list [$inst getName] [$gate getName] [[$iterm getMTerm] getName]]
  }
}

proc group_slacks {entries} {
  set macros [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  set gates [lsort -unique [lmap entry $entries {lindex $entry 1}]]
  set clock_pins [lmap entry $entries {string cat [lindex $entry 0] / [lindex $entry 2]}]
  set out [worst_slack_of -from [get_pins $clock_pins]]
  set into [worst_slack_of -to [get_pins [concat [lmap macro $macros {string cat $macro /*_in*}] \
    [lmap gate $gates {string cat $gate /ENA}]]]]
  list $out $into
}

# The net that feeds the tree buffer above a clock buffer, or none
proc net_above {buffer} {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc feed {buffer net} {
  global_route -start_incremental
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

set lines {}
dict for {name entries} $groups {
  set buffer [$block findInst $name]
  lassign [group_slacks $entries] out into
  set line [format "%s (%s): read out %.1f ps, in %.1f ps" $name \
    [join [lsort -unique [lmap entry $entries {lindex $entry 0}]]] $out $into]
  set levels 0
  while {$out < $::env(SKEW_OUT_AIM_PS) && $levels < $::env(SKEW_LEVELS_MAX)} {
    set above [net_above $buffer]
    if {$above eq ""} break
    set below [[$buffer findITerm A] getNet]
    feed $buffer $above
    lassign [group_slacks $entries] new_out new_into
    if {$new_into < $::env(SKEW_ADVANCE_MIN_PS)} {
      feed $buffer $below
      append line [format "; from %s: in %.1f ps, taken back" [$above getName] $new_into]
      break
    }
    incr levels
    lassign [list $new_out $new_into] out into
    append line [format "; from %s: out %.1f ps, in %.1f ps" [$above getName] $out $into]
  }
  puts $line
  lappend lines "$line; $levels levels"
}

set summary [open $out_dir/report.txt w]
puts $summary "$design, useful skew at the memories, global route estimate at the slow corner"
puts $summary "aim $::env(SKEW_OUT_AIM_PS) ps out of the memories, at least $::env(SKEW_ADVANCE_MIN_PS) ps into them, at most $::env(SKEW_LEVELS_MAX) levels"
puts $summary ""
foreach line $lines {
  puts $summary $line
}
puts $summary ""
puts $summary [format "setup WNS, slow (ps) %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $summary
puts [exec cat $out_dir/report.txt]

write_db $out_dir/$design.odb
