set design $::env(DESIGN)
set out_dir build/flow/final
file mkdir $out_dir
read_db build/flow/fill/$design.odb
set block [ord::get_db_block]

# Database, DEF and netlist
# These are written before extraction, which drops the router's patches.
global_connect
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} \
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/$design.v

# Extraction
source flow/corners.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef -corner slow $out_dir/$design.spef
read_spef -corner fast $out_dir/$design.spef
# The constraints come after the extraction, so that the port budgets take
# their reference register on the final wires, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Timing by corner
set summary [open $out_dir/report.txt w]
puts $summary "$design after detailed route, extracted parasitics (one typical RC for both corners)"
puts $summary ""
source flow/corner_report.tcl

# Cells
set counts [dict create logic 0 slvt 0 spares 0 fill 0 taps 0 macros 0]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[lsearch -exact $physical_only $name] >= 0} {
    dict incr counts [expr {[string match TAPCELL* $name] ? "taps" : "fill"}]
  } elseif {[string match spare_* [$inst getName]]} {
    dict incr counts spares
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  } else {
    dict incr counts logic
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts $summary ""
dict for {kind count} $counts {
  puts $summary [format "%-34s %12d" "cells, $kind" $count]
}
puts $summary [format "%-34s %12.1f" "cell area, no fill, taps or spares (um2)" $cell_area]
puts $summary [format "%-34s %12.1f" "spare cell area (um2)" $spare_area]
close $summary
puts [exec cat $out_dir/report.txt]
