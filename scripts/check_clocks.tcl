# CHECK_ODB=DB CHECK_CORNER=slow|fast [CHECK_SPEF=SPEF] openroad -no_init -no_splash -exit -threads 4 scripts/check_clocks.tcl

# Bars at the slow corner (ps)
set insertion_limit 450
set skew_limit 100
set alarm_limit 500

set checked 0
set missed 0
proc record {name passed figure} {
  global checked missed
  puts [format "%-4s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  incr checked
  if {!$passed} {
    incr missed
  }
}

proc judge {name figure limit} {
  if {$::corner eq "slow"} {
    record $name [expr {$figure <= $limit}] [format "%.1f ps (limit %d)" $figure $limit]
  } else {
    puts [format "      %-34s %.1f ps" $name $figure]
  }
}

proc setting {name} {
  return [exec make --no-print-directory -s -f flow/config.mk -f - show << "show:\n\t@echo \$($name)"]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Inputs
foreach name {CHECK_ODB CHECK_CORNER} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set views [dict create slow {SS LIB_MACRO_FILES} fast {FF CTS_FAST_MACRO_FILES}]
if {![dict exists $views $corner]} {
  error "CHECK_CORNER must be slow or fast, not '$corner'"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Liberty of one corner
# The RAM and register file views are typical only, so both corners load them.
lassign [dict get $views $corner] process macro_files
foreach lib [concat [glob -nocomplain build/flow/lib/asap7sc7p5t_*LVT_${process}_*.lib] [setting $macro_files]] {
  read_liberty $lib
}

# Cells without a view
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* [$master getType]]} {
    dict set masters [$master getName] 1
  }
}
set unmatched [lmap name [dict keys $masters] {
  if {[get_lib_cells -quiet */$name] ne ""} continue
  set name
}]
record "Liberty for every cell, $corner" [expr {![llength $unmatched]}] \
  [string trim "[llength $unmatched] of [dict size $masters] masters without a view [lrange $unmatched 0 4]"]

# Parasitics and constraints
# The port budgets take their reference register as the SDC is read, so the
# parasitics come first.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics: from $::env(CHECK_SPEF)"
} else {
  source [setting PLATFORM_DIR]/setRC.tcl
  set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, no SPEF given"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# This build's report_clock_skew fails on -clocks, so it reports every clock.
report_clock_skew -setup -digits 1

# Clock arrivals
# Each is the late arrival of the rising edge, the active edge of every register and macro.
set register_arrivals {}
set macro_arrivals {}
set macro_names {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {"clk" in $clocks} {
      lappend macro_arrivals $arrival
      lappend macro_names [get_full_name $pin]
    } else {
      puts [format "      %-34s %.1f ps" "[join $clocks] arrival, [get_full_name $pin]" $arrival]
    }
  }
}
if {[llength $unclocked]} {
  record "macro clock pins, $corner" 0 "[llength $unclocked] reached by no clock [lrange $unclocked 0 4]"
}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_full_name $pin] ni $macro_names} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
foreach {kind arrivals} [list registers $register_arrivals macros $macro_arrivals] {
  if {![llength $arrivals]} {
    record "clk arrival, $kind" 0 "no clock pins reached by clk"
    continue
  }
  puts [format "      %-34s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" "clk arrival, $kind" \
    [llength $arrivals] {*}[spread $arrivals]]
}
set arrivals [concat $register_arrivals $macro_arrivals]
if {![get_property [get_clocks clk] is_propagated]} {
  record "clk propagated, $corner" 0 "clk is ideal, so no arrival is measured"
} elseif {[llength $arrivals]} {
  lassign [spread $arrivals] low mean high
  judge "clk insertion delay, $corner" $high $insertion_limit
  judge "clk skew, $corner" [expr {$high - $low}] $skew_limit
}

# Alarm path
# The sensor's Liberty gives ALARM no timing arc, so the timer takes the pin for no
# startpoint and drops the max delay from it (STA-1554). A zero input delay on a
# virtual clock starts the path there, with an ideal slew at the pin.
create_clock -name alarm_start -period 840
set_input_delay 0 -clock alarm_start [get_pins u_sensor/ALARM]
set ends [find_timing_paths -from [get_pins u_sensor/ALARM] -to [get_ports ts_alarm] \
  -path_delay max -unconstrained]
if {![llength $ends]} {
  record "alarm path, $corner" 0 "no path from u_sensor/ALARM to ts_alarm"
} else {
  set path [[lindex $ends 0] path]
  set delay [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
  judge "alarm path delay, $corner" $delay $alarm_limit

  # Cells on the path
  set cells {}
  set clocked {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port] || [get_full_name $pin] eq "u_sensor/ALARM"} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $cells $name]} continue
    set master [[$block findInst $name] getMaster]
    dict set cells $name [$master getName]
    if {[$master isSequential] || [$master isBlock]} {
      lappend clocked $name
    }
  }
  record "alarm path combinational, $corner" [expr {![llength $clocked]}] \
    [string trim "[dict size $cells] cells ([lsort -unique [dict values $cells]]), [llength $clocked] sequential [lrange $clocked 0 4]"]
  report_checks -from [get_pins u_sensor/ALARM] -to [get_ports ts_alarm] -unconstrained \
    -fields {slew cap fanout} -digits 1
}

if {$missed} {
  puts "check_clocks: missed $missed of $checked"
  exit 1
}
puts "check_clocks: passed $checked"
