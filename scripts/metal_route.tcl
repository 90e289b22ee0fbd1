# Metal-only route of the changed nets among the held wires of every other net
# The router's result depends on the thread count, so it is pinned.
set_thread_count 4
set out_dir $::env(METAL_OUT)
file mkdir $out_dir

# Kit and patched layout
# The layout comes from DEF, since this method crashed on the routed .odb.
read_lef $::env(LIB_TECH_LEF)
foreach lef [concat $::env(LIB_CELL_LEFS) $::env(LIB_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

set cell_count [llength [$block getInsts]]

# Changed nets
set changed {}
set channel [open $::env(METAL_NETS)]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match #* $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(METAL_DEF)"
  }
  if {[$net isSpecial]} {
    error "changed net $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    puts "Removing the old wires of changed net $name"
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $name 1
}
close $channel
if {[dict size $changed] == 0} {
  error "$::env(METAL_NETS) lists no net"
}

# Held nets
# Each signal and clock net other than the changed ones becomes special, with
# its wires copied to special wires, so the routers take them as fixed shapes.
# dbWirePathItr gives the segments, with their extensions and rule widths, and
# the vias, but skips the router's RECT patches. The decoder reports those
# without their offsets in Tcl, so the offsets are read from the wire's raw
# opcodes (14, then three operands) and placed at the decoder's last point.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc hold_wire {net} {
  global paths path path_shape decoder
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0

  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }

  set rect_offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rect_offsets [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      incr index 3
    }
  }
  if {[llength $rect_offsets] > 0} {
    $decoder begin $wire
    set x 0
    set y 0
    set rect 0
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        4 { lassign [$decoder getPoint] x y }
        5 { lassign [$decoder getPoint_ext] x y }
        8 {
          lassign [lindex $rect_offsets $rect] x1 y1 x2 y2
          odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}] NONE
          incr rect
          incr count
        }
      }
    }
    if {$rect != [llength $rect_offsets]} {
      error "net [$net getName]: $rect patches decoded, [llength $rect_offsets] in the opcodes"
    }
  }

  odb::dbWire_destroy $wire
  return $count
}

set started [clock milliseconds]
set held 0
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    incr held_shapes [hold_wire $net]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
  $net setSpecial
  incr held
}
puts [format "Held %d nets as special, %d shapes, in %.1f s" $held $held_shapes \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $unrouted] > 0} {
  puts "Held nets without wires: [llength $unrouted] ([lrange $unrouted 0 9])"
}

# Global route
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
global_route -allow_congestion -verbose

# Detailed route
detailed_route -output_drc $out_dir/markers.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1
set markers [drt::detailed_route_num_drvs]

# Antennas on the wires
# Only routing may mend a violation, since a diode would be a new cell. The
# kit's technology LEF has no antenna rules, so the count of layers with
# rules goes into the summary beside the checker's result.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_layers
  }
}
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]

# Routed changed nets
set unrouted_changed {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted_changed $name
  }
}
write_def $out_dir/routed.def

set summary [open $out_dir/summary.txt w]
puts $summary "changed nets        [dict size $changed]"
puts $summary "held nets           $held"
puts $summary "held shapes         $held_shapes"
puts $summary "held without wires  [llength $unrouted]"
puts $summary "router markers      $markers"
puts $summary "antenna nets        $antenna_nets (layers with antenna rules: $antenna_layers)"
puts $summary "unrouted changed    [llength $unrouted_changed] $unrouted_changed"
puts $summary "cells added         [expr {[llength [$block getInsts]] - $cell_count}]"
close $summary
puts [exec cat $out_dir/summary.txt]

if {$markers > 0 || $antenna_nets > 0 || [llength $unrouted_changed] > 0 \
    || [llength [$block getInsts]] != $cell_count} {
  puts "ERROR: the changed nets are not clean, see $out_dir"
  exit 1
}
