set design $::env(DESIGN)
set out_dir build/flow/ports
file mkdir $out_dir
file delete -force $out_dir/drc.rpt
read_db build/flow/swap/$design.odb
set block [ord::get_db_block]

source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
foreach {layer adjustment} $::env(GROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Port registers at the leaf level
# The port budgets count from the mean clock arrival of the port registers,
# and sign-off holds each of them within 42 ps of it. The tree builder can
# hang a register straight on a buffer above the leaves, some 60 ps early at
# SS (pt_out_data[511] in route_17). Such a register moves to the nearest leaf
# buffer that the same buffer drives, which puts it at the leaves' arrival.
# Port registers are found through buffers and inverters from each data port.
proc single_input {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact {clk ts_clk} [$bterm getName]] >= 0} continue
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set insts [list [$driver getInst]]
      } else {
        set insts {}
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] eq "NULL" || [[$iterm getMTerm] getName] eq "D"} {
            lappend insts $inst
          }
        }
      }
      foreach inst $insts {
        if {[regexp {^S?DF} [[$inst getMaster] getName]]} {
          if {[lsearch -exact $port_registers $inst] < 0} {
            lappend port_registers $inst
          }
        } elseif {[single_input $inst]} {
          if {[$bterm getIoType] eq "OUTPUT"} {
            set pin [input_of $inst]
          } else {
            set pin [$inst findITerm Y]
          }
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
}
puts "port registers: [llength $port_registers]"

global_route -start_incremental
set moves {}
foreach inst $port_registers {
  set clock_pin [$inst findITerm CLK]
  set above [$clock_pin getNet]
  set driver [[$above getFirstOutput] getInst]
  if {![string match clkbuf_* [$driver getName]] || [string match clkbuf_leaf_* [$driver getName]]} continue
  lassign [$inst getLocation] x y
  set nearest ""
  set distance 0
  foreach load [$above getITerms] {
    set leaf [$load getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    lassign [$leaf getLocation] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  if {$nearest eq ""} {
    error "[$inst getName] hangs on [$driver getName], which drives no leaf buffer"
  }
  set below [[$nearest findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $below
  foreach net [list $above $below] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend moves [format "%s: from %s to %s, %.1f um away" [$inst getName] [$driver getName] \
    [$nearest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Nets of pins where an earlier run of this stage found no access point
proc reroute_pin_net {block pin_name} {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "no cell for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return [$net getName]
}
foreach pin_name $::env(PORTS_REROUTE_PINS) {
  puts "net [reroute_pin_net $block $pin_name] routed again"
}
global_route -end_incremental -allow_congestion
foreach line $moves {
  puts $line
}

# Route the moved clock pins among the kept wires
# The router can stop on a pin of a net that was not touched (DRT-1231, no
# access point among the kept wires). That net's wires go too, and the route
# starts again, up to three times. PORTS_REROUTE_PINS names such pins ahead,
# from an earlier run on the same database.
if {[llength $moves] > 0} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) \
                         -or_seed 1 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    global_route -start_incremental
    puts "attempt $attempt stopped at $pin_name, net [reroute_pin_net $block $pin_name] routed again"
    global_route -end_incremental -allow_congestion
  }
  set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
  if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations (see $out_dir/antenna.rpt)"
  }
}

set markers 0
if {[file exists $out_dir/drc.rpt]} {
  set channel [open $out_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$markers > 0} {
  error "$markers router markers after moving the port registers (see $out_dir/drc.rpt)"
}

write_db $out_dir/$design.odb

set summary [open $out_dir/report.txt w]
puts $summary "$design, port registers moved to the leaf level of the clock tree\n"
puts $summary [format "%-40s %8d" "port registers" [llength $port_registers]]
puts $summary [format "%-40s %8d" "moved" [llength $moves]]
puts $summary [format "%-40s %8d" "router markers" $markers]
foreach line $moves {
  puts $summary "  $line"
}
close $summary
puts [exec cat $out_dir/report.txt]
