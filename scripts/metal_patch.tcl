# Trial patch for the metal-only route: a spare buffer into a net with slack, and a swap of like pins
set_thread_count 4
set out_dir $::env(METAL_OUT)
file mkdir $out_dir
set slack_floor [expr {[info exists ::env(METAL_PATCH_SLACK_PS)] ? $::env(METAL_PATCH_SLACK_PS) : 150}]
set radius [expr {[info exists ::env(METAL_PATCH_RADIUS_UM)] ? $::env(METAL_PATCH_RADIUS_UM) : 15}]

read_lef $::env(LIB_TECH_LEF)
foreach lef [concat $::env(LIB_CELL_LEFS) $::env(LIB_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_START)
set block [ord::get_db_block]

# Timing
# The patch must leave the held wires as they are, and extraction drops the
# router's patches from the database, so slack comes from the final stage's
# SPEF (METAL_SPEF) or from the placement estimate.
source flow/corners.tcl
if {[info exists ::env(METAL_SPEF)] && $::env(METAL_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(METAL_SPEF)
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {from to} {
  ord::dbu_to_microns [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Worst setup slack over the net's loads, in ps, or {} for a net that is not
# plain logic: clock and scan pins, ports, macros, spares and tie cells are left out.
proc logic_slack {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    return {}
  }
  if {[llength [$net getBTerms]] > 0 || [string match spare_* [$net getName]]} {
    return {}
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] \
        || [string match TIE* [$master getName]] || [string match ICG* [$master getName]]} {
      return {}
    }
    if {[$master isSequential] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "D"} {
      return {}
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return {}
    }
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $driver] != 1 || [llength $loads] == 0 || [llength $loads] > 4} {
    return {}
  }
  set worst {}
  foreach iterm $loads {
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      return {}
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Spare buffer
# Candidates are spare BUFx2 cells whose input sits on one of their cluster's
# low ties and whose output is open.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_BUFx2_\d+$} [$inst getName] -> cluster]} continue
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {[$input getNet] eq "NULL" || ![string match spare_${cluster}_low* [[$input getNet] getName]]} continue
  if {[$output getNet] ne "NULL"} continue
  lappend spares [list $inst $cluster]
}
if {[llength $spares] == 0} {
  error "no free spare BUFx2 on its tie net"
}

# Nets near each spare, within METAL_PATCH_RADIUS_UM of the driver and every
# load, with at least METAL_PATCH_SLACK_PS of setup slack
set choice {}
foreach net [$block getNets] {
  set points [lmap iterm [$net getITerms] {centre [$iterm getInst]}]
  if {[llength $points] < 2 || [llength $points] > 5} continue
  foreach spare $spares {
    lassign $spare inst cluster
    set here [centre $inst]
    set far 0.0
    foreach point $points {
      set far [expr {max($far, [distance_um $here $point])}]
    }
    if {$far > $radius} continue
    if {$choice ne {} && $far >= [lindex $choice 0]} continue
    set slack [logic_slack $net]
    if {$slack eq {} || $slack < $slack_floor} continue
    set choice [list $far $net $inst $cluster $slack]
  }
}
if {$choice eq {}} {
  error "no net within $radius um of a spare buffer has $slack_floor ps of setup slack"
}
lassign $choice far net spare cluster slack

set driver {}
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } else {
    lappend loads $iterm
  }
}
set tie_net [[$spare findITerm A] getNet]
set new_net [odb::dbNet_create $block [$spare getName]_out]
set changed [list [$net getName] [$new_net getName] [$tie_net getName]]

set report [open $out_dir/patch.txt w]
puts $report [format "buffer %s into %s (driver %s, %d loads, worst setup slack %.1f ps, farthest pin %.1f um)" \
  [$spare getName] [$net getName] [$driver getName] [llength $loads] $slack $far]

[$spare findITerm A] disconnect
[$spare findITerm A] connect $net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $new_net
}
[$spare findITerm Y] connect $new_net

# Swap of like pins
# A NAND2 or AND2 of the logic near the same spare, both inputs on nets with
# slack, swapped A for B.
set here [centre $spare]
set swap {}
foreach inst [$block getInsts] {
  if {![regexp {^(NAND2|AND2)x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set far [distance_um $here [centre $inst]]
  if {$far > $radius || ($swap ne {} && $far >= [lindex $swap 0])} continue
  set net_a [[$inst findITerm A] getNet]
  set net_b [[$inst findITerm B] getNet]
  if {$net_a eq "NULL" || $net_b eq "NULL" || $net_a eq $net_b} continue
  if {[$net_a getName] in $changed || [$net_b getName] in $changed} continue
  set slack_a [logic_slack $net_a]
  set slack_b [logic_slack $net_b]
  if {$slack_a eq {} || $slack_b eq {} || min($slack_a, $slack_b) < $slack_floor} continue
  set swap [list $far $inst $net_a $net_b [expr {min($slack_a, $slack_b)}]]
}
if {$swap ne {}} {
  lassign $swap far gate net_a net_b slack
  [$gate findITerm A] disconnect
  [$gate findITerm B] disconnect
  [$gate findITerm A] connect $net_b
  [$gate findITerm B] connect $net_a
  lappend changed [$net_a getName] [$net_b getName]
  puts $report [format "swap A and B of %s (%s, %s; worst setup slack %.1f ps, %.1f um from the buffer)" \
    [$gate getName] [$net_a getName] [$net_b getName] $slack $far]
} else {
  puts $report "no NAND2 or AND2 within $radius um for a swap"
}

# Changed nets lose their wires
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $out_dir/changed_nets.txt w]
puts $channel [join $changed \n]
close $channel
close $report
write_def $out_dir/patched.def
puts [exec cat $out_dir/patch.txt]
