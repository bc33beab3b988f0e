# Clock-tree report of a top tree on a global route

# Usage: the environment of flow/top/report_clock_tree.tcl, with CLOCK_LAYERS (M4-M6 or M4-M7) and M7_OWN_SPACING (0 or 1).
# The report script estimates its wires from placement. This probe replaces that estimate with a global route on the given clock layers, so that the same report reads the routed layers.
rename estimate_parasitics estimate_parasitics_kit
proc estimate_parasitics {args} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]

  # Give every clock rule M7's own spacing when asked
  if {$::env(M7_OWN_SPACING) == 1} {
    foreach rule [$block getNonDefaultRules] {
      set layer_rule [$rule getLayerRule $m7]
      if {$layer_rule ne "NULL"} {
        puts "probe: rule [$rule getName] M7 spacing [$layer_rule getSpacing] to [$m7 getSpacing]"
        $layer_rule setSpacing [$m7 getSpacing]
      }
    }
  }

  # Route globally with the top's reserves
  set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
  foreach {layer_name adjustment} {M2 0.50 M3 0.20 M4 0.15 M5 0.20 M6 0.15 M7 0.05} {
    set_global_routing_layer_adjustment $layer_name $adjustment
  }
  pin_access
  global_route -congestion_iterations 100
  estimate_parasitics_kit -global_routing

  # Count clock guides by layer
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach guide [$net getGuides] {
        dict incr counts [[$guide getLayer] getName]
      }
    }
  }
  puts "probe: clock guides by layer $counts"
}
source flow/top/report_clock_tree.tcl
