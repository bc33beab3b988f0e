# Buffer ECO on the routed database from the corner plans, up to the nets to route

# Read the level's libraries and the routed database
# No extraction runs here, since extraction rewrites the loaded wires and drops the router's patches. The plans extracted and timed the wires in sessions of their own, one corner each.
source $::env(LIBRARIES)
read_db $::env(INPUT)

# Read the hold swaps' RVT views, LEF first
if {[info exists ::env(SWAP_LEFS)]} {
  foreach lef $::env(SWAP_LEFS) {
    read_lef -library $lef
  }
  foreach file $::env(SWAP_LIBS_SS) {
    read_liberty -corner ss $file
  }
  foreach file $::env(SWAP_LIBS_FF) {
    read_liberty -corner ff $file
  }
}
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set eco_start [clock seconds]

# Report a step with the time since the start
proc eco_step {message} {
  set seconds [expr {[clock seconds] - $::eco_start}]
  puts [format "ECO %02d:%02d: %s" [expr {$seconds / 60}] [expr {$seconds % 60}] $message]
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
# A threshold swap keeps the footprint, so the master is left out and a swapped cell's nets keep their wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# Find a cell pin by the timer's name
# The database escapes the brackets in a cell's name, so the timer finds the pin and gives its terminal.
proc find_iterm {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco_insert: pin $pin_name is not in the design"
  }
  return [sta::sta_to_db_pin $pin]
}

# Give the centre of a pin in microns
proc pin_microns {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Read the plans
# Each corner's plan repeats the swaps of the corners before it. A hold endpoint keeps its worst slack at each corner.
set swaps [dict create]
set holds [dict create]
set setups [dict create]
set electrical {}
foreach plan_file $::env(PLANS) {
  set file [open $plan_file r]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      swap {
        dict set swaps [lindex $line 1] [lindex $line 2]
      }
      hold {
        lassign $line kind pin_name slack
        set corner [lindex [split [file rootname [file tail $plan_file]] _] end]
        if {![dict exists $holds $pin_name $corner] || $slack < [dict get $holds $pin_name $corner]} {
          dict set holds $pin_name $corner $slack
        }
      }
      setup {
        dict set setups [lindex $line 1] [lindex $line 2]
      }
      electrical {
        lappend electrical [lindex $line 1]
      }
      default {
        error "eco_insert: unparsed plan line in $plan_file: $line"
      }
    }
  }
  close $file
}
set electrical [lsort -unique $electrical]
eco_step "plans: [dict size $swaps] swaps, [dict size $holds] hold endpoints, [dict size $setups] endpoints near a setup miss, [llength $electrical] slew and capacitance misses"

# Note each net's pins and each cell's status
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getPlacementStatus]
}

# Swap thresholds
# A swap keeps the footprint and needs no routing. An incremental global route that is open during a swap drops the wires of every net on the cell, which in run top-corner-eco rerouted the broadcast repeaters' clock nets and put their registers 9.5 ps later than planned, so this stage opens none.
dict for {name master_name} $swaps {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_insert: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
}
eco_step "[dict size $swaps] threshold swaps"

# Buffer each hold endpoint at its pin
# One hold buffer adds at least HOLD_DELAY_SS and HOLD_DELAY_FF at the two corners, so an endpoint takes as many in series as its worst miss below the margin needs, and at least one. Each buffer may cost up to SETUP_COST_SS of setup at SS, so an endpoint near a setup miss takes only as many as its setup slack pays for.
set count 0
set left 0
dict for {pin_name slacks} $holds {
  set buffers 1
  foreach corner {ss ff} {
    if {[dict exists $slacks $corner]} {
      set need [expr {$::env(HOLD_MARGIN) - [dict get $slacks $corner]}]
      set delay [expr {$corner eq "ss" ? $::env(HOLD_DELAY_SS) : $::env(HOLD_DELAY_FF)}]
      set buffers [expr {max($buffers, int(ceil($need / $delay)))}]
    }
  }
  if {[dict exists $setups $pin_name]} {
    set room [expr {int(floor([dict get $setups $pin_name] / $::env(SETUP_COST_SS)))}]
    if {$room < $buffers} {
      eco_step "hold endpoint $pin_name has [dict get $setups $pin_name] ps of setup slack at SS, room for $room of $buffers buffers"
      set buffers [expr {max($room, 0)}]
    }
  }
  if {$buffers == 0} {
    incr left
    continue
  }
  lassign [pin_microns [find_iterm $pin_name]] x y
  for {set index 0} {$index < $buffers} {incr index} {
    incr count
    insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [sta::find_pin $pin_name] -location [list $x $y] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  }
  eco_step "hold endpoint $pin_name ([join [lmap {corner slack} $slacks {format "%s %s ps" $corner $slack}] {, }]): $buffers buffers"
}

