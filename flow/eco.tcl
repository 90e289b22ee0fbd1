set design $::env(DESIGN)
set out_dir build/flow/eco
file mkdir $out_dir
file delete -force $out_dir/eco.spef $out_dir/route.spef
read_db build/flow/route/$design.odb
set block [ord::get_db_block]

# The database goes out before extraction, which drops the router's patches.
write_db $out_dir/$design.odb

source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
foreach {layer adjustment} $::env(GROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $::env(LIB_DONT_USE)

proc summary_line {label} {
  set line [format "%-12s setup WNS %7.1f ps  TNS %8.1f ps  hold worst %7.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $line
  return $line
}

# Port registers that the tree hung above the leaves (flow/eco_clock.tcl)
# A move changes two clock nets, so it is routed with the second detailed
# route below, with or without misses. It comes ahead of the extraction, with
# the wires of both nets removed: a pin moved under read parasitics stops the
# repair's estimate (EST-0104), and the two nets are estimated from placement
# until the reroute.
source flow/eco_clock.tcl
set port_registers [find_port_registers $block {clk ts_clk}]
set port_moves [move_to_leaves $block $port_registers]
puts "ECO: [llength $port_registers] port registers, [llength $port_moves] moved to a leaf buffer"
foreach line $port_moves {
  puts "  $line"
}

# Extracted parasitics
# The route stage repaired on the global route's estimate, which reads long nets
# low: sign-off's extraction of route_05 found 142 pins over the slew limit and
# setup 19.5 ps short where the estimate had none. This stage repairs on the
# extraction of the routed database itself, with the same rules as sign-off's.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/route.spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}

# Constraints
# They come after the extraction, since the port budgets take their reference
# register (the one nearest the mean clock arrival) when they are read. Read
# before any parasitics, they took a register that the extraction puts later
# than sign-off's at the fast corner, and the flow read the hold of lkp_valid
# to l1_valid 7 to 10 ps above sign-off (route_08).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set before [summary_line "routed"]
set electrical_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.txt

# Misses on the extraction
# Detailed routing after an ECO here goes over the whole die again (runs/eco_01.rst),
# so the repair and the second route run only when the extraction shows a miss
# of a kind that sign-off checks (setup at either corner, slew or capacitance,
# or hold outside ts_clk, see flow/hold.tcl) with ECO_REROUTE set, or when a
# port register moved or a clock driver takes a larger size.
source flow/hold.tcl
set hold_pins [hold_misses 0]
set misses [expr {[sta::worst_slack_cmd max] < 0 || [sta::max_slew_violation_count] > 0 \
  || [sta::max_capacitance_violation_count] > 0 || [llength $hold_pins] > 0}]

# Clock drivers whose registers' clock slew comes near sign-off's limit
# (flow/eco_clock.tcl): each takes the next size before the repair, and the
# second detailed route follows, with or without misses.
set slow_clocks [slow_clock_drivers $::env(ECO_CLOCK_SLEW_PS) [list $::env(CTS_GATE_SIZES) $::env(CTS_BUFFERS)]]
set clock_resizes [llength [lsearch -all -not -index 3 $slow_clocks {}]]
puts "ECO: [llength $slow_clocks] clock drivers with register clock slew over $::env(ECO_CLOCK_SLEW_PS) ps at the slow corner, $clock_resizes with a larger size"
set reroute [expr {[llength $port_moves] > 0 || $clock_resizes > 0 || ($misses && $::env(ECO_REROUTE))}]
puts "ECO: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses,\
  [llength $hold_pins] hold misses outside ts_clk"
set clock_lines {}
set new_cells {}
set moved_count 0
set touched 0
set overflow 0
set markers 0
set antenna_violations 0
if {!$reroute} {
  set repaired [summary_line [expr {$misses ? "not repaired" : "no repair"}]]
} else {
  # Cells and connections before the repair
  # A net is routed again when a pin joins or leaves it, or when one of its
  # cells moves or changes size.
  proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
      dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
  }
  lassign [snapshot $block] cells_before nets_before
  set clock_lines [upsize_clock_drivers $slow_clocks]
  foreach line $clock_lines {
    puts "  $line"
  }
  # A size changed under read parasitics stops the repair's estimate
  # (EST-0104), so the estimate is made again and the extraction read over it.
  if {$clock_resizes > 0} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $out_dir/route.spef
    }
  }

  # Repair
  # Nets that a move changes are estimated from placement with a wire 1.5 times
  # the platform's, as in the global route stage. Setup keeps ECO_SETUP_MARGIN_PS,
  # since the estimate of a new net is not its extraction. Hold is repaired at
  # both corners under the flow's constraints, which time the scan paths and the
  # resets as the shift mode does.
  set_wire_rc -signal -resistance [expr {1.5 * 3.23151E-02}] -capacitance [expr {1.5 * 1.73323E-01}]
  global_route -start_incremental
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffer_removal
  set_dont_use $::env(REPAIR_SLVT_CELLS)
  unset_dont_use $::env(REPAIR_HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
  set_dont_use $::env(REPAIR_HOLD_CELLS)
  repair_hold_pins $::env(ECO_HOLD_MARGIN_PS) eco_hold_pin
  set repaired [summary_line "repaired"]
  global_connect

  # Legalization
  # Cells that the repair left alone are locked, so that only new and resized
  # cells move.
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend new_cells $name
    } elseif {[lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # Wires
  # Routing the changed nets among the kept wires of all others left 1.28
  # million markers at 30% of the first pass (route_06), so every signal wire
  # is removed and the router starts again from the guides.
  lassign [snapshot $block] cells_after nets_after
  set moved {}
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $state} {
      lappend moved $name
    }
  }
  set moved [lsort $moved]
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[lsearch -exact -sorted $moved [[$iterm getInst] getName]] >= 0} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      incr touched
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set moved_count [llength $moved]
  puts "ECO: [llength $new_cells] new cells, $moved_count cells moved or resized, $touched nets changed"

  # Route
  grt::set_congestion_iterations 100
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose
  set route_log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
    error "no overflow total in the incremental global route"
  }
  # The extraction is dropped for the estimate, which frees its memory for the router.
  estimate_parasitics -placement
  detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -or_seed 1 -verbose 1
  set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
  if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations (see $out_dir/antenna.rpt)"
  }
  write_db $out_dir/$design.odb
}

