# Repair of the detailed route's last markers

# Read the level's libraries
source $::env(LIBRARIES)
read_db $::env(INPUT)
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# List the nets that a marker report names
# The router writes each marker with a srcs line of net:, inst: and obs: entries. A report with markers and no net in the design stops the stage.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type:} $text]
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "$report names net $name, which is not in the design"
      }
      if {![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  puts "repair: $markers markers in [file tail $report] on [llength $nets] signal nets"
  if {$markers > 0 && $nets eq ""} {
    error "$report has $markers markers and names no signal net"
  }
  return $nets
}

# Destroy the named nets' wires and route them again from their guides
# The router keeps every net that still has wires, so only the destroyed ones are planned afresh. Two rounds are allowed, since a rerouted net can crowd a neighbour.
set report $::env(MARKERS)
set attempts 2
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set nets [marker_nets $report]
  if {$nets eq ""} {
    break
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "repair: round $attempt, wires of [$net getName] destroyed"
  }
  set report $::env(RESULTS)/route_repair_$attempt.drc.rpt
  detailed_route \
    -output_drc $report \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "repair: round $attempt left $violations violations"
  if {$violations == 0} {
    break
  }
}

# Stop on open nets or violations
if {![design_is_routed]} {
  error "the repair left nets unrouted"
}
if {[drt::detailed_route_num_drvs] > 0} {
  write_db $::env(RESULTS)/route_repair_failed.odb
  error "the repair left [drt::detailed_route_num_drvs] violations"
}

write_db $::env(OUTPUT)