if {$left > 0} {
  eco_step "$left hold endpoints left without a buffer for their setup"
}

# Buffer each slow net halfway to its slow loads
set slow_nets [dict create]
foreach pin_name $electrical {
  set iterm [find_iterm $pin_name]
  if {[$iterm getIoType] ne "INPUT"} {
    error "eco_insert: slew or capacitance miss at $pin_name, which is not an input pin"
  }
  dict lappend slow_nets [[$iterm getNet] getName] $pin_name
}
dict for {net_name pin_names} $slow_nets {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco_insert: slow net $net_name has no driving cell"
  }
  set x 0.0
  set y 0.0
  foreach pin_name $pin_names {
    lassign [pin_microns [find_iterm $pin_name]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pin_names]}]
    set y [expr {$y + $pin_y / [llength $pin_names]}]
  }
  lassign [pin_microns $driver] driver_x driver_y
  set x [expr {($x + $driver_x) / 2.0}]
  set y [expr {($y + $driver_y) / 2.0}]
  incr count
  insert_buffer -buffer_cell $::env(SLEW_BUFFER) -load_pins [lmap pin_name $pin_names {sta::find_pin $pin_name}] -location [list $x $y] \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  eco_step [format "slow net %s: buffer at (%.1f, %.1f) um for %s" $net_name $x $y [join $pin_names {, }]]
}

# Legalize only the new cells
# Every cell that was placed before is locked, so that its pins stay under their routed wires, and gets its own status back afterwards.
set locked {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
    continue
  }
  set status [dict get $cells_before $name]
  if {$status ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
eco_step "legalizing $new_cells new cells, [expr {[llength $locked] / 2}] cells locked"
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
# A new cell can take the access points of a pin beside it, and the router then stops with DRT-1231 on a net that was not touched. Every net on a cell within NEIGHBOR_HALO microns of a new cell loses its wires too, so that the router plans those pins afresh.
set halo [ord::microns_to_dbu $::env(NEIGHBOR_HALO)]
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_boxes [$inst getBBox]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set other [$inst getBBox]
  set near 0
  foreach box $new_boxes {
    if {[$other xMax] >= [$box xMin] - $halo && [$other xMin] <= [$box xMax] + $halo \
      && [$other yMax] >= [$box yMin] - $halo && [$other yMin] <= [$box yMax] + $halo} {
      set near 1
      break
    }
  }
  if {!$near} {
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
eco_step "wires of $neighbours neighbouring nets destroyed within $::env(NEIGHBOR_HALO) um of [llength $new_boxes] new cells"

set unrouted [llength [unrouted_nets]]

# Write the patched layout and the nets to route
# With the other wires kept as routed, the detailed router read back the whole die and counted 2,381 markers after its first pass in run top-corner-eco, still 2,109 a third into its second pass 36 minutes in, since it leaves kept wires alone for three passes. flow/eco_route_held.tcl therefore routes these nets with every other net held as fixed wiring, which ended clean after six passes in 8 to 10 minutes.
set file [open $::env(RESULTS)/$::env(NAME)_nets.txt w]
foreach net [unrouted_nets] {
  puts $file [$net getName]
}
close $file
write_def $::env(RESULTS)/$::env(NAME)_patched.def
eco_step "wrote the patched layout with $unrouted nets to route"
