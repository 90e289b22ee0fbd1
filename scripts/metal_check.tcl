# Router checks near a metal-only change, and setup and hold on the extraction
set_thread_count 4
set layout $::env(METAL_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(LIB_TECH_LEF)
  foreach lef [concat $::env(LIB_CELL_LEFS) $::env(LIB_MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]

# Router checks
# They run before extraction, which drops the router's patches.
if {[info exists ::env(METAL_DRC_BOX)] && $::env(METAL_DRC_BOX) ne ""} {
  drt::check_drc -box $::env(METAL_DRC_BOX) -output_file [file rootname $::env(METAL_TIMING)].drc
}

# Extraction as in the final stage
source flow/corners.tcl
define_process_corner -ext_model_index 0 typical
set spef [file rootname $::env(METAL_TIMING)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Worst paths
proc worst_slack {side corner args} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return "none"
  }
  format %.1f [sta::time_sta_ui [$path slack]]
}

set report [open $::env(METAL_TIMING) w]
puts $report "$layout"
puts $report [format "%-56s %10s" "setup WNS, slow (ps)" [worst_slack max slow]]
puts $report [format "%-56s %10s" "hold worst slack, fast (ps)" [worst_slack min fast]]
puts $report [format "%-56s %10.1f" "setup TNS, slow (ps)" [sta::total_negative_slack -scene slow -max]]

if {[info exists ::env(METAL_NETS)] && $::env(METAL_NETS) ne ""} {
  set channel [open $::env(METAL_NETS)]
  foreach name [split [string trim [read $channel]] \n] {
    set name [string trim $name]
    if {$name eq "" || [$block findNet $name] eq "NULL"} continue
    set pins [get_pins -quiet -of_objects [get_nets $name]]
    if {[llength $pins] == 0} continue
    puts $report [format "%-56s %10s %10s" "through $name (setup slow, hold fast)" \
      [worst_slack max slow -through $pins] [worst_slack min fast -through $pins]]
  }
  close $channel
}
close $report
puts [exec cat $::env(METAL_TIMING)]
