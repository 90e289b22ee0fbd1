set design $::env(DESIGN)
set out_dir build/flow/stitch
file mkdir $out_dir
read_db build/flow/place/$design.odb

set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(STITCH_CLOCK_PORT)] getNet]

# Chain members
# Flops clocked by ts_clk capture once every 16 clk cycles, so they cannot pass
# shift data at the clk rate and stay off the chains, as do any that
# STITCH_OFF_CHAIN names. Flops behind clock gates on clk stay on them, since
# scan_en opens every gate.
proc on_clock {net} {
  global clock_net
  while {$net ne "NULL" && $net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [expr {$net ne "NULL"}]
}

set members {}
set off_chain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set excluded [expr {![on_clock [[$inst findITerm CLK] getNet]]}]
  foreach pattern $::env(STITCH_OFF_CHAIN) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend off_chain $name
    continue
  }
  set box [$inst getBBox]
  lappend members [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
}
puts "Stitch: [llength $members] flops on chains, [llength $off_chain] off: [lsort $off_chain]"

# Scan ports
# Chain k runs from scan_in[k] to scan_out[k], and the pairs are handed to the
# strips below from west to east by the mean x of their two pins.
set chain_count $::env(STITCH_CHAINS)
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pair {}
  set x 0.0
  foreach port [list $::env(STITCH_IN_PORT) $::env(STITCH_OUT_PORT)] {
    set bterm [$block findBTerm "$port\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port $port\[$chain\] for chain $chain"
    }
    set box [$bterm getBBox]
    set x [expr {$x + [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 4}]
    lappend pair $bterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend ports [list $x {*}$pair]
}
set ports [lsort -real -index 0 $ports]
if {[$block findBTerm "$::env(STITCH_IN_PORT)\[$chain_count\]"] ne "NULL"} {
  error "more than $chain_count scan inputs"
}

# Chain order
# The die is cut into upright strips of equal flop count, one chain a strip,
# and each strip is walked in an even number of bands, down and up again. Both
# ends of every chain then sit at the north edge, next to the scan ports.
set members [lsort -real -index 0 $members]
set total [llength $members]
set strips {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set flops [lrange $members [expr {$strip * $total / $chain_count}] \
    [expr {($strip + 1) * $total / $chain_count - 1}]]
  set left [lindex $flops 0 0]
  set width [expr {max([lindex $flops end 0] - $left, 1.0)}]
  set ys [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
  set bands [expr {max(2, 2 * round(sqrt([llength $flops] * $width / (3.0 * $height)) / 2))}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set lane {}
    foreach flop $flops {
      if {min(int(([lindex $flop 0] - $left) * $bands / $width), $bands - 1) == $band} {
        lappend lane $flop
      }
    }
    lappend order {*}[lsort -real -index 1 [expr {$band % 2 ? "-increasing" : "-decreasing"}] $lane]
  }
  lappend strips $order
}

# Stitching
# A port buffer from placement stays in place. Its input moves from the tie
# cell to the last flop of the chain.
proc connect_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
set ties {}
set report [open $out_dir/chains.txt w]
puts $report "# Scan chains of $design, written by flow/stitch.tcl: chain, input, output, length, wire (um), flops from scan input to scan output"
set total_wire 0.0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set order [lindex $strips $strip]
  lassign [lindex $ports $strip] - in_port x y out_port out_x out_y
  regexp {\[(\d+)\]} [$in_port getName] -> chain

  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $net
  }
  set wire 0.0
  foreach flop $order {
    lassign $flop flop_x flop_y inst
    connect_pin [$inst findITerm SI] $net
    set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
    lassign [list $flop_x $flop_y] x y
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_qn_[$inst getId]"]
      $output connect $net
    }
  }
  set wire [expr {$wire + abs($out_x - $x) + abs($out_y - $y)}]
  set total_wire [expr {$total_wire + $wire}]

  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set tie_net [$load getNet]
    connect_pin $load $net
  } else {
    set tie_net $out_net
    $out_port disconnect
    $out_port connect $net
  }
  set tie [$tie_net getFirstOutput]
  if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "[$out_port getName] was not driven by a tie cell"
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    lappend ties [$tie getInst] $tie_net
  }

  set first [[lindex $order 0 2] getName]
  set last [[lindex $order end 2] getName]
  puts $report [format "%d %s %s %d %.1f" $chain [$in_port getName] [$out_port getName] [llength $order] $wire]
  puts $report [join [lmap flop $order {[lindex $flop 2] getName}] " "]
  puts [format "chain %2d  %-12s %-13s %4d flops  %7.1f um  %s ... %s" \
    $chain [$in_port getName] [$out_port getName] [llength $order] $wire $first $last]
}
close $report
puts [format "Stitch: %.0f um of chain wire (Manhattan, flop to flop)" $total_wire]

