set design $::env(DESIGN)
set out_dir build/flow/eco
read_db $out_dir/$design.odb
set block [ord::get_db_block]

source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LIB_DONT_USE)

# Threshold swap on the final wires
# The second detailed route moves every net, so the slack that the ECO repair
# reached on its estimate shifts by some picoseconds on the extraction
# (route_07: +11.9 ps repaired, -3.3 ps routed). Cells of one footprint in the
# three threshold flavours share their layout except the implant, so a swap
# here needs no new route. The session reads the extraction that eco.tcl wrote
# and extracts nothing itself, since an extraction drops the router's patches
# from the database.
set spef $out_dir/eco.spef
if {![file exists $spef]} {
  set spef $out_dir/route.spef
}
estimate_parasitics -placement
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

proc masters {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $state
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

lassign [figures "routed"] before_line before_setup before_hold
set margin [sta::time_ui_sta $::env(ECO_VT_SETUP_MARGIN_PS)]
set swapped {}
set verdict "no swap needed"
if {$before_setup < $margin} {
  # Delay cells share a footprint class with buffers, so the swap would turn
  # them into buffers and give up their hold.
  set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
  if {[llength $delay_cells] > 0} {
    set_dont_touch $delay_cells
  }
  set state_before [masters $block]
  repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_VT_SETUP_MARGIN_PS) -skip_last_gasp
  if {[llength $delay_cells] > 0} {
    unset_dont_touch $delay_cells
  }
  set state_after [masters $block]
  dict for {name state} $state_after {
    if {![dict exists $state_before $name]} {
      error "threshold swap added $name"
    }
    lassign [dict get $state_before $name] old_master x y
    lassign $state new_master new_x new_y
    if {$x != $new_x || $y != $new_y} {
      error "threshold swap moved $name"
    }
    if {$old_master ne $new_master} {
      if {[footprint $old_master] ne [footprint $new_master]} {
        error "$name: [$old_master getName] and [$new_master getName] differ in outline or pins"
      }
      lappend swapped [list $name $old_master $new_master]
    }
  }
  if {[dict size $state_after] != [dict size $state_before]} {
    error "threshold swap removed cells"
  }

  # The repair estimates the nets that it touched, so the figures come from
  # the extraction read again.
  read_extraction $spef
  lassign [figures "swapped"] after_line after_setup after_hold
  if {$after_hold > $before_hold || $after_setup < $before_setup} {
    foreach swap $swapped {
      lassign $swap name old_master new_master
      [$block findInst $name] swapMaster $old_master
    }
    read_extraction $spef
    lassign [figures "reverted"] after_line after_setup after_hold
    set verdict "[llength $swapped] swaps reverted"
    set swapped {}
  } else {
    set verdict "[llength $swapped] swaps kept"
    write_db $out_dir/$design.odb
  }
} else {
  set after_line $before_line
}

set summary [open $out_dir/vt_report.txt w]
puts $summary "$design, threshold swap on the routed database, extraction of the ECO stage ($spef)"
puts $summary ""
puts $summary $before_line
puts $summary $after_line
puts $summary ""
puts $summary "setup margin: $::env(ECO_VT_SETUP_MARGIN_PS) ps; $verdict"
foreach swap $swapped {
  lassign $swap name old_master new_master
  puts $summary [format "  %-60s %s -> %s" $name [$old_master getName] [$new_master getName]]
}
close $summary
puts [exec cat $out_dir/vt_report.txt]
