set design $::env(DESIGN)
set out_dir build/flow/groute
file mkdir $out_dir
read_db build/flow/cts/$design.odb
set block [ord::get_db_block]

source flow/corners.tcl

# Routing layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

# Layer adjustments
# M2 and M3 hold back 50% and 30% of their tracks for pin access in the detailed
# router. The upper layers already see the power straps as blockages.
foreach {layer adjustment} $::env(GROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# With congestion allowed the router still writes its guides and the report, so an
# overflowing run can be read. The overflow count decides whether it passes.
utl::teeStringBegin
global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations 100 \
  -allow_congestion -verbose
set route_log [utl::teeStringEnd]
set channel [open $out_dir/layers.txt w]
puts -nonewline $channel $route_log
close $channel
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
  error "no overflow total in the global route report (see $out_dir/layers.txt)"
}

# Constraints
# The port budgets take their reference register as the SDC is read, so the
# routed estimate comes first.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Repair on the routed estimate
# Placement parasitics miss most of the long nets between the banks and the
# decoders (one bank output read 14 fF placed and 35 fF routed), so repair works
# from the global route's parasitics. Repairing on them directly routes the
# nets of every move again, which took minutes a move here, so each round reads
# the route's parasitics from SPEF, repairs with estimates for the nets that it
# changes, and routes those nets once at the end of the round. Changed nets are
# estimated with a wire 1.5 times the platform's, and buffers are never removed,
# since a buffer that looks idle on an estimate can be holding a long route.
set_dont_use $::env(LIB_DONT_USE)
set_dont_use $::env(REPAIR_SLVT_CELLS)
set_wire_rc -signal -resistance [expr {1.5 * 3.23151E-02}] -capacitance [expr {1.5 * 1.73323E-01}]
grt::set_congestion_iterations $::env(GROUTE_REPAIR_ITERATIONS)
set rounds $::env(GROUTE_REPAIR_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -global_routing -spef_file $out_dir/round.spef
  puts "round $round, routed estimate: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/round_$corner.spef
  }
  global_route -start_incremental
  if {$round == 1} {
    repair_design
  }
  unset_dont_use $::env(REPAIR_SLVT_CELLS)
  set_dont_use $::env(LIB_DONT_USE)
  repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN_PS) -skip_buffer_removal
  set_dont_use $::env(REPAIR_SLVT_CELLS)
  if {$round == $rounds} {
    unset_dont_use $::env(REPAIR_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN_PS)
    set_dont_use $::env(REPAIR_HOLD_CELLS)
    grt::set_congestion_iterations 100
  }
  global_connect
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose
  set repair_log [utl::teeStringEnd]
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $repair_log -> horizontal vertical overflow]} {
  error "no overflow total in the incremental route after repair"
}
check_placement -verbose

write_guides $out_dir/route.guide
write_db $out_dir/$design.odb

# Timing on the routed estimate
estimate_parasitics -global_routing
set summary [open $out_dir/report.txt w]
puts $summary "$design after global route, global route parasitics"
puts $summary ""
puts $summary [format "%-34s %12d" "overflow (gcell edges)" $overflow]
source flow/corner_report.tcl
report_clock_skew -setup > $out_dir/skew.txt
report_clock_skew -hold >> $out_dir/skew.txt
close $summary
puts [exec cat $out_dir/report.txt]
