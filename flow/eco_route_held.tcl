# Detailed routing of the ECO's nets with the other nets held

# Read the kit, the tile's abstract and the patched layout
# The held-net router reads its layout from DEF, since on a database read from an .odb it crashed while writing access points back.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(INPUT)

set block [ord::get_db_block]
set started [clock seconds]

# Report a step with the time since the start
proc held_step {message} {
  set seconds [expr {[clock seconds] - $::started}]
  puts [format "held route %02d:%02d: %s" [expr {$seconds / 60}] [expr {$seconds % 60}] $message]
}

# Read a list of net names
proc read_names {path} {
  set names [dict create]
  if {$path eq "" || ![file exists $path]} {
    return $names
  }
  set file [open $path r]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
  return $names
}

# List the routed nets that a marker report names
proc marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report r]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Read the nets to route
set to_route [read_names $::env(NETS)]
foreach name [dict keys $to_route] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco_route_held: net $name is missing or already routed"
  }
}
held_step "[dict size $to_route] nets to route"

# Read the nets to keep
# The router misses corner and end-of-line markers between new wires and held ones (139 such markers in run top-corner-eco, which held every other net). Each held net that a check of an earlier attempt found in such a marker therefore stays a routed net with its wires, so that the router judges the rules against it and may move it. Routing those nets again from scratch made new markers against their own neighbours in each attempt (118, then 135, in run top-marker-blocks), and blockages at the markers left 30 spacing, short and end-of-line markers that the router could not mend.
set kept [dict create]
if {[info exists ::env(KEEP)] && [file exists $::env(KEEP)]} {
  foreach name [dict keys [read_names $::env(KEEP)]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route_held: kept net $name is not in the design"
    }
    if {[$net getWire] ne "NULL" && ![$net isSpecial] && ![dict exists $to_route $name]} {
      dict set kept $name 1
    }
  }
}
held_step "[dict size $kept] nets kept as routed nets"

# Hold every other routed net as special wiring
# Each segment and via of the net's wire becomes a box of a special wire, so that the router treats it as fixed and neither reroutes it nor counts markers between held shapes.
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $to_route [$net getName]] || [dict exists $kept [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
held_step "$held nets held as $boxes special boxes"

# Route the remaining nets globally, then in detail
# The global router sees the held nets as blockages and routes only the nets left. A database read from DEF has no guides, and the incremental router gave none to nets whose wires the ECO had destroyed, which the second round of run top-corner-eco left open.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer_name adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(RESULTS)/$::env(NAME)_congestion.rpt
held_step "global route done"

# Route in detail until no pin lacks an access point
# A pin without an access point (DRT-1231) can stop the router on a kept net. That net loses its wires and is routed with the ECO's nets.
set attempt 1
while {1} {
  held_step "detailed route, attempt $attempt"
  set failed [catch {
    tee -variable route_log [list detailed_route \
      -output_drc $::env(RESULTS)/$::env(NAME).drc.rpt \
      -droute_end_iter $::env(ROUTE_ITERATIONS) \
      -verbose 1]
  } message]
  if {!$failed} {
    break
  }
  set nets {}
  foreach {line pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL" && [dict exists $kept [[$iterm getNet] getName]]} {
      lappend nets [$iterm getNet]
    }
  }
  if {$nets eq "" || $attempt >= 3} {
    error "the held-net route stopped: $message"
  }
  foreach net [lsort -unique $nets] {
    held_step "DRT-1231 on kept net [$net getName], wires destroyed"
    odb::dbWire_destroy [$net getWire]
  }
  incr attempt
}

# Route the nets of the last markers again
# The ECO's and kept nets that the last markers name lose their wires and are routed again, while the router keeps every other routed net. Two rounds are allowed.
set report $::env(RESULTS)/$::env(NAME).drc.rpt
for {set round 1} {$round <= 2 && [drt::detailed_route_num_drvs] > 0} {incr round} {
  set nets [dict filter [marker_nets $report] script {name net} {expr {[dict exists $to_route $name] || [dict exists $kept $name]}}]
  if {[dict size $nets] == 0} {
    break
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
    held_step "repair round $round, wires of $name destroyed"
  }
  set report $::env(RESULTS)/$::env(NAME)_repair_$round.drc.rpt
  detailed_route \
    -output_drc $report \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
  held_step "repair round $round left [drt::detailed_route_num_drvs] violations"
}

# Stop on open nets
# The router's last markers are left to the check that follows, which compares the markers around every routed net with those of the layout before the route. The router moves kept nets in its later passes, and in run top-marker-blocks two of the markers that it ended with were shorts between moved kept nets and held nets.
set open 0
foreach name [concat [dict keys $to_route] [dict keys $kept]] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr open
  }
}
held_step "[dict size $to_route] nets routed and [dict size $kept] kept, $open nets without wires, [drt::detailed_route_num_drvs] markers left by the router"
if {$open > 0} {
  error "the held-net route left $open nets open"
}

# Write the routed and kept nets
set file [open $::env(ROUTED_NETS) w]
foreach name [concat [dict keys $to_route] [dict keys $kept]] {
  puts $file $name
}
close $file

# Write the layout
write_def $::env(OUTPUT)
held_step "wrote $::env(OUTPUT)"
