# ECO plan at one corner

# Read one corner of the kit and the routed database
# The port budgets take their reference register by its arrival at every loaded corner, so each corner plans in a session of its own, as sign-off times it.
set corner $::env(CORNER)
suppress_message STA 1212
define_corners $corner
foreach file $::env(LIBS) {
  read_liberty $file
}
read_db $::env(INPUT)

# Read the cell views of the hold swaps' threshold
# RVT shares the LVT footprint and pins and is slower, so a data cell on a hold path swaps to it without new wires. Its Liberty is read after its LEF, since the timer links a cell to its master when the Liberty is read, and a swap onto an unlinked master crashed the timer.
if {[info exists ::env(SWAP_LEFS)]} {
  foreach lef $::env(SWAP_LEFS) {
    read_lef -library $lef
  }
  foreach file $::env(SWAP_LIBS) {
    read_liberty $file
  }
}
source flow/setup.tcl

# Extract the routed wires and read them back before the constraints
# The port budgets' reference register came out 12.6 ps later at SS in a session that only read a written SPEF back, and sign-off agreed with the session that extracted first. The wires that extraction rewrites are not written back here.
define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]
set plan {}

# Report a step with the time since the start
proc plan_step {message} {
  puts [format "eco_plan %s %4d s: %s" $::corner [expr {[clock seconds] - $::started}] $message]
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Take the swaps of the earlier corners
if {[info exists ::env(PRIOR)]} {
  set file [open $::env(PRIOR) r]
  set prior 0
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "swap"} {
      continue
    }
    lassign $line kind name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco_plan: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    lappend plan $line
    incr prior
  }
  close $file
  plan_step "$prior swaps of the earlier corners taken"
}
plan_step [format "setup %.1f ps, hold %.1f ps" [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::worst_slack_cmd min]]]

# Give the mean clock arrival at each register of a clock
# The timer gives pin arrivals in ps.
proc register_arrivals {clock_name} {
  set arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend arrivals [list [expr {($early + $late) / 2.0}] $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $arrivals]
}

# Find the driver of the clock net at a load pin
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Speed the gated branches that set the late end of the clock spread
# The broadcast repeaters' gates sit behind their own delay buffers, and in run top-commit-port they put the top's latest register 119 ps after the tiles' earliest against the 100 ps limit. The latest register's clock path is swapped to SLVT one cell at a time, nearest the register first and at most SKEW_LEVELS cells up, until the latest register lies within SKEW_LIMIT less SKEW_MARGIN of the tiles' earliest. A swap that costs setup, or takes hold below its value before this step, is taken back and ends the step.
if {[info exists ::env(SKEW_LIMIT)]} {
  set file [open $::env(TILE_LIB) r]
  set text [read $file]
  close $file
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text -> tile_insertion]} {
    error "eco_plan: no min_clock_tree_path in $::env(TILE_LIB)"
  }
  set tile_earliest 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE)} {
      continue
    }
    set pin [get_pins [$inst getName]/clk_core]
    set mean [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set tile_earliest [expr {min($tile_earliest, $mean + $tile_insertion)}]
  }
  set late_limit [expr {$tile_earliest + $::env(SKEW_LIMIT) - $::env(SKEW_MARGIN)}]
  set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
  plan_step [format "tiles' earliest register %.1f ps, late limit %.1f ps" $tile_earliest $late_limit]
  set skew_swaps 0
  while {1} {
    set top_arrivals {}
    foreach entry [register_arrivals clk_core] {
      lassign $entry arrival pin
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] ne $::env(TILE)} {
        lappend top_arrivals $entry
      }
    }
    lassign [lindex $top_arrivals 0] latest pin
    if {$latest <= $late_limit} {
      plan_step [format "latest register %.1f ps at %s, within the limit" $latest [get_full_name $pin]]
      break
    }
    # Walk up from the register to its first cell that is not SLVT yet
    set iterm [sta::sta_to_db_pin $pin]
    set target ""
    for {set level 0} {$level < $::env(SKEW_LEVELS)} {incr level} {
      set driver [clock_driver $iterm]
      if {$driver eq ""} {
        break
      }
      set master_name [[$driver getMaster] getName]
      set input [expr {[string match ICG* $master_name] ? "CLK" : "A"}]
      if {[regexp {^(BUF|ICG)\w+_ASAP7_75t_L$} $master_name]} {
        set target $driver
        break
      }
      if {![regexp {^(BUF|ICG)\w+_ASAP7_75t_SL$} $master_name]} {
        break
      }
      set iterm [$driver findITerm $input]
    }
    if {$target eq ""} {
      plan_step [format "latest register %.1f ps at %s has no cell left to swap within %d levels" $latest [get_full_name $pin] $::env(SKEW_LEVELS)]
      break
    }
    set master [$target getMaster]
    set twin [$db findMaster [regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL}]]
    $target swapMaster $twin
    if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < $hold_floor} {
      $target swapMaster $master
      plan_step [format "swap of %s costs setup or hold, taken back" [$target getName]]
      break
    }
    lappend plan [list swap [$target getName] [$twin getName]]
    incr skew_swaps
  }
  plan_step [format "%d clock cells swapped to SLVT for the spread, setup %.1f ps, hold %.1f ps" $skew_swaps \
    [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::worst_slack_cmd min]]]
}

