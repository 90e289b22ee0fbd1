set design $::env(DESIGN)
set out_dir build/flow/route
file mkdir $out_dir
read_db build/flow/skew/$design.odb
set block [ord::get_db_block]

source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

# The global route stage stores its guides in the database.
if {![grt::have_routes]} {
  error "the global route database holds no guides"
}

# Last repair on the routed estimate
# The rounds of the global route stage leave a few paths from the far banks
# short. Few moves remain, so this repair runs on the global route's own
# parasitics and routes the nets of each move again as it goes.
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LIB_DONT_USE)
foreach {layer adjustment} $::env(GROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
grt::set_congestion_iterations $::env(GROUTE_REPAIR_ITERATIONS)
estimate_parasitics -global_routing
report_wns
report_tns

repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN_PS) -skip_buffer_removal
set_dont_use $::env(REPAIR_SLVT_CELLS)
grt::set_congestion_iterations 100
global_route -start_incremental

# Tie cells
# One tie cell beside each load. The banks' unused upper data bits shared one
# TIELOx1 across the die, whose 484 loads saw 11 ns of slew in route_02.
repair_tie_fanout -separation 0 [join $::env(SYNTH_TIE_LOW) /]
repair_tie_fanout -separation 0 [join $::env(SYNTH_TIE_HIGH) /]

detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Detailed route
detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -or_seed 1 -verbose 1

# Antennas
# The kit's technology LEF carries no antenna rules and the library no diode, so
# the check can only report. A violation stops the stage.
set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations (see $out_dir/antenna.rpt)"
}

write_db $out_dir/$design.odb

# Router markers
set markers 0
if {[file exists $out_dir/drc.rpt]} {
  set channel [open $out_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set summary [open $out_dir/report.txt w]
puts $summary "$design after detailed route"
puts $summary ""
puts $summary [format "%-34s %12d" "router markers" $markers]
puts $summary [format "%-34s %12d" "antenna violations" $antenna_violations]
close $summary
puts [exec cat $out_dir/report.txt]
