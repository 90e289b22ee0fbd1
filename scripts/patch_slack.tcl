# Slack where the learn switch's gate can go, on the final database (openroad)
# PATCH_CORNER is slow (setup) or fast (hold); one corner a session, so that the
# fast corner keeps its own clock latency.
set design $::env(DESIGN)
set corner $::env(PATCH_CORNER)
set out_dir build/flow/patch
file mkdir $out_dir
set odb build/flow/final/$design.odb
if {[info exists ::env(PATCH_ODB)]} {
  set odb $::env(PATCH_ODB)
}
read_db $odb

if {$corner eq "slow"} {
  set libs [concat $::env(LIB_CELL_FILES) $::env(LIB_MACRO_FILES) $::env(REPAIR_SLVT_SLOW_FILES)]
  set delay max
} else {
  set libs [concat $::env(CTS_FAST_CELL_FILES) $::env(CTS_FAST_MACRO_FILES) $::env(REPAIR_SLVT_FAST_FILES)]
  set delay min
}
foreach lib $libs {
  read_liberty $lib
}

# Parasitics
# "estimate" takes the global route's, for a database not yet routed in detail,
# and "extract" extracts a routed database that has no SPEF yet.
set spef build/flow/final/$design.spef
if {[info exists ::env(PATCH_SPEF)]} {
  set spef $::env(PATCH_SPEF)
}
if {$spef eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
  estimate_parasitics -global_routing
} elseif {$spef eq "extract"} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

proc register {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "$pattern matches [llength $cells] cells"
  }
  return [get_full_name $cells]
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    error "no timed path $args"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Stages of the learn flag
# Each row is the flag register the gate would feed, the register of the flag
# one stage earlier and the two key bits that stage holds.
set stages {
  L1B u_lookup_front.stage_learn\[1\]$* u_lookup_front.in_learn$* l1_key\[63\]$* l1_key\[62\]$*
  2   u_lookup_front.stage_learn\[2\]$* u_lookup_front.stage_learn\[1\]$* u_lookup_front.stage_key\[63\]$* u_lookup_front.stage_key\[62\]$*
  3   u_lookup_front.stage_learn\[3\]$* u_lookup_front.stage_learn\[2\]$* u_lookup_front.stage_key\[127\]$* u_lookup_front.stage_key\[126\]$*
  4   u_lookup_front.stage_learn\[4\]$* u_lookup_front.stage_learn\[3\]$* l3_key\[63\]$* l3_key\[62\]$*
  5   l5_learn$* u_lookup_front.stage_learn\[4\]$* u_lookup_front.stage_key\[255\]$* u_lookup_front.stage_key\[254\]$*
  6   u_result_merge.l6_learn$* l5_learn$* l5_key\[63\]$* l5_key\[62\]$*
}

set report [open $out_dir/stages_$corner.txt w]
puts $report "# Written by scripts/patch_slack.tcl: $odb, $corner corner alone, parasitics $spef, func constraints"
if {$corner eq "slow"} {
  puts $report [format "%-5s %-40s %12s %14s %14s" stage "flag register fed" "flag D (ps)" "key bit 63 (ps)" "key bit 62 (ps)"]
} else {
  puts $report [format "%-5s %-40s %12s" stage "flag register fed" "flag D hold (ps)"]
}
foreach {stage flag source bit63 bit62} $stages {
  set flag [register $flag]
  register $source
  if {$corner eq "slow"} {
    set through63 [worst -path_delay max -through [get_pins [register $bit63]/QN]]
    set through62 [worst -path_delay max -through [get_pins [register $bit62]/QN]]
    puts $report [format "%-5s %-40s %12s %14s %14s" $stage $flag [worst -path_delay max -to [get_pins $flag/D]] $through63 $through62]
  } else {
    puts $report [format "%-5s %-40s %12s" $stage $flag [worst -path_delay min -to [get_pins $flag/D]]]
  }
}

# Register end
# The CTRL flags and the read data bits 11:8 take the patch's other inputs.
puts $report ""
foreach pattern {learn_en$* sweep_en$* u_axi_slave.read_data_q\[8\]$* u_axi_slave.read_data_q\[11\]$*} {
  set cell [register $pattern]
  puts $report [format "%-46s D %s %8s ps" $cell [expr {$corner eq "slow" ? "setup" : "hold"}] \
    [worst -path_delay $delay -to [get_pins $cell/D]]]
}
close $report
puts [exec cat $out_dir/stages_$corner.txt]
