set design $::env(DESIGN)
set out_dir build/flow/cts
file mkdir $out_dir
read_db $::env(CTS_INPUT_ODB)
set block [ord::get_db_block]

source flow/corners.tcl

# Parasitics estimate
# The platform estimates clock wires at about 51 ohm/um, while the tree is routed on
# M5 and above, so we take the clock wire from that layer.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_dont_use $::env(LIB_DONT_USE)
set_dont_use $::env(REPAIR_SLVT_CELLS)
read_sdc $::env(FUNC_SDC)

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc loads_of {iterm} {
  lmap load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set load
  }
}

# Macro clock gates off the tree
# The tree builder puts macros on a tree of their own, which clocks them well apart
# from the registers. Every macro clock pin hangs on a clock gate of its own wrapper,
# so we take those gates' clock pins off clk here and hang the gates on the register
# tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_gates {}
set register_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    error "[$inst getName] has its clock pin on clk without a clock gate"
  }
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [loads_of [$inst findITerm GCLK]]
  if {[llength $loads] && [lsearch -not [lmap load $loads {[[$load getInst] getMaster] isBlock}] 1] < 0} {
    lappend macro_gates $inst
  } else {
    lappend register_gates $inst
  }
}
foreach gate $macro_gates {
  [$gate findITerm CLK] disconnect
}
puts "macro clock gates taken off clk: [llength $macro_gates]"

# Register clock gates
# The tree is built through these. Each gate goes to the centre of its registers
# first, so that the builder's subtree below it starts among them.
foreach gate $register_gates {
  lassign [centre_of [loads_of [$gate findITerm GCLK]]] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
}
detailed_placement
puts "register clock gates: [llength $register_gates]"

# Clock tree
# The trunk gets our own rule after timing repair, so the builder adds none. Its dummy
# loads are left out, because it stops on them with CTS-0118 (no physical INVx1).
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none \
  -dont_use_dummy_load

# Free tree
# The nets on the way from clk to each register that no gate clocks. A branch
# buffer behind a register clock gate must never feed a macro, and the report
# tells gated registers from free ones by these nets.
proc clock_source {iterm} {
  global clock_net source_of
  set net [$iterm getNet]
  set path {}
  while {$net ne $clock_net && ![dict exists $source_of [$net getName]]} {
    lappend path [$net getName]
    set inst [[$net getFirstOutput] getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      set source [$inst getName]
      break
    }
    set net [$input getNet]
  }
  if {![info exists source]} {
    set source [expr {$net eq $clock_net ? "" : [dict get $source_of [$net getName]]}]
  }
  foreach name $path {
    dict set source_of $name $source
  }
  return $source
}

set source_of {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
    clock_source $iterm
  }
}
set free_nets [dict create [$clock_net getName] 1]
dict for {name source} $source_of {
  if {$source eq ""} {
    dict set free_nets $name 1
  }
}

# Macros onto the register tree
# Each macro gets a clock buffer of its own, fed from the net that feeds a nearby
# branch buffer one level above the register leaf buffers, so that macros sit at
# the same depth as the registers. The bank pins lie up to 110 um from the
# nearest branch buffer, so the buffer goes halfway, and the macro's clock gates,
# sized to CTS_MACRO_GATE, beside their 25 fF pins, where the second of two
# buffers stood before the macros were gated. Gates that clock the same macros
# share the buffer (the read and write gates of the hit and stale memory, and
# those of the learn queue's two halves), so that both ports keep one arrival.
# Every buffer takes a different branch buffer.
set branch_buffers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set leaf [[$iterm getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match clkbuf* [[$leaf getInst] getName]]} continue
  set branch [[[$leaf getInst] findITerm A] getNet]
  if {![dict exists $free_nets [$branch getName]]} continue
  set branch_driver [$branch getFirstOutput]
  if {$branch_driver ne "NULL" && [string match clkbuf* [[$branch_driver getInst] getName]]} {
    dict set branch_buffers [[$branch_driver getInst] getName] [$branch_driver getInst]
  }
}

