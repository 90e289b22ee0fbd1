set design $::env(DESIGN)
set eco_dir build/flow/eco
set out_dir build/flow/swap
file mkdir $out_dir
read_db $eco_dir/$design.odb
set block [ord::get_db_block]

source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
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

# Faster twin of a cell, or none
# Flops, delay cells and the clock tree stay as they are, and so do cells
# whose twin the flow does not use.
proc speed_twin {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB)} $name] || ![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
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

# Swaps
# Each round takes every cell of the worst path into each endpoint within the
# margin. The swaps go straight to the database: the resizer's own threshold
# swap stops with a segmentation fault on a detailed-routed database (in
# grt::GlobalRouter::addDirtyNet, from dbInst::swapMaster), while a plain
# swapMaster there is sound.
lassign [figures "routed"] before_line before_setup before_hold
set margin [sta::time_ui_sta $::env(SWAP_SETUP_MARGIN_PS)]
set swapped {}
set verdict "no swap needed"
if {$before_setup < $margin} {
  for {set round 1} {$round <= 8} {incr round} {
    set changed 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(SWAP_SETUP_MARGIN_PS)] {
      foreach point [get_property $path_end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set twin [speed_twin $inst]
        if {$twin eq ""} continue
        set old_master [$inst getMaster]
        if {[footprint $old_master] ne [footprint $twin]} {
          error "[$inst getName]: [$old_master getName] and [$twin getName] differ in outline or pins"
        }
        $inst swapMaster $twin
        lappend swapped [list [$inst getName] $old_master $twin]
        incr changed
      }
    }
    if {$changed == 0} break
    read_extraction $spef
    puts "round $round: $changed swaps, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  }

  lassign [figures "swapped"] after_line after_setup after_hold
  if {$after_hold > $before_hold || $after_setup < $before_setup} {
    foreach swap [lreverse $swapped] {
      lassign $swap name old_master new_master
      [$block findInst $name] swapMaster $old_master
    }
    read_extraction $spef
    lassign [figures "reverted"] after_line after_setup after_hold
    set verdict "[llength $swapped] swaps reverted"
    set swapped {}
  } else {
    set verdict "[llength $swapped] swaps kept"
  }
} else {
  set after_line $before_line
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
