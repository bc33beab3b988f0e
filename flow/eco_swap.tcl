# Threshold-swap ECO on the routed database

# Read the level's libraries
source $::env(LIBRARIES)
read_db $::env(INPUT)
source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints

# Extract the routed wires and time them at both corners
# Extraction rewrites the loaded wires and drops the router's patches, so this session only finds the swaps, and flow/eco_swap_apply.tcl replays them onto the routed database.
set spef $::env(RESULTS)/eco_swap_routed.spef
extract_routed $spef
report_stage eco_swap_before

# Note every cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Swap thresholds on failing setup paths
# An LVT cell and its SLVT twin share footprint and pins, so a swap needs no routing. Flops and clock gates keep LVT, as in every other repair.
global_route -start_incremental
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap
set_dont_use {*_ASAP7_75t_SL}

# Swap the drivers of slow signal nets
# A driver's SLVT twin gives a faster edge on the same footprint. Only a level with slew misses on its routed wires swaps here, and clock drivers keep their threshold, since a swap would move the tree's arrivals.
if {[sta::max_slew_violation_count] > 0} {
  set slew_report [sta::redirect_string_begin]
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      dict set drivers [$inst getName] $inst
    }
  }
  set slew_swaps 0
  dict for {name inst} $drivers {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} {
      continue
    }
    set is_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set is_clock 1
      }
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$is_clock || $twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    incr slew_swaps
  }
  puts "eco_swap: $slew_swaps drivers of [dict size $drivers] slow nets swapped to SLVT, [sta::max_slew_violation_count] slew misses left"
}

# Speed the capture clock of each hold miss
# A hold miss on the routed wires needs a later launch or an earlier capture, and new cells cannot be routed here. The buffers and clock gates that clock the capturing register are swapped to their SLVT twins, nearest first and at most five, while its path misses hold. A swap that costs setup is taken back. Run top-group-align left one scan path 3.3 ps short at FF behind a routed clock wire of 39.4 ps, and run top-early-lead one 3.6 ps short behind two SLVT buffers and a clock gate.
set hold_swaps 0
for {set round 0} {$round < 20 && [sta::worst_slack_cmd min] < 0} {incr round} {
  set end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_property $end endpoint]
  set clock [[[sta::sta_to_db_pin $endpoint] getInst] findITerm CLK]
  set swapped 0
  for {set level 0} {$level < 5 && $clock ne "NULL" && [$clock getNet] ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    # Step over a buffer or gate that is SLVT already
    if {[regexp {^(BUF|ICG)\w+_ASAP7_75t_SL$} [$master getName]]} {
      set clock [$buffer findITerm [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]]
      continue
    }
    if {![regexp {^((BUF|ICG)\w+)_ASAP7_75t_L$} [$master getName] -> base]} {
      break
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
      break
    }
    $buffer swapMaster $twin
    if {[sta::worst_slack_cmd max] < 0} {
      $buffer swapMaster $master
      break
    }
    incr swapped
    incr hold_swaps
    if {[get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack] >= 0} {
      break
    }
    set clock [$buffer findITerm [expr {[string match ICG* $base] ? "CLK" : "A"}]]
  }
  if {!$swapped} {
    break
  }
}
if {$hold_swaps > 0} {
  puts [format "eco_swap: %d clock buffers and gates swapped to SLVT ahead of hold misses, hold %.1f ps" $hold_swaps [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Collect the swaps and stop on any other change
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_swap: new cell $name"
  }
  lassign [dict get $before $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "eco_swap: cell $name moved"
  }
  set new_master [[$inst getMaster] getName]
  if {$new_master ne $master} {
    if {[regsub {_ASAP7_75t_S?L$} $new_master {}] ne [regsub {_ASAP7_75t_S?L$} $master {}]} {
      error "eco_swap: $name changed from $master to $new_master, not a threshold swap"
    }
    lappend swaps $name $new_master
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco_swap: cells were removed"
}
puts "eco_swap: [expr {[llength $swaps] / 2}] threshold swaps"

# Time the swaps on the extracted wires
report_stage eco_swap

# Write the swaps for replay onto the routed database
set file [open $::env(SWAPS) w]
foreach {name master_name} $swaps {
  puts $file [list $name $master_name]
}
close $file
puts "eco_swap: wrote $::env(SWAPS)"