# Give the cells of a hold path that a slower threshold delays
# Only LVT buffers and inverters between the start and the end point are taken, each with its delay on the path, so the launching register and the logic of other paths keep their threshold.
proc hold_path_cells {end} {
  set cells {}
  set previous ""
  set start [get_full_name [get_property $end startpoint]]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq "" && [get_full_name $pin] ne $start} {
      continue
    }
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[regexp {^(BUF|HB|INV)\w*_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
        lappend cells [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

# Give the first LVT cell up the clock path of a register pin
proc capture_clock_cell {pin_name} {
  set iterm [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  for {set level 0} {$level < $::env(SKEW_LEVELS)} {incr level} {
    set driver [clock_driver $iterm]
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(BUF|ICG)\w+_ASAP7_75t_L$} $master_name]} {
      return $driver
    }
    if {![regexp {^(BUF|ICG)\w+_ASAP7_75t_SL$} $master_name]} {
      return ""
    }
    set iterm [$driver findITerm [expr {[string match ICG* $master_name] ? "CLK" : "A"}]]
  }
  return ""
}

# Give the hold endpoints under the margins, worst first
proc hold_endpoints {} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN) -sort_by_slack] {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port]} {
      dict set ends [get_full_name $pin] $::env(HOLD_MARGIN)
    }
  }
  if {[info exists ::env(PORT_HOLD_MARGIN)]} {
    foreach end [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(PORT_HOLD_MARGIN) -sort_by_slack] {
      set pin [get_property $end endpoint]
      if {![get_property $pin is_port]} {
        dict set ends [get_full_name $pin] $::env(PORT_HOLD_MARGIN)
      }
    }
  }
  return $ends
}

# Give an endpoint's worst hold path, from input ports alone where its margin is the ports'
# Each search frees the paths of the one before, so only the last search's path is returned.
proc worst_hold_path {pin_name margin} {
  set ends [find_timing_paths -path_delay min -to [get_pins $pin_name] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0 || $margin == $::env(HOLD_MARGIN) || [picoseconds [[lindex $ends 0] slack]] < $::env(HOLD_MARGIN)} {
    return [lindex $ends 0]
  }
  return [lindex [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -to [get_pins $pin_name] -group_path_count 1 -endpoint_path_count 1] 0]
}

# Swap cells on hold paths to slower or faster thresholds
# Each endpoint under its margin first swaps the LVT buffers and inverters of its worst path to RVT, the slowest delay first, and then the LVT clock cells up its own register's clock path to SLVT, so that its clock arrives earlier. A swap that takes setup below SETUP_FLOOR ps, where this corner times setup, or the worst hold below its value before, is taken back. The endpoint list is read again after each pass, since a clock swap moves the hold of paths from that register.
if {[info exists ::env(HOLD_SWAPS)]} {
  set swapped [dict create]
  foreach line $plan {
    dict set swapped [lindex $line 1] 1
  }
  set timed_setup [expr {$corner eq "ss"}]
  set data_swaps 0
  set clock_swaps 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [hold_endpoints]
    set progress 0
    dict for {pin_name margin} $ends {
      for {set step 0} {$step < 12} {incr step} {
        set hold_before [sta::worst_slack_cmd min]
        set end [worst_hold_path $pin_name $margin]
        if {$end eq "" || [picoseconds [$end slack]] >= $margin} {
          break
        }
        set target ""
        set kind data
        foreach entry [hold_path_cells $end] {
          set inst [lindex $entry 0]
          if {![dict exists $swapped [$inst getName]]} {
            set target $inst
            break
          }
        }
        if {$target eq ""} {
          set kind clock
          set target [capture_clock_cell $pin_name]
          if {$target ne "" && [dict exists $swapped [$target getName]]} {
            set target ""
          }
        }
        if {$target eq ""} {
          break
        }
        set master [$target getMaster]
        set suffix [expr {$kind eq "data" ? "_ASAP7_75t_R" : "_ASAP7_75t_SL"}]
        set twin [$db findMaster [regsub {_ASAP7_75t_L$} [$master getName] $suffix]]
        if {$twin eq "NULL"} {
          error "eco_plan: no [regsub {_ASAP7_75t_L$} [$master getName] $suffix] for [$target getName]"
        }
        dict set swapped [$target getName] 1
        $target swapMaster $twin
        set setup_low [expr {$timed_setup && [picoseconds [sta::worst_slack_cmd max]] < $::env(SETUP_FLOOR)}]
        if {$setup_low || [sta::worst_slack_cmd min] < $hold_before - 1e-13} {
          $target swapMaster $master
          continue
        }
        lappend plan [list swap [$target getName] [$twin getName] hold]
        incr [expr {$kind eq "data" ? "data_swaps" : "clock_swaps"}]
        incr progress
      }
    }
    plan_step [format "hold swaps pass %d: %d endpoints under their margins, %d data cells to RVT and %d clock cells to SLVT so far, setup %.1f ps, hold %.1f ps" \
      $pass [dict size $ends] $data_swaps $clock_swaps [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::worst_slack_cmd min]]]
    if {$progress == 0} {
      break
    }
  }
}