# Tie cells left without a load
foreach {inst net} $ties {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Stitch: [expr {[llength $ties] / 2}] tie cells removed"

# Slow corner
foreach lib [concat $::env(LIB_CELL_FILES) $::env(LIB_MACRO_FILES)] {
  read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_dont_use $::env(LIB_DONT_USE)

# Scan enable tree
# scan_en reaches every chain flop. Left to repair_design as one net, it became
# a few long buffered runs whose far SE pins missed the slew limit once routed
# (route_05: 82 of 142 slew misses). It is built here as a tree by region: the
# loads are cut in halves along the longer side until a group holds at most
# STITCH_ENABLE_LEAF_LOADS, each group gets a buffer at its centre, and the
# buffers are grouped the same way, STITCH_ENABLE_FANOUT at a time, up to one
# root beside the port.
proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set half [expr {[llength $items] / 2}]
  concat [bisect [lrange $items 0 [expr {$half - 1}]] $limit] [bisect [lrange $items $half end] $limit]
}

set core [$block getCoreArea]
proc place_buffer {master name x y} {
  global block core
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y)))}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set db [ord::get_db]
set leaf_master [$db findMaster $::env(STITCH_ENABLE_BUFFER)]
set trunk_master [$db findMaster $::env(STITCH_ENABLE_TRUNK_BUFFER)]
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable_net [$enable_port getNet]
set items {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] - x y
  lappend items [list $x $y $iterm]
}
set enable_loads [llength $items]
set level 0
set limit $::env(STITCH_ENABLE_LEAF_LOADS)
set master $leaf_master
set enable_buffers 0
while {[llength $items] > 1} {
  set parents {}
  set index 0
  foreach group [bisect $items $limit] {
    lassign [centre $group] x y
    set name $::env(SCAN_ENABLE_PORT)_tree_${level}_$index
    set buffer [place_buffer $master $name $x $y]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set load [lindex $item 2]
      $load disconnect
      $load connect $net
    }
    lappend parents [list $x $y [$buffer findITerm A]]
    incr index
    incr enable_buffers
  }
  set items $parents
  set limit $::env(STITCH_ENABLE_FANOUT)
  set master $trunk_master
  incr level
}
lassign [lrange [$enable_port getFirstPinLocation] 1 2] port_x port_y
set root [place_buffer $trunk_master $::env(SCAN_ENABLE_PORT)_tree_root $port_x $port_y]
set root_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)_tree_root_net]
[$root findITerm Y] connect $root_net
set top [lindex $items 0 2]
$top disconnect
$top connect $root_net
[$root findITerm A] connect $enable_net
incr enable_buffers
puts "Scan enable: $enable_loads loads, $enable_buffers buffers in [expr {$level + 1}] levels"

# Repair
# The SDC holds scan_en and test_mode low, and repair_design leaves constant
# nets alone, so the case analysis is lifted for the repair and set again for
# the report. It adds repeaters on the tree's long upper nets.
unset_case_analysis [get_ports "$::env(SCAN_ENABLE_PORT) $::env(STITCH_TEST_PORT)"]
estimate_parasitics -placement
set cells_before [llength [get_cells *]]
repair_design
set buffers [expr {[llength [get_cells *]] - $cells_before}]
global_connect

# Detailed placement
detailed_placement
check_placement -verbose

write_db $out_dir/$design.odb

# Report
set_case_analysis 0 [get_ports "$::env(SCAN_ENABLE_PORT) $::env(STITCH_TEST_PORT)"]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_wns
report_tns
report_worst_slack -min
set summary [open $out_dir/report.txt w]
puts $summary "$design after stitching, slow corner, functional constraints, placement parasitics"
puts $summary ""
puts $summary [format "%-34s %12d" "flops on chains" [llength $members]]
puts $summary [format "%-34s %12d" "scan flops off the chains" [llength $off_chain]]
puts $summary [format "%-34s %12d" "chains" $chain_count]
puts $summary [format "%-34s %12.0f" "chain wire, Manhattan (um)" $total_wire]
puts $summary [format "%-34s %12d" "scan enable loads" $enable_loads]
puts $summary [format "%-34s %12d" "scan enable tree buffers" $enable_buffers]
puts $summary [format "%-34s %12d" "buffers added by repair" $buffers]
puts $summary [format "%-34s %12.1f" "setup WNS (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-34s %12.1f" "setup TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-34s %12.1f" "hold worst slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [exec cat $out_dir/report.txt]
