set design $::env(DESIGN)
set out_dir build/flow/place
file mkdir $out_dir
read_db build/flow/scan/$design.odb

# Slow corner
foreach lib [concat $::env(LIB_CELL_FILES) $::env(LIB_MACRO_FILES)] {
  read_liberty $lib
}

# Constraints
# OpenSTA only warns when an SDC object matches nothing, so the flow stops on those warnings.
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $sdc_log]
if {$unmatched ne {}} {
  error "constraints name objects that do not exist:\n[join $unmatched \n]"
}

# Every endpoint must be constrained before we spend time on placement.
# check_setup also lists endpoints that only a set_max_delay times, so each one is looked up again.
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
set channel [open $out_dir/check_setup.txt w]
puts -nonewline $channel $setup_log
close $channel
set unconstrained {}
set listing ""
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (unconstrained endpoint|unclocked register)} $line -> count kind]} {
    set listing $kind
    if {$kind ne "unconstrained endpoint" || $count > 200} {
      error "check_setup: $line (see $out_dir/check_setup.txt)"
    }
    continue
  }
  if {[string match Warning:* $line]} {
    set listing ""
    continue
  }
  set name [string trim $line]
  if {$listing eq "" || $name eq ""} continue
  set endpoint [sta::find_pin $name]
  if {$endpoint eq "NULL"} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint eq "" || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
if {$unconstrained ne {}} {
  error "unconstrained endpoints: [join [lrange $unconstrained 0 9] {, }] (see $out_dir/check_setup.txt)"
}

# Parasitics estimate
# The platform leaves M8 and M9 without resistance, which stops power grid analysis.
# We take their resistance from the extraction rules and their capacitance from M7.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_dont_use $::env(LIB_DONT_USE)

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

# Timing repair
# Sizing and buffering only; the cell library stays LVT.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS)
global_connect

# Spare cells
source flow/spares.tcl

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/$design.odb

source flow/report.tcl
