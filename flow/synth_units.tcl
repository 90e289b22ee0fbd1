# Synthesis cells by unit instance, with the recipe of synth.tcl
yosys -import

set design $::env(DESIGN)
set out_dir build/flow/synth_units
set report_file runs/synth_units.txt
set flat_netlist build/flow/synth/$design.v
file mkdir $out_dir

# Libraries
set liberty_args {}
foreach lib $::env(LIB_CELL_FILES) {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
foreach lib $::env(LIB_MACRO_FILES) {
  read_liberty -lib $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# RTL
set slang_args [list --keep-hierarchy --top $design -G CAM_DEPTH=$::env(CAM_DEPTH) --ignore-assertions]
foreach macro $::env(SYNTH_MACROS) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

proc answer {args} {
  return [tee -q -s result.string {*}$args]
}

proc count {args} {
  set text [answer select -count {*}$args]
  if {![regexp {^(\d+) objects} $text -> number]} {
    error "unexpected select answer: $text"
  }
  return $number
}

proc area {} {
  global liberty_args
  if {![regexp {Chip area for module '[^']+': ([0-9.]+)} [answer stat {*}$liberty_args] -> value]} {
    error "no chip area in the stat report"
  }
  return $value
}

# Unit instances
# read_slang gives every instance a module of its own, so keeping the modules
# of the top's instances keeps exactly those instances. Units below them are
# flattened into their parent as usual.
proc instances {args} {
  global design
  set names {}
  foreach line [split [answer select -list {*}$args] \n] {
    set line [string trim $line]
    if {[string match $design/* $line]} {
      lappend names [string range $line [string length $design/] end]
    }
  }
  return [lsort -dictionary $names]
}

set units [instances $design/c:* %M %C $design/* %i]
if {[llength $units] == 0} {
  error "no unit instances found in $design"
}
setattr -mod -set keep_hierarchy 1 $design/c:* %M

set top_macros {}
set macro_types {}
foreach macro $::env(SYNTH_MACROS) {
  foreach instance [instances $design/t:$macro] {
    lappend top_macros [list $instance $macro]
  }
  lappend macro_types t:$macro
  if {[llength $macro_types] > 1} {
    lappend macro_types %u
  }
}

# Generic synthesis
synth -top $design -flatten -noabc -extra-map $::env(SYNTH_CARRY_MAP)
opt_clean -purge

# Flops
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# Cell mapping for delay
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $channel "set_load $::env(SYNTH_LOAD_FF)"
close $channel
abc -D $::env(SYNTH_CLOCK_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args

# Clean-up, ties and buffers, each unit on its own
opt_clean -purge
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped
tee -q -o $out_dir/stat.txt stat {*}$liberty_args

# Counts by instance
proc tally {selection} {
  global liberty_args macro_types
  set total [count {*}$selection t:* %i]
  set buffers [count {*}$selection t:BUF* %i]
  set ties [count {*}$selection t:TIE* %i]
  set flops [count {*}$selection t:DFF* t:SDF* %u %i]
  set macros [count {*}$selection {*}$macro_types %i]
  set area 0.0
  if {$total > $macros} {
    set stat [answer stat {*}$liberty_args {*}$selection t:* %i]
    if {![regexp {Chip area for module '[^']+': ([0-9.]+)} $stat -> area]} {
      error "no chip area in the stat report of $selection"
    }
  }
  return [list $total [expr {$total - $buffers - $ties}] $buffers $ties $flops $macros $area]
}

set rows {}
foreach instance $units {
  set module [lindex [split [string trim [answer select -list-mod $design/$instance %M]] \n] 0]
  if {$module eq ""} {
    error "no module for $instance"
  }
  lappend rows [list $instance [lindex [split $module \$] 0] {*}[tally [list $design/$instance %M]]]
}
foreach pair $top_macros {
  lassign $pair instance macro
  lappend rows [list $instance $macro {*}[tally [list $design/$instance]]]
}
set glue [list $design/t:*]
foreach instance [concat $units [lmap pair $top_macros {lindex $pair 0}]] {
  lappend glue $design/$instance %d
}
lappend rows [list (glue) $design {*}[tally $glue]]

set sums {0 0 0 0 0 0 0.0}
foreach row $rows {
  set sums [lmap sum $sums value [lrange $row 2 end] {expr {$sum + $value}}]
}

# The instance rows must add up to the same design flattened.
setattr -mod -unset keep_hierarchy *
flatten -noscopeinfo
set hierarchy_total [count t:*]
set hierarchy_logic [expr {$hierarchy_total - [count t:BUF*] - [count t:TIE*]}]
set hierarchy_area [area]
if {$hierarchy_total != [lindex $sums 0] || $hierarchy_logic != [lindex $sums 1]} {
  error "instance rows give [lindex $sums 0] cells and [lindex $sums 1] logic cells, the flattened design $hierarchy_total and $hierarchy_logic"
}
if {abs($hierarchy_area - [lindex $sums 6]) > 0.01} {
  error "instance rows give [lindex $sums 6] um2, the flattened design $hierarchy_area um2"
}

# Flat synthesis for comparison
design -reset
read_verilog $flat_netlist
set flat_total [count $design/t:*]
set flat_logic [expr {$flat_total - [count $design/t:BUF*] - [count $design/t:TIE*]}]
set flat_area [area]

# Report
set report [open $report_file w]
puts $report "# Generated by flow/synth_units.tcl (make synth-units) from $::env(DESIGN_JSON) (CAM_DEPTH $::env(CAM_DEPTH))"
puts $report "# Each instance in $design is mapped as its own module. logic = cells - buffers - ties, as in"
puts $report "# runs/synth_cells.txt, so macros count as logic cells. Area is standard cells only."
set format "%-16s %-18s %7s %7s %7s %5s %6s %6s %10s"
puts $report [format $format instance module cells logic buffers ties flops macros area_um2]
foreach row [concat $rows [list [list total "" {*}$sums]]] {
  lassign $row instance module total logic buffers ties flops macros area
  puts $report [format $format $instance $module $total $logic $buffers $ties $flops $macros [format %.3f $area]]
}
puts $report ""
puts $report "# Flat is the synth stage's netlist ($flat_netlist)."
puts $report "hierarchical_logic_cells $hierarchy_logic"
puts $report "flat_logic_cells $flat_logic"
puts $report "difference_logic_cells [expr {$hierarchy_logic - $flat_logic}]"
puts $report "hierarchical_area_um2 [format %.3f $hierarchy_area]"
puts $report "flat_area_um2 [format %.3f $flat_area]"
puts $report "difference_area_um2 [format %.3f [expr {$hierarchy_area - $flat_area}]]"
close $report
