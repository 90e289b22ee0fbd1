set design $::env(DESIGN)
set out_dir build/flow/cts
file mkdir $out_dir
read_db $::env(CTS_INPUT_ODB)
set block [ord::get_db_block]

source flow/corners.tcl
read_sdc $::env(FUNC_SDC)

# Parasitics estimate
# The platform estimates clock wires at about 51 ohm/um, while the tree is routed on
# M5 and above, so we take the clock wire from that layer.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_dont_use $::env(LIB_DONT_USE)
set_dont_use $::env(REPAIR_SLVT_CELLS)

# Macro clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks them well apart
# from the registers. We take their clock pins off clk here and hang them on the
# register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "macro clock pins taken off clk: [llength $macro_pins]"

# Clock tree
# The trunk gets our own rule after timing repair, so the builder adds none. Its dummy
# loads are left out, because it stops on them with CTS-0118 (no physical INVx1).
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none \
  -dont_use_dummy_load

# Macros onto the register tree
# Each macro gets a pair of buffers of its own, fed from the net that feeds a nearby
# branch buffer one level above the register leaf buffers, so that macros sit at the
# same depth as the registers. The bank pins lie up to 110 um from the nearest branch
# buffer, so the first buffer goes halfway and the second beside the 25 fF pin.
# Every macro takes a different branch buffer.
set branch_buffers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set leaf [[$iterm getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match clkbuf* [[$leaf getInst] getName]]} continue
  set branch [[[$leaf getInst] findITerm A] getNet]
  set branch_driver [$branch getFirstOutput]
  if {$branch_driver ne "NULL" && [string match clkbuf* [[$branch_driver getInst] getName]]} {
    dict set branch_buffers [[$branch_driver getInst] getName] [$branch_driver getInst]
  }
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set macro_nets {}
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  if {[dict exists $macro_nets [$macro getName]]} {
    $iterm connect [dict get $macro_nets [$macro getName]]
    continue
  }
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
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
  set index [dict size $macro_nets]
  set first [odb::dbInst_create $block $buffer_master clkbuf_macro_${index}_0]
  set second [odb::dbInst_create $block $buffer_master clkbuf_macro_${index}_1]
  $first setLocation [expr {($branch_x + $pin_x) / 2}] [expr {($branch_y + $pin_y) / 2}]
  $second setLocation $pin_x $pin_y
  set middle_net [odb::dbNet_create $block clknet_macro_${index}_0]
  set net [odb::dbNet_create $block clknet_macro_${index}_1]
  foreach buffer [list $first $second] {
    $buffer setPlacementStatus PLACED
  }
  foreach new_net [list $middle_net $net] {
    $new_net setSigType CLOCK
  }
  [$first findITerm A] connect $feed_net
  [$first findITerm Y] connect $middle_net
  [$second findITerm A] connect $middle_net
  [$second findITerm Y] connect $net
  $iterm connect $net
  dict set macro_nets [$macro getName] $net
  puts [format "%s: fed from %s, %.1f um from branch buffer %s" [$macro getName] \
    [$feed_net getName] [ord::dbu_to_microns $nearest_distance] $nearest]
}
global_connect
detailed_placement

# Propagated clocks
# The port budgets count from the registers' mean clock arrival, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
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
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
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
