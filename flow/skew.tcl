set design $::env(DESIGN)
set out_dir build/flow/skew
file mkdir $out_dir
read_db build/flow/groute/$design.odb
set block [ord::get_db_block]

source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
foreach {layer adjustment} $::env(GROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Useful skew at the banks
# A bank whose read data misses setup while its inputs have room is clocked one
# tree level earlier: the clock buffer ahead of its clock gate is fed from the
# net above its branch buffer, which moves its clock about 35 ps at the slow
# corner.
proc worst_slack_of {args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -scenes slow -format end -group_path_count 1
  set text [sta::redirect_string_end]
  if {![regexp {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    error "no slack in: $text"
  }
  return $slack
}
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  set into [worst_slack_of -to [get_pins $name/*_in*]]
  set out [worst_slack_of -from [get_pins $name/clk]]
  if {$out >= 0 || $into < $::env(SKEW_ADVANCE_MIN_PS)} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set first [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  set branch [[[$first findITerm A] getNet] getFirstOutput]
  if {![string match ICG* [[$gate getMaster] getName]] || ![string match clkbuf_macro_* [$first getName]] \
    || ![string match clkbuf* [[$branch getInst] getName]]} {
    error "$name has no clock gate and macro clock buffer under a tree buffer"
  }
  set above [[[$branch getInst] findITerm A] getNet]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $above
  puts "$name: clocked from [$above getName], slack into $into ps, out of $out ps"
}
global_route -end_incremental -allow_congestion

write_db $out_dir/$design.odb

