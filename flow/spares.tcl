# Spare cells for metal-only changes
# Sourced by the place stage between global placement and legalization. The
# clusters go where the registers are, found from the global placement, so the
# legalizer gives them their sites beside the logic.
set block [ord::get_db_block]
set db [ord::get_db]
set spare_report [open build/flow/place/spares.txt w]

# Kinds
set kinds {}
set channel [open $::env(SPARE_KINDS)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line] || [string match master,* $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 5} {
    error "$::env(SPARE_KINDS): '$line' has [llength $fields] fields, not 5"
  }
  lassign $fields master cluster register_end gate_end decode
  foreach count [lrange $fields 1 end] {
    if {![string is digit -strict $count]} {
      error "$::env(SPARE_KINDS): '$line' has a count that is not a whole number"
    }
  }
  if {[$db findMaster $master] eq "NULL"} {
    error "spare kind $master is not in the libraries"
  }
  dict set kinds $master [dict create cluster $cluster register_end $register_end \
    gate_end $gate_end decode $decode]
}
close $channel

# Registers of the logic
proc centre_um {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
      && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend registers [list {*}[centre_um $inst] [$inst getName]]
  }
}

proc matching {patterns} {
  global registers
  set found {}
  foreach register $registers {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $register 2]]} {
        lappend found $register
        break
      }
    }
  }
  if {$found eq {}} {
    error "no register matches $patterns"
  }
  return $found
}

proc mean_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Cluster sites
# One cluster for every grid square that holds SPARE_MIN_REGISTERS registers,
# at their mean, and a second for squares above SPARE_DENSE_REGISTERS, the
# two at the means of the square's west and east halves of registers.
set pitch $::env(SPARE_GRID_UM)
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set squares {}
foreach register $registers {
  set key [list [expr {int(([lindex $register 0] - $core_x) / $pitch)}] \
    [expr {int(([lindex $register 1] - $core_y) / $pitch)}]]
  dict lappend squares $key $register
}

set sites {}
foreach key [lsort -dictionary [dict keys $squares]] {
  set members [dict get $squares $key]
  set count [llength $members]
  if {$count < $::env(SPARE_MIN_REGISTERS)} continue
  set name [format "g%02d_%02d" {*}$key]
  if {$count < $::env(SPARE_DENSE_REGISTERS)} {
    lappend sites [list $name [mean_of $members] cluster]
  } else {
    set members [lsort -real -index 0 $members]
    set half [expr {$count / 2}]
    lappend sites [list ${name}w [mean_of [lrange $members 0 [expr {$half - 1}]]] cluster]
    lappend sites [list ${name}e [mean_of [lrange $members $half end]] cluster]
  }
}

# The worked patch's two ends hold twice what it takes there
lappend sites [list pr [mean_of [matching $::env(SPARE_REGISTER_END)]] register_end]
lappend sites [list pg [mean_of [matching $::env(SPARE_GATE_END)]] gate_end]

# Cells
# Each cluster has its own tie cells. The inputs of the spare gates sit on
# low ties of SPARE_TIE_LOADS pins each, the flops' D on a tie of their own,
# and every output stays open.
# The flops are sinks of the clock tree and members of the scan chains, so a
# flop that a patch takes is already clocked, balanced and shift-tested.
# The gates and ties are dont_touch, which keeps repair from sizing or
# removing them. The flops stay free, since the tree builder stops at a
# dont_touch sink.
set clock_net [[$block findBTerm $::env(STITCH_CLOCK_PORT)] getNet]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set cluster_width $::env(SPARE_CLUSTER_WIDTH_UM)
set totals {}
set count 0
set protected {}

proc spare_count {kind column} {
  global kinds
  set entry [dict get $kinds $kind]
  switch $column {
    cluster { return [dict get $entry cluster] }
    register_end { return [expr {2 * ([dict get $entry register_end] + [dict get $entry decode])}] }
    gate_end { return [expr {2 * [dict get $entry gate_end]}] }
  }
}

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

foreach site $sites {
  lassign $site name centre column
  lassign $centre centre_x centre_y

  # A spare high tie is left for patches that need a 1
  set tie_high [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_HIGH)] spare_${name}_tie_high]
  lappend protected $tie_high
  set cells [list $tie_high]
  set low_net NULL
  set low_loads 0
  set low_ties 0

  # The flops' D and SI hang on a tie of their own, on a net that is not
  # dont_touch, because stitching moves SI onto the chain.
  set flop_net NULL
  foreach kind [dict keys $kinds] {
    if {[[$db findMaster $kind] isSequential] && [spare_count $kind $column] > 0} {
      set tie_flops [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_LOW)] spare_${name}_tie_flops]
      set flop_net [odb::dbNet_create $block spare_${name}_flops_low]
      [$tie_flops findITerm $::env(SPARE_TIE_LOW_PIN)] connect $flop_net
      lappend protected $tie_flops
      lappend cells $tie_flops
      break
    }
  }

  foreach kind [dict keys $kinds] {
    set master [$db findMaster $kind]
    set short [lindex [split $kind _] 0]
    for {set index 0} {$index < [spare_count $kind $column]} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_${short}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          D - SI { $iterm connect $flop_net }
          default {
            if {$low_net eq "NULL" || $low_loads == $::env(SPARE_TIE_LOADS)} {
              set tie_low [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_LOW)] spare_${name}_tie_low_$low_ties]
              set low_net [odb::dbNet_create $block spare_${name}_low_$low_ties]
              [$tie_low findITerm $::env(SPARE_TIE_LOW_PIN)] connect $low_net
              lappend protected $tie_low $low_net
              lappend cells $tie_low
              set low_loads 0
              incr low_ties
            }
            $iterm connect $low_net
            incr low_loads
          }
        }
      }
      if {![$master isSequential]} {
        lappend protected $inst
      }
      lappend cells $inst
      dict incr totals $kind
      incr count
    }
  }

  # Rows of at most SPARE_CLUSTER_WIDTH_UM, centred on the site
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }
  set rows [expr {int(ceil($area / $cluster_width))}]
  set x [expr {$centre_x - $cluster_width / 2}]
  set y [expr {$centre_y - $rows * $row_height / 2}]
  foreach inst $cells {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$x + $width > $centre_x + $cluster_width / 2} {
      set x [expr {$centre_x - $cluster_width / 2}]
      set y [expr {$y + $row_height}]
    }
    place_at $inst $x $y
    set x [expr {$x + $width}]
  }
  puts $spare_report [format "%-10s %-12s %8.2f %8.2f %3d cells" $name $column $centre_x $centre_y [llength $cells]]
}

set tie_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_tie_*]]
puts $spare_report "# [llength $sites] clusters, $count spare cells and $tie_count tie cells"
dict for {kind total} $totals {
  puts $spare_report [format "# %-22s %4d" $kind $total]
}
close $spare_report
puts "Spares: [llength $sites] clusters, $count spare cells, $tie_count tie cells (build/flow/place/spares.txt)"

# Supplies first, since global_connect passes over dont_touch cells
global_connect
foreach object $protected {
  $object setDoNotTouch 1
}