set macro_groups {}
foreach gate $macro_gates {
  set pins [loads_of [$gate findITerm GCLK]]
  set macros [lsort -unique [lmap load $pins {[$load getInst] getName}]]
  dict lappend macro_groups $macros [list $gate $pins]
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
set index 0
dict for {macros gates} $macro_groups {
  lassign [centre_of [concat {*}[lmap gate $gates {lindex $gate 1}]]] pin_x pin_y
  set nearest ""
  set nearest_distance 0
  dict for {name branch} $branch_buffers {
    lassign [$branch getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  set branch [dict get $branch_buffers $nearest]
  dict unset branch_buffers $nearest
  set feed_net [[$branch findITerm A] getNet]
  lassign [$branch getLocation] branch_x branch_y
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation [expr {($branch_x + $pin_x) / 2}] [expr {($branch_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  foreach entry $gates {
    lassign $entry gate pins
    lassign [centre_of $pins] gate_x gate_y
    $gate swapMaster $gate_master
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    [$gate findITerm CLK] connect $net
  }
  puts [format "%s: fed from %s, %.1f um from branch buffer %s" [join $macros] \
    [$feed_net getName] [ord::dbu_to_microns $nearest_distance] $nearest]
  incr index
}
global_connect
detailed_placement

# Gates after legalization
foreach gate $macro_gates {
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach load [loads_of [$gate findITerm GCLK]] {
    lassign [lrange [$load getAvgXY] 1 2] x y
    set far [expr {max($far, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  puts [format "%s: %s, %.1f um from its farthest macro clock pin" [$gate getName] \
    [[$gate getMaster] getName] [ord::dbu_to_microns $far]]
}

# Propagated clocks
# The port budgets count from the registers' mean clock arrival, so the SDC is read
# again now that the tree exists. They take their reference register as they are
# read, so the estimate comes first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_clock_skew -setup > $out_dir/skew_before_repair.txt
report_wns
report_worst_slack -min

# Timing repair at both corners
# Setup repair may swap cells to SLVT, whose share the specification caps at a
# quarter of the cells. Hold buffers stay LVT, since SLVT only adds leakage there.
unset_dont_use $::env(REPAIR_SLVT_CELLS)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS)
set_dont_use $::env(REPAIR_SLVT_CELLS)
unset_dont_use $::env(REPAIR_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS)
set_dont_use $::env(REPAIR_HOLD_CELLS)
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Trunk rule
# Nets that feed only tree buffers get double spacing. Leaf nets keep the default
# rule, since they are short and there are several hundred of them. The width stays
# the default: the width tables of M4 to M7 allow 0.024 um and then 0.12 um, and a
# doubled wire beside a via's narrower landing is no rectangle, which left about
# 800 rectangle-only markers on M4 and M5 that eleven router iterations did not
# clear (runs/route_01.rst).
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets 0
foreach net [$block getNets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {$loads eq {} || [lsearch -not $loads clkbuf*] >= 0} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
puts "trunk nets with the double rule: $trunk_nets"

write_db $out_dir/$design.odb

# Clock reports
estimate_parasitics -placement
report_clock_skew -setup > $out_dir/skew.txt
report_clock_skew -hold >> $out_dir/skew.txt
report_clock_latency -clocks clk > $out_dir/latency.txt

# Register and macro arrivals
set summary [open $out_dir/report.txt w]
puts $summary "$design after clock tree synthesis, placement parasitics"
puts $summary ""
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set kind macros
  } elseif {[dict exists $free_nets [[$iterm getNet] getName]]} {
    set kind registers
  } else {
    set kind "gated registers"
  }
  dict for {corner seconds} $corners {
    dict lappend arrivals "$kind $corner" [expr {$seconds * 1e12}]
  }
}
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  puts $summary [format "%-34s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" "clk arrival, $key" \
    [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
puts $summary ""

source flow/corner_report.tcl

# Cells
set buffers 0
set clock_buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match BUF* [$master getName]]} {
    incr buffers
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
  }
}
puts $summary ""
puts $summary [format "%-34s %12d" "clock buffers" $clock_buffers]
puts $summary [format "%-34s %12d" "buffers" $buffers]
puts $summary [format "%-34s %12.1f" "cell area with taps (um2)" $cell_area]
close $summary
puts [exec cat $out_dir/report.txt]