# Extraction after the ECO
if {$reroute} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/eco.spef
  }
  set after [summary_line "after ECO"]
  set electrical_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_after.txt
} else {
  set after [summary_line "unchanged"]
  set electrical_after $electrical_before
}

set markers 0
if {[file exists $out_dir/drc.rpt]} {
  set channel [open $out_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set summary [open $out_dir/report.txt w]
puts $summary "$design, ECO on the routed database, extracted parasitics (one typical RC for both corners), flow constraints"
puts $summary ""
puts $summary $before
puts $summary $repaired
puts $summary $after
puts $summary ""
puts $summary [format "%-34s %12s" "slew, capacitance misses before" [join $electrical_before " / "]]
puts $summary [format "%-34s %12s" "slew, capacitance misses after" [join $electrical_after " / "]]
puts $summary [format "%-34s %12d" "new cells" [llength $new_cells]]
puts $summary [format "%-34s %12d" "cells moved or resized" $moved_count]
puts $summary [format "%-34s %12d" "nets changed" $touched]
puts $summary [format "%-34s %12s" "misses on the extraction" [expr {$misses ? "yes" : "no"}]]
puts $summary [format "%-34s %12s" "repaired and routed again" [expr {$reroute ? "yes" : "no"}]]
puts $summary [format "%-34s %12d" "global route overflow" $overflow]
puts $summary [format "%-34s %12d" "router markers" $markers]
puts $summary [format "%-34s %12d" "antenna violations" $antenna_violations]
puts $summary [format "%-34s %12d" "port registers" [llength $port_registers]]
puts $summary [format "%-34s %12d" "port registers moved to a leaf" [llength $port_moves]]
foreach line $port_moves {
  puts $summary "  $line"
}
puts $summary [format "%-34s %12d" "clock drivers over [format %g $::env(ECO_CLOCK_SLEW_PS)] ps" [llength $slow_clocks]]
foreach line $clock_lines {
  puts $summary "  $line"
}
close $summary
puts [exec cat $out_dir/report.txt]
