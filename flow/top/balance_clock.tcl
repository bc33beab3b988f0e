# Clock arrival balancing across the spine and the tiles

# The tree builder's own latency balancing left the spine's registers spread over 400 ps at SS in run top-east.
# These procedures measure every sink's arrival with the timer and delay the early subtrees by chains of buffers, so that
# the registers of the spine and the tiles' registers (each tile pin plus the tile's insertion delay) fall in one window.

namespace eval ::balance {
  variable buffer_cell BUFx4_ASAP7_75t_L
  variable count 0
}

# Read the tile's insertion delay from its slow view
# The view gives the earliest and latest clock arrival at the tile's registers, and the mean of the two is taken as the tile's.
proc ::balance::tile_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "balance: no $kind in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Give the slow-corner arrival of the clock at a pin in ps
proc ::balance::arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk_core ss]} {
    return ""
  }
  return [expr {[dict get $times clk_core ss] * 1e12}]
}

# Name an odb instance terminal as the timer does
proc ::balance::pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Find the range of sink arrivals under every clock load pin
# A register counts with its own arrival. A tile counts with its pin's arrival plus its insertion delay, widened by the
# register window less the tile tolerance, so that only a tile within that tolerance of the centre fits.
proc ::balance::measure {net} {
  variable ranges
  variable loads
  variable sinks
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [pin_name $iterm]
    set range ""
    if {[$master isBlock]} {
      set time [arrival $name]
      if {$time ne ""} {
        set value [expr {$time + $::balance::insertion}]
        set slack [expr {$::balance::window - $::balance::tile_tolerance}]
        set range [list [expr {$value - $slack}] [expr {$value + $slack}]]
        lappend sinks $value
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set time [arrival $name]
      if {$time ne ""} {
        set range [list $time $time]
        lappend sinks $time
      }
    } else {
      set output ""
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {$output ne ""} {
        set range [measure $output]
      }
    }
    if {$range eq "" || [lindex $range 0] > [lindex $range 1]} {
      continue
    }
    dict set ranges $name $range
    dict lappend loads [$net getName] $iterm
    set low [expr {min($low, [lindex $range 0])}]
    set high [expr {max($high, [lindex $range 1])}]
  }
  return [list $low $high]
}

# Delay one load pin by a chain of buffers
proc ::balance::delay_pin {iterm stages} {
  variable buffer_cell
  variable count
  variable added
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set pin [sta::find_pin [pin_name $iterm]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr count
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin -location [list $x $y] \
      -buffer_name clkbalance_$count -net_name clkbalance_net_$count
    set new_net [[ord::get_db_block] findNet clkbalance_net_$count]
    if {$new_net ne "NULL"} {
      $new_net setSigType CLOCK
    }
    incr added
  }
}

# Delay every subtree under a net that sits early in the window
# A subtree that fits the window is moved towards its centre, and a wider one is opened up.
proc ::balance::place_delays {net low high} {
  variable ranges
  variable loads
  variable step_ps
  set centre [expr {($low + $high) / 2.0}]
  if {![dict exists $loads [$net getName]]} {
    return
  }
  foreach iterm [dict get $loads [$net getName]] {
    lassign [dict get $ranges [pin_name $iterm]] first last
    if {$first >= $low && $last <= $high} {
      continue
    }
    if {$last - $first <= $high - $low && $first < $low} {
      set shift [expr {min($centre - ($first + $last) / 2.0, $high - $last)}]
      set stages [expr {min($::balance::max_stages, int(floor($shift / $step_ps)))}]
      if {$stages > 0} {
        delay_pin $iterm $stages
      }
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
        place_delays [$other getNet] $low $high
      }
    }
  }
}

# Report the spread of the sinks
proc ::balance::report {label} {
  variable sinks
  set sorted [lsort -real $sinks]
  set count [llength $sorted]
  puts [format "balance %-8s %6d sinks, earliest %6.1f ps, latest %6.1f ps, spread %6.1f ps, 5%% to 95%% %6.1f to %6.1f ps" \
    $label $count [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
    [lindex $sorted [expr {$count / 20}]] [lindex $sorted [expr {$count * 19 / 20}]]]
}

# Balance clk_core in rounds
# Each round measures on placement parasitics, delays the early subtrees by whole buffers rounded down and at most
# max_stages at a time, and legalizes, so that no subtree overshoots and the next round takes up the rest. Nothing can
# be taken out again, so an overshoot would lift the whole window.
proc balance_clock {window tile_tolerance step_ps max_stages rounds} {
  set ::balance::max_stages $max_stages
  set ::balance::insertion [::balance::tile_insertion $::env(TILE_LIB_SS)]
  set ::balance::window $window
  set ::balance::tile_tolerance $tile_tolerance
  set ::balance::step_ps $step_ps
  puts [format "balance: tile insertion delay %.1f ps at SS, window %.1f ps each side" $::balance::insertion $window]
  set root [[ord::get_db_block] findNet clk_core]
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set ::balance::ranges {}
    set ::balance::loads {}
    set ::balance::sinks {}
    set ::balance::added 0
    lassign [::balance::measure $root] earliest latest
    ::balance::report "round $round"
    if {$round > $rounds} {
      break
    }
    set high $latest
    set low [expr {$high - 2 * $window}]
    ::balance::place_delays $root $low $high
    puts "balance: round $round added $::balance::added buffers"
    if {$::balance::added == 0} {
      break
    }
    detailed_placement
  }
  return [list $earliest $latest]
}
