set design $::env(DESIGN)
set eco_dir build/flow/eco
set out_dir build/flow/swap
file mkdir $out_dir
read_db $eco_dir/$design.odb
set block [ord::get_db_block]

source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Threshold swap on the final wires
# The second detailed route moves every net, so the slack that the ECO repair
# reached on its estimate shifts by some picoseconds on the extraction
# (route_07: +11.9 ps repaired, -3.3 ps routed). Cells of one footprint in the
# three threshold flavours share their layout except the implant, so a swap
# here needs no new route. The session reads the extraction that eco.tcl wrote
# and extracts nothing itself, since an extraction drops the router's patches
# from the database.
set spef $eco_dir/eco.spef
if {![file exists $spef]} {
  set spef $eco_dir/route.spef
}
proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extraction $spef

# The constraints come after the extraction, so that the port budgets take
# their reference register on the final wires, as sign-off does (see eco.tcl).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source flow/hold.tcl
proc figures {label} {
  set hold_pins [hold_misses 0]
  set line [format "%-12s setup WNS %7.1f ps  TNS %8.1f ps  hold misses outside ts_clk %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [llength $hold_pins]]
  puts $line
  return [list $line [sta::worst_slack_cmd max] [llength $hold_pins]]
}

# Pin shapes of a master, for the check that a swap keeps every wire's landing
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Twin of a cell in another threshold flavour, or none
# Flops, delay cells and the clock tree stay as they are, and so do cells
# whose twin the flow does not use.
proc threshold_twin {inst from to} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB)} $name] || ![regsub "${from}\$" $name $to twin]} {
    return ""
  }
  foreach pattern $::env(LIB_DONT_USE) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# Swaps of the named cells that have a twin, after every path query, since a
# swap invalidates the paths that the timer handed out
proc swap_cells {names from to} {
  set block [ord::get_db_block]
  set changed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set twin [threshold_twin $inst $from $to]
    if {$twin eq ""} continue
    set old_master [$inst getMaster]
    if {[footprint $old_master] ne [footprint $twin]} {
      error "$name: [$old_master getName] and [$twin getName] differ in outline or pins"
    }
    $inst swapMaster $twin
    lappend ::swapped [list $name $old_master $twin]
    incr changed
  }
  return $changed
}

# Swaps
# Each round takes every cell of the worst path into each endpoint within the
# margin. The swaps go straight to the database: the resizer's own threshold
# swap stops with a segmentation fault on a detailed-routed database (in
# grt::GlobalRouter::addDirtyNet, from dbInst::swapMaster), while a plain
# swapMaster there is sound.
lassign [figures "routed"] before_line before_setup before_hold
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(SWAP_SETUP_MARGIN_PS)] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      lappend candidates [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set changed [swap_cells [lsort -unique $candidates] {_ASAP7_75t_[LR]} _ASAP7_75t_SL]
  if {$changed == 0} break
  read_extraction $spef
  puts "round $round: $changed swaps, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}

set setup_swaps [llength $swapped]

# Hold
# Setup repair in the ECO stage swaps cells to SLVT that hold paths share,
# and sign-off's fast corner reads such paths up to 10 ps below the flow's
# (route_08: lkp_valid to l1_valid, +7.0 ps here, -2.7 ps in sign-off). SLVT
# cells on a path within the hold margin go back to LVT where setup allows.
for {set round 1} {$round <= 4} {incr round} {
  set outputs {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(SWAP_HOLD_MARGIN_PS)] {
    set clock [$path_end target_clk]
    if {$clock ne "NULL" && [get_name $clock] eq "ts_clk"} continue
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend outputs [get_full_name $pin]
    }
  }
  set candidates {}
  foreach name [lsort -unique $outputs] {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup < $::env(SWAP_HOLD_SETUP_GUARD_PS)} continue
    lappend candidates [get_full_name [get_cells -of_objects $pin]]
  }
  set changed [swap_cells [lsort -unique $candidates] _ASAP7_75t_SL _ASAP7_75t_L]
  if {$changed == 0} break
  read_extraction $spef
  puts "hold round $round: $changed swaps"
}
set hold_swaps [expr {[llength $swapped] - $setup_swaps}]

lassign [figures "swapped"] after_line after_setup after_hold
set verdict "$setup_swaps swaps for setup and $hold_swaps back for hold kept"
if {$after_hold > $before_hold || $after_setup < min($before_setup, [sta::time_ui_sta $::env(SWAP_SETUP_MARGIN_PS)])} {
  foreach swap [lreverse $swapped] {
    lassign $swap name old_master new_master
    [$block findInst $name] swapMaster $old_master
  }
  read_extraction $spef
  lassign [figures "reverted"] after_line after_setup after_hold
  set verdict "[llength $swapped] swaps reverted"
  set swapped {}
}
write_db $out_dir/$design.odb

set summary [open $out_dir/report.txt w]
puts $summary "$design, threshold swap on the routed database, extraction of the ECO stage ($spef)"
puts $summary ""
puts $summary $before_line
puts $summary $after_line
puts $summary ""
puts $summary "setup margin: $::env(SWAP_SETUP_MARGIN_PS) ps; $verdict"
foreach swap $swapped {
  lassign $swap name old_master new_master
  puts $summary [format "  %-60s %s -> %s" $name [$old_master getName] [$new_master getName]]
}
close $summary
puts [exec cat $out_dir/report.txt]