# Take back hold swaps that cost setup
# The corners plan apart, so a swap that the fast corner took is checked here at SS against SETUP_FLOOR on its cell's own pins, and taken back if a path through it falls below.
if {[info exists ::env(CHECK_SWAPS)]} {
  set kept {}
  set taken_back 0
  foreach line $plan {
    if {[lindex $line 3] ne "hold"} {
      lappend kept $line
      continue
    }
    set inst [$block findInst [lindex $line 1]]
    set worst 1e6
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
    if {$worst < $::env(SETUP_FLOOR)} {
      set old [regsub {_ASAP7_75t_(R|SL)$} [lindex $line 2] {_ASAP7_75t_L}]
      $inst swapMaster [$db findMaster $old]
      incr taken_back
      continue
    }
    lappend kept $line
  }
  set plan $kept
  plan_step [format "%d hold swaps taken back for setup, setup %.1f ps, hold %.1f ps" $taken_back [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::worst_slack_cmd min]]]
  # Stop where a clock swap still costs setup
  # A clock swap moves the capturing register's setup, which its own cell's pins do not show.
  if {[picoseconds [sta::worst_slack_cmd max]] < $::env(SETUP_FLOOR)} {
    error [format "eco_plan: setup %.1f ps after the hold swaps, under the %s ps floor" [picoseconds [sta::worst_slack_cmd max]] $::env(SETUP_FLOOR)]
  }
}

# List the hold endpoints under the margin
# The timer takes the slack bound in ps.
set holds 0
foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN) -sort_by_slack] {
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} {
    plan_step [format "hold miss %.1f ps at output port %s is left, since a buffer at the port does not mend it" [picoseconds [$end slack]] [get_full_name $pin]]
    continue
  }
  lappend plan [list hold [get_full_name $pin] [format %.1f [picoseconds [$end slack]]]]
  incr holds
}
plan_step "$holds hold endpoints under $::env(HOLD_MARGIN) ps"

# List the endpoints of input ports under the port margin
# The flat netlist counts the port budgets from a reference register of its own. In run top-corner-eco it read hold 3.8 ps worse than the top on cand_data[70] at FF, so paths from input ports keep a larger margin.
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set listed [dict create]
  foreach line $plan {
    if {[lindex $line 0] eq "hold"} {
      dict set listed [lindex $line 1] 1
    }
  }
  set port_holds 0
  foreach end [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(PORT_HOLD_MARGIN) -sort_by_slack] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port] || [dict exists $listed [get_full_name $pin]]} {
      continue
    }
    lappend plan [list hold [get_full_name $pin] [format %.1f [picoseconds [$end slack]]]]
    dict set listed [get_full_name $pin] 1
    incr port_holds
  }
  plan_step "$port_holds more endpoints of input ports under $::env(PORT_HOLD_MARGIN) ps"
}

# List the endpoints near a setup miss
# A hold buffer costs setup at SS, so the slow corner lists every endpoint within SETUP_WINDOW ps of a miss, and the insertion leaves room for it.
if {[info exists ::env(SETUP_WINDOW)]} {
  set setups 0
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(SETUP_WINDOW) -sort_by_slack] {
    lappend plan [list setup [get_full_name [get_property $end endpoint]] [format %.1f [picoseconds [$end slack]]]]
    incr setups
  }
  plan_step "$setups endpoints within $::env(SETUP_WINDOW) ps of a setup miss"
}

# List the slew and capacitance misses
set slew_text [sta::redirect_string_begin]
report_check_types -max_slew -max_capacitance -violators
set slew_text [sta::redirect_string_end]
set electrical 0
foreach line [split $slew_text \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    lappend plan [list electrical $pin_name]
    incr electrical
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco_plan: unparsed line in the electrical report: $line"
  }
}
plan_step "$electrical slew and capacitance misses"

# Write the plan
set file [open $::env(PLAN) w]
foreach line $plan {
  puts $file $line
}
close $file
plan_step "wrote [llength $plan] lines to $::env(PLAN)"
