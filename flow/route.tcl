set design $::env(DESIGN)
set out_dir build/flow/route
file mkdir $out_dir
read_db build/flow/skew/$design.odb
set block [ord::get_db_block]

source flow/corners.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

# The global route stage stores its guides in the database.
if {![grt::have_routes]} {
  error "the global route database holds no guides"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LIB_DONT_USE)
foreach {layer adjustment} $::env(GROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
grt::set_congestion_iterations $::env(GROUTE_REPAIR_ITERATIONS)
estimate_parasitics -global_routing

# Constraints
# The flow's constraints leave scan_en free, so that this stage's repairs see
# the scan paths and the scan enable tree (see constraints/flow.sdc). They come
# after the routed estimate, since the port budgets take their reference
# register as they are read.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_wns
report_tns

# Last repair on the routed estimate
# The rounds of the global route stage leave long nets over the slew limit and a
# few paths from the far banks short. Few moves remain, so this repair runs on the
# global route's own parasitics and routes the nets of each move again as it
# goes: slew and capacitance first, then setup, then hold at both corners, which
# also covers the shift mode's scan paths. Cells that the database gains by hand
# below come after these repairs, since the estimator refuses to repair once
# nets have changed outside its own moves (EST-0104).
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(REPAIR_ROUTE_SETUP_MARGIN_PS) -skip_buffer_removal
set_dont_use $::env(REPAIR_SLVT_CELLS)
unset_dont_use $::env(REPAIR_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN_PS)
set_dont_use $::env(REPAIR_HOLD_CELLS)

# Hold left by the repair
source flow/hold.tcl
set hold_cells [repair_hold_pins $::env(GROUTE_HOLD_MARGIN_PS) hold_pin]

# Port buffers and tie cells
# The scan ports are joined to the chains after the ports were buffered, so each
# scan_in gets its buffer here. One tie cell goes beside each load: the banks'
# unused upper data bits shared one TIELOx1 across the die, whose 484 loads saw
# 11 ns of slew in route_02.
# The first legalization sets up the placer's grid, which repair_tie_fanout
# needs to place its cells.
grt::set_congestion_iterations 100
global_route -start_incremental
detailed_placement
set port_buffers 0
set buffer_master [[ord::get_db] findMaster $::env(REPAIR_PORT_BUFFER)]
set core [$block getCoreArea]
foreach port [get_ports {scan_in[*]}] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]} $name -> bit
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  lassign [lrange [$bterm getFirstPinLocation] 1 2] x y
  set x [expr {max([$core xMin], min([$core xMax], $x))}]
  set y [expr {max([$core yMin], min([$core yMax], $y))}]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_${bit}_buffer]
  set buffered [odb::dbNet_create $block scan_in_${bit}_buffered]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  incr port_buffers
}
global_connect
puts "scan_in port buffers: $port_buffers"
repair_tie_fanout -separation 0 [join $::env(SYNTH_TIE_LOW) /]
repair_tie_fanout -separation 0 [join $::env(SYNTH_TIE_HIGH) /]
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.txt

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
puts $summary [format "%-34s %12d" "scan_in port buffers" $port_buffers]
puts $summary [format "%-34s %12d" "delay cells at hold pins" $hold_cells]
puts $summary [format "%-34s %12d" "router markers" $markers]
puts $summary [format "%-34s %12d" "antenna violations" $antenna_violations]
close $summary
puts [exec cat $out_dir/report.txt]
