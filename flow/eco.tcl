# Timing ECO on the routed database, rerouting only the changed nets

# Read the level's libraries
source $::env(LIBRARIES)
read_db $::env(INPUT)
source flow/setup.tcl
source flow/report.tcl
source flow/repair.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints

set block [ord::get_db_block]
set eco_start [clock seconds]

# Report a step with the time since the start
proc eco_step {message} {
  set seconds [expr {[clock seconds] - $::eco_start}]
  puts [format "ECO %02d:%02d: %s" [expr {$seconds / 60}] [expr {$seconds % 60}] $message]
}

# Report setup and hold at both corners
proc eco_slack {stage} {
  foreach scene {ss ff} {
    set setup [sta::worst_slack -scene $scene -max]
    set hold [sta::worst_slack -scene $scene -min]
    eco_step [format "%s slack at %s: setup %.1f ps, hold %.1f ps" $stage $scene $setup $hold]
  }
}

# List the signal nets that need wires and have none
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isConnectedByAbutment]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Describe a net by its pins, their cells, places and orientations
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# Copy every signal wire aside
# Extraction reorders each wire in the loaded database and drops the router's patches. The detailed router read such wires back with broken connections and several hundred thousand violations, so the routed wires are put back from these copies before any edit.
eco_step "copying the routed wires aside"
set copied 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set copy [odb::dbWire_create $net 1]
  $copy append $wire
  incr copied
}
eco_step "wires of $copied nets copied"

eco_step "extracting the routed wires"
set spef $::env(RESULTS)/eco_routed.spef
extract_routed $spef
report_stage eco_before
eco_slack before

# Keep the routed database when nothing misses
# Setup is judged at the slow corner and hold at the fast one, as in the stage reports.
set setup_wns [sta::worst_slack -scene ss -max]
set hold_wns [sta::worst_slack -scene ff -min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
eco_step "$slew_misses slew and $capacitance_misses capacitance misses"
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_misses == 0 && $capacitance_misses == 0} {
  eco_step "setup and hold are met on the extracted wires, so the routed database is kept"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  exit
}

# Put the routed wires back
eco_step "restoring the routed wires"
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net 0]
  $wire append $copy
  odb::dbWire_destroy $copy
}

# Note each net's pins and each cell's master and status
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Open the incremental global route ahead of the edits
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer_name adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
eco_step "opening the incremental global route"
global_route -start_incremental

# Repair slew and capacitance on the extracted wires
# The detailed router lengthens some nets past the slew limit that the estimate met.
eco_step "repairing slew and capacitance"
repair_design

# Repair setup, then hold, on the extracted wires
eco_step "repairing setup and hold"
repair_stage_timing $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)

# Legalize only the new and resized cells
# Every cell that kept its master is locked, so that its pins stay under their routed wires, and gets its own status back afterwards.
set locked {}
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
    continue
  }
  lassign [dict get $cells_before $name] master status
  if {[[$inst getMaster] getName] ne $master} {
    incr resized_cells
    continue
  }
  if {$status ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
set removed_cells [expr {[dict size $cells_before] + $new_cells - [llength [$block getInsts]]}]
eco_step "legalizing $new_cells new and $resized_cells resized cells ($removed_cells removed), [expr {[llength $locked] / 2}] cells locked"
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# Destroy the wires of every net whose pins changed or moved
set changed 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_step "$changed nets changed, wires of $destroyed destroyed"

# Destroy the wires of the new cells' neighbours
# A new cell can take the access points of a pin beside it, and the router then stops with DRT-1231 on a net that was not touched. With NEIGHBOR_HALO set, every net on a cell within that many microns of a new or resized cell loses its wires too, so that the router plans those pins afresh.
if {[info exists ::env(NEIGHBOR_HALO)]} {
  set halo [ord::microns_to_dbu $::env(NEIGHBOR_HALO)]
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
      lappend edited [$inst getBBox]
    }
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set other [$inst getBBox]
    lappend boxes [list $inst [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
  }
  set neighbours 0
  foreach box $edited {
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach entry $boxes {
      lassign $entry inst ox0 oy0 ox1 oy1
      if {$ox1 < $x0 || $ox0 > $x1 || $oy1 < $y0 || $oy0 > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr neighbours
        }
      }
    }
  }
  eco_step "wires of $neighbours neighbouring nets destroyed within $::env(NEIGHBOR_HALO) um of [llength $edited] edited cells"
}

# Close the incremental global route
# The router also drops the wires of nets that it marked dirty, so the count of unrouted nets is taken again.
set unrouted_before_grt [llength [unrouted_nets]]
eco_step "closing the incremental global route"
global_route -end_incremental -congestion_report_file $::env(RESULTS)/eco_congestion.rpt
set unrouted [llength [unrouted_nets]]
eco_step "$unrouted nets without wires, [expr {$unrouted - $unrouted_before_grt}] of them dropped by the global router"

# Route the changed nets in detail
# The router keeps every net that still has wires in its first three passes, but those passes still visit the whole die, so they cost about as much as in a full route. A pin without an access point (DRT-1231) can stop the router on a net that was not touched. Those nets lose their wires too and the route runs again.
set attempt 1
set rerouted $unrouted
while {1} {
  eco_step "detailed route, attempt $attempt, [llength [unrouted_nets]] nets to route"
  set failed [catch {
    tee -variable route_log [list detailed_route \
      -output_drc $::env(RESULTS)/eco.drc.rpt \
      -droute_end_iter $::env(ROUTE_ITERATIONS) \
      -verbose 1]
  } message]
  set passes [regexp -all -inline {Start (\d+)(?:st|nd|rd|th) [a-z ]+iteration\.|Number of violations = (\d+)\.} $route_log]
  set pass ""
  foreach {line number violations} $passes {
    if {$number ne ""} {
      set pass $number
    } elseif {$pass ne ""} {
      eco_step "attempt $attempt, pass $pass: $violations violations"
    }
  }
  if {!$failed} {
    break
  }
  set pins {}
  foreach {line pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  if {$pins eq "" || $attempt >= 3} {
    error "the ECO's detailed route stopped: $message"
  }
  set nets {}
  foreach pin [lsort -unique $pins] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "DRT-1231 names pin $pin, which is not in the design"
      }
      set net [$bterm getNet]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  if {$nets eq ""} {
    error "DRT-1231 stopped the route on nets that already have no wires"
  }
  foreach net [lsort -unique $nets] {
    eco_step "DRT-1231 on net [$net getName], wires destroyed"
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  incr attempt
}

# Stop on open nets or violations
set violations [drt::detailed_route_num_drvs]
eco_step "$rerouted nets rerouted, $violations routing violations"
if {![design_is_routed]} {
  error "the ECO left nets unrouted"
}
if {$violations > 0} {
  write_db $::env(RESULTS)/eco_failed.odb
  error "the ECO left $violations routing violations"
}

# Write the routed database before timing it
# Extraction drops the router's patches, which the minimum-area rules need.
write_db $::env(OUTPUT)

# Time the patched wires
eco_step "extracting the patched wires"
extract_routed $spef
report_stage eco
eco_slack after
eco_step "done"
