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

# Register clock gates off the tree
# The tree builder gives each gate's clock pin a shallow tree of its own and
# balances it only coarsely against the free registers (runs/cts_02.rst: about
# 112 ps of spread). So the tree is built over all registers as if none were
# gated, and each gate is then cloned once for every leaf buffer that drives its
# registers: the clone is fed from the net above that leaf buffer and takes the
# leaf's place for those registers, at the same depth as the leaf buffer itself.
# Here every gate is recorded and taken out, and its registers go onto clk.
set gate_records {}
foreach gate $register_gates {
  set loads [loads_of [$gate findITerm GCLK]]
  foreach load $loads {
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [[$load getMTerm] getName] ne "CLK"} {
      error "[$gate getName] clocks [[$load getInst] getName]/[[$load getMTerm] getName], which is no register clock pin"
    }
  }
  dict set gate_records [$gate getName] [dict create master [[$gate getMaster] getName] \
    enable [[$gate findITerm ENA] getNet] pins [lmap load $loads {list [[$load getInst] getName] [[$load getMTerm] getName]}]]
  set gclk [[$gate findITerm GCLK] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $clock_net
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gclk
}
puts "register clock gates taken out: [llength $register_gates]"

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

# Register gate clones
# The registers of each gate are grouped by the net that feeds their leaf
# buffers, so that sibling leaves share one clone, and a group is then cut in
# halves along its longer side until it holds at most CTS_CLUSTER_SIZE registers
# within CTS_GATE_DIAMETER_UM. Every group gets a clone of its gate, fed from that
# net, so that the clone stands at the depth of the leaf buffers. Its enable
# comes from the gate's enable net and its test enable from the nearest leaf of
# the scan enable tree (each carries scan_en). A leaf buffer left with no load
# is removed. The clone's size is matched below to the arrival that the leaf
# buffers gave its registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrival {}
set register_pin {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  dict set register_arrival $key [dict get $corners slow]
  dict set register_pin $key $pin
}
proc register_feeds {} {
  global register_pin
  set feeds {}
  dict for {key pin} $register_pin {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    dict set feeds [[$input getNet] getName] 1
  }
  dict keys $feeds
}
proc feed_means {} {
  global block feed_origin
  sta::worst_slack_cmd max
  set sums {}
  dict for {feed origin} $feed_origin {
    foreach iterm [[$block findNet $feed] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict lappend sums $origin [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    }
  }
  dict map {feed values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}
set feed_origin {}
foreach feed [register_feeds] {
  if {[[$block findNet $feed] getFirstOutput] ne "NULL"} { dict set feed_origin $feed $feed }
}
set feed_before [feed_means]

set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match "$::env(SCAN_ENABLE_PORT)_tree_0_*" [$inst getName]]} {
    lappend enable_leaves [list {*}[lrange [[$inst findITerm Y] getAvgXY] 1 2] [[$inst findITerm Y] getNet]]
  }
}
if {![llength $enable_leaves]} {
  error "no leaf of the scan enable tree found"
}
proc nearest_enable {x y} {
  global enable_leaves
  set best ""
  foreach leaf $enable_leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc split_group {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set diameter [ord::microns_to_dbu $::env(CTS_GATE_DIAMETER_UM)]
  if {[llength $items] <= $::env(CTS_CLUSTER_SIZE) && max($width, $height) <= $diameter} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  concat [split_group [lrange $items 0 [expr {$half - 1}]]] [split_group [lrange $items $half end]]
}

set db [ord::get_db]
set clones {}
set clone_target {}
set clone_pins {}
set emptied {}
dict for {gate_name record} $gate_records {
  set groups {}
  foreach pin [dict get $record pins] {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
      error "$inst_name/$pin_name: its clock net has no buffer with an input net"
    }
    set feed_net [[[$driver getInst] findITerm A] getNet]
    dict set emptied [[$driver getInst] getName] 1
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    dict lappend groups [$feed_net getName] [list $x $y $iterm]
  }
  set index 0
  dict for {feed_name items} $groups {
    set feed_net [$block findNet $feed_name]
    foreach group [split_group $items] {
      set iterms [lmap item $group {lindex $item 2}]
      lassign [centre_of $iterms] x y
      set clone [odb::dbInst_create $block [$db findMaster [dict get $record master]] ${gate_name}_leaf_$index]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${gate_name}_leaf_${index}_gclk]
      $net setSigType CLOCK
      [$clone findITerm CLK] connect $feed_net
      [$clone findITerm ENA] connect [dict get $record enable]
      [$clone findITerm SE] connect [nearest_enable $x $y]
      [$clone findITerm GCLK] connect $net
      set arrivals {}
      set pins {}
      foreach iterm $iterms {
        set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lappend arrivals [dict get $register_arrival $key]
        lappend pins [dict get $register_pin $key]
        $iterm disconnect
        $iterm connect $net
      }
      dict set clone_target [$clone getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set clone_pins [$clone getName] $pins
      lappend clones $clone
      incr index
    }
  }
}
set removed 0
foreach leaf_name [dict keys $emptied] {
  set leaf [$block findInst $leaf_name]
  set net [[$leaf findITerm Y] getNet]
  if {[llength [loads_of [$leaf findITerm Y]]]} continue
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
  incr removed
}
puts "register gate clones: [llength $clones] for [dict size $gate_records] gates; leaf buffers removed: $removed"
global_connect
detailed_placement

