set design $::env(DESIGN)
file mkdir build/flow/floorplan

# Netlist and views
read_lef $::env(LIB_TECH_LEF)
foreach lef [concat $::env(LIB_CELL_LEFS) $::env(LIB_MACRO_LEFS)] {
  read_lef $lef
}
read_verilog build/flow/synth/$design.v
link_design $design

# Outline
# The core was fixed at RTL freeze from the synthesized cell area and the macros
# at the starting utilization and aspect ratio. The utilization that the
# present netlist gives in it is reported, and the floorplan check holds it.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $::env(FLOORPLAN_CORE_WIDTH)
set core_height $::env(FLOORPLAN_CORE_HEIGHT)
set core_area [expr {$core_width * $core_height}]

# The die margin leaves room for the pins and their first via outside the rows.
set margin $::env(FLOORPLAN_DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(FLOORPLAN_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db build/flow/floorplan/$design.odb
