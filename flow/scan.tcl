set design $::env(DESIGN)
file mkdir build/flow/scan
read_db build/flow/pdn/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Flop swap
# scan_replace crashes on this kit, so each DFFHQNx<n> is rebuilt as SDFHx<n> under its own name.
# SDFH has only QN too, so the chains will invert from flop to flop.
# SI follows D until the chains are stitched, which leaves capture unchanged and adds no tie cells.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    error "[$inst getName] is a $master_name, which has no scan twin here"
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $::env(SCAN_KEEP_PLAIN) {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$flavor for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $enable
  incr swapped
}
if {$kept eq {}} {
  error "no flop matches $::env(SCAN_KEEP_PLAIN)"
}
puts "Scan: $swapped flops replaced, [llength $kept] kept plain: [lsort $kept]"

global_connect
write_db build/flow/scan/$design.odb
