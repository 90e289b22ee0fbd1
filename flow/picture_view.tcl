gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# Routed picture
# Only the pass-through's wires are drawn, as highlights over the cells. The
# ports are drawn only for visible nets, so signal nets stay visible with
# their routing shapes off.
if {$::env(PICTURE_ROUTING)} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true

  proc passthrough_flop {inst} {
    set name [$inst getName]
    return [expr {[string match u_passthrough.* $name] || [string match pt_out_* $name]}]
  }

  # Buffering gave most of the run between the flop stages generated net
  # names, so the nets are traced forward from the input ports and the flops
  # through one-input cells. A branch is kept only if it ends at a
  # pass-through flop or output port, which drops the scan-out chains that
  # share the flop outputs.
  proc trace_passthrough {net} {
    upvar #0 passthrough passthrough
    if {[dict exists $passthrough $net]} {
      return 1
    }
    set reached 0
    foreach bterm [$net getBTerms] {
      if {[string match pt_out_* [$bterm getName]]} {
        set reached 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passthrough_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        set reached 1
        continue
      }
      set inputs 0
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} {
          continue
        }
        if {[$pin isOutputSignal]} {
          lappend outputs [$pin getNet]
        } else {
          incr inputs
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && [trace_passthrough [lindex $outputs 0]]} {
        set reached 1
      }
    }
    if {$reached} {
      dict set passthrough $net 1
    }
    return $reached
  }

  # Pass-through nets
  set block [ord::get_db_block]
  set passthrough {}
  foreach net [$block getNets] {
    if {[string match pt_in_* [$net getName]]} {
      trace_passthrough $net
    }
  }
  foreach inst [$block getInsts] {
    if {[passthrough_flop $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          trace_passthrough [$iterm getNet]
        }
      }
    }
  }
  if {[dict size $passthrough] == 0} {
    error "picture: no pass-through nets found"
  }
  puts "picture: [dict size $passthrough] pass-through nets"

  # Highlight groups
  # Groups are drawn in order, so the wires (5, dark green) lie over the
  # macros (2, cyan) and under the sensor halo (7, blue). The halo is a
  # placement blockage, and the Blockages control draws nothing in
  # save_image, so the blockage is highlighted instead.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ne "u_sensor"} {
      gui::highlight_inst [$inst getName] 2
    }
  }
  gui::highlight_inst u_sensor 4
  dict for {net _} $passthrough {
    gui::highlight_net [$net getName] 5
  }
  select -type Blockage -highlight 7
}

# At 0.25 um a pixel the standard cells are still drawn.
save_image -resolution 0.25 [file normalize $::env(PICTURE_PNG)]
