# Clock tree fixes of the ECO stage: port registers brought down to the leaf
# level, and clock drivers whose registers see a slew near sign-off's limit
# made one size larger.

# Port registers at the leaf level of the clock tree
# The port budgets count from the mean clock arrival of the port registers,
# and sign-off holds each of them within 42 ps of it. The tree builder can
# hang a register straight on a buffer above the leaves, some 50 ps early at
# SS (pt_out_data[511] in route_17). Such a register moves to the nearest leaf
# buffer that the same buffer drives, which puts it at the leaves' arrival.
# The ECO stage makes the moves ahead of its extraction and routes them with
# its second detailed route.

# Port registers, found through buffers, inverters and hold cells from each
# data port: the driver chain of an output, the loads of an input.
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
proc find_port_registers {block clocks} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clocks [$bterm getName]] >= 0} continue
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
            if {[lsearch -exact $registers $inst] < 0} {
              lappend registers $inst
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
  return $registers
}

# Moves each register that a clock buffer above the leaves drives to the
# nearest leaf buffer on the same net, and returns one line a move. The wires
# of both clock nets are removed, for the caller's route.
proc move_to_leaves {block registers} {
  set moves {}
  foreach inst $registers {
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
  return $moves
}

# Clock drivers of slow registers
# Sign-off holds the clock slew at every register's clock pin to 60 ps at TT.
# Route_17 read 60.2 ps at TT on two registers 20 um from their clock gate
# clone, where the ECO's slow-corner extraction read 77.2 ps. Each clock gate
# or buffer that drives a register clock pin slower than limit_ps at the slow
# corner takes the next size of its list (CTS_GATE_SIZES, CTS_BUFFERS).
# slow_clock_drivers gives, for each such driver, its name, the worst slew
# of its register pins, its size and the next size, or "" where it has none.
proc slow_clock_drivers {limit_ps size_lists} {
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    # in the libraries' time unit, ps
    set slew [get_property $pin slew_max]
    if {$slew <= $limit_ps} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set inst [sta::sta_to_db_inst $driver]
    if {![dict exists $drivers $inst] || $slew > [lindex [dict get $drivers $inst] 0]} {
      set old [[$inst getMaster] getName]
      set new ""
      foreach sizes $size_lists {
        set at [lsearch -exact $sizes $old]
        if {$at >= 0 && $at + 1 < [llength $sizes]} {
          set new [lindex $sizes [expr {$at + 1}]]
        }
      }
      dict set drivers $inst [list $slew $old $new]
    }
  }
  set rows {}
  dict for {inst row} $drivers {
    lappend rows [list $inst {*}$row]
  }
  return $rows
}

# Makes each driver that slow_clock_drivers found one size larger, and
# returns one line a driver.
proc upsize_clock_drivers {rows} {
  set lines {}
  foreach row $rows {
    lassign $row inst slew old new
    if {$new eq ""} {
      lappend lines [format "%s: %s, %.1f ps, no larger size" [$inst getName] $old $slew]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    lappend lines [format "%s: %s to %s, %.1f ps" [$inst getName] $old $new $slew]
  }
  return $lines
}