# Feed nets and clone sizes
# A clone's clock pin loads its feed net about twice as much as a leaf buffer's
# input, and a feed net may take up to some thirty clones where it fed a dozen
# leaf buffers, which makes that branch late (runs/cts_03.rst: two branches 70
# and 98 ps behind the rest). So the arrival on each feed net is
# compared with what it was before the clones, at the net's loads, and a feed
# net whose loads came more than CTS_GATE_FEED_TOLERANCE_PS late on the mean
# gets them cut in halves along the longer side, the second half on a copy of
# its driver fed from the same net as the driver, each driver at the centre of
# its half. Then each clone takes, of CTS_GATE_SIZES, the first size whose
# registers come within CTS_GATE_TOLERANCE_PS of what the leaf buffers gave
# them, or else the size that came nearest; all clones are timed at each size,
# one timing update a size. The sizes all have the same 2.1 fF clock pin, so a
# clone's size does not move its neighbours. The smallest size, whose slew
# grows fastest with load, serves only clones of at most CTS_GATE_SMALLEST_LOADS
# registers.
set splits 0
proc split_late_feeds {rounds} {
  global block feed_origin feed_before splits
  for {set round 0} {$round < $rounds} {incr round} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set late {}
    set worst 0.0
    dict for {origin mean} [feed_means] {
      set delay [expr {($mean - [dict get $feed_before $origin]) * 1e12}]
      set worst [expr {max($worst, $delay)}]
      if {$delay > $::env(CTS_GATE_FEED_TOLERANCE_PS)} { lappend late $origin }
    }
    puts [format "feed nets, round %d: %d late, latest %.1f ps behind its arrival before the clones" \
      $round [llength $late] $worst]
    if {![llength $late]} return
    set late_nets [dict keys [dict filter $feed_origin script {net origin} {expr {$origin in $late}}]]
    foreach name $late_nets {
      set net [$block findNet $name]
      set driver [[$net getFirstOutput] getInst]
      set items {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend items [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
      }
      if {[llength $items] < 2} continue
      set xs [lmap item $items {lindex $item 0}]
      set ys [lmap item $items {lindex $item 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set items [lsort -integer -index $axis $items]
      set first [lmap item [lrange $items 0 [expr {[llength $items] / 2 - 1}]] {lindex $item 2}]
      set iterms [lmap item [lrange $items [expr {[llength $items] / 2}] end] {lindex $item 2}]
      lassign [centre_of $first] x y
      $driver setLocation $x $y
      lassign [centre_of $iterms] x y
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$splits]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block clknet_split_$splits]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $copy_net
      }
      dict set feed_origin [$copy_net getName] [dict get $feed_origin $name]
      incr splits
    }
  }
}

set gate_sizes [lmap name $::env(CTS_GATE_SIZES) {$db findMaster $name}]
proc clone_errors {} {
  global clone_pins clone_target
  sta::worst_slack_cmd max
  set errors {}
  dict for {name pins} $clone_pins {
    set values [lmap pin $pins {dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow}]
    dict set errors $name [expr {([tcl::mathop::+ {*}$values] / [llength $values] - [dict get $clone_target $name]) * 1e12}]
  }
  return $errors
}
proc report_clone_sizes {what} {
  global clones
  set errors [dict values [clone_errors]]
  set outside [llength [lsearch -all -inline -not [lmap error $errors {expr {abs($error) <= $::env(CTS_GATE_TOLERANCE_PS)}}] 1]]
  set sizes {}
  foreach clone $clones {
    dict incr sizes [[$clone getMaster] getName]
  }
  set bins {}
  foreach error $errors {
    dict incr bins [expr {int(floor($error / 10.0)) * 10}]
  }
  puts "clone arrival against the leaf buffers', by 10 ps: [lsort -integer -stride 2 $bins]"
  puts [format "clone sizes, %s: %s; arrival against the leaf buffers' %+.1f to %+.1f ps, %d clones outside %s ps" \
    $what $sizes [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $outside $::env(CTS_GATE_TOLERANCE_PS)]
}
proc size_clones {} {
  global clones gate_sizes clone_pins
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set choice {}
  set nearest {}
  foreach master $gate_sizes {
    set small [expr {[$master getName] eq [lindex $::env(CTS_GATE_SIZES) 0]}]
    foreach clone $clones {
      set name [$clone getName]
      if {[dict exists $choice $name]} continue
      if {$small && [llength [dict get $clone_pins $name]] > $::env(CTS_GATE_SMALLEST_LOADS)} continue
      $clone swapMaster $master
    }
    dict for {name error} [clone_errors] {
      if {[dict exists $choice $name]} continue
      if {$small && [llength [dict get $clone_pins $name]] > $::env(CTS_GATE_SMALLEST_LOADS)} continue
      if {![dict exists $nearest $name] || abs($error) < abs([lindex [dict get $nearest $name] 1])} {
        dict set nearest $name [list $master $error]
      }
      if {abs($error) <= $::env(CTS_GATE_TOLERANCE_PS)} { dict set choice $name $master }
    }
  }
  foreach clone $clones {
    set name [$clone getName]
    $clone swapMaster [expr {[dict exists $choice $name] ? [dict get $choice $name] : [lindex [dict get $nearest $name] 0]}]
  }
  report_clone_sizes "at the sizes chosen"
}

split_late_feeds $::env(CTS_GATE_FEED_ROUNDS)
size_clones
puts "feed nets split: $splits"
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
# Opening the SLVT cells opens their weak and delay cells too, so the platform's
# bar is laid again over them (route_15 took SLVT delay cells for buffers).
unset_dont_use $::env(REPAIR_SLVT_CELLS)
set_dont_use $::env(LIB_DONT_USE)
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
