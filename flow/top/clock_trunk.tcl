# Designed clk_core trunk, H-trees and taps

# The trunk runs from the clk_core pin on the west edge along the spine to the centre of the tile array. There it splits
# into two balanced trees: one to the sixteen tile clock pins and one to tap points along the spine, whose nets the
# stock builder then turns into local leaves. Every location comes from the tile placements and the pins.

namespace eval ::trunk {
  variable trunk_cell BUFx16f_ASAP7_75t_L
  variable branch_cell BUFx12f_ASAP7_75t_L
  variable tile_cell BUFx12f_ASAP7_75t_L
  variable tap_cell BUFx12f_ASAP7_75t_L
  variable group_cell BUFx8_ASAP7_75t_L
  variable delay_cell BUFx4_ASAP7_75t_L
  variable ladder_cell BUFx12f_ASAP7_75t_L
  variable segment_um 80.0
  variable taps_per_column 2
  variable drain_reach_um 40.0
  variable bundle_gates 16
  variable bundle_span_um 120.0
  variable repeater_offset_ps 30.0
  variable lift_fanout 12
  variable early_lead_ps 10.0
  variable count 0
  variable designed_nets {}
  variable leaf_nets {}
}

proc ::trunk::dbu {um} {
  return [expr {int(round($um * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc ::trunk::um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Give the location of an instance terminal in um
proc ::trunk::pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

# Create a clock net of the trunk
proc ::trunk::add_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "trunk: net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# Place a buffer centred at x y (um) between an input net and a new output net
proc ::trunk::add_buffer {name cell x y input_net {designed 1}} {
  variable count
  variable designed_nets
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "trunk: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master clktrunk_$name]
  if {$inst eq "NULL"} {
    error "trunk: instance clktrunk_$name exists already"
  }
  set left [expr {[dbu $x] - [$master getWidth] / 2}]
  set bottom [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  set output [add_net clk_core_$name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  incr count
  if {$designed} {
    lappend designed_nets $output
  }
  return $output
}

# Move a load pin onto another net
proc ::trunk::move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Find the registers that an input port loads through logic, or that drive an output port
proc ::trunk::port_registers {port_name {backward 0}} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return {}
  }
  set frontier [list [$port getNet]]
  set seen {}
  set found {}
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $backward} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
          dict set found [$inst getName] $inst
          continue
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach other [$inst getITerms] {
          if {($backward ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# Give the clock input and output terminals of a clock gate
proc ::trunk::gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# List every net behind a clock gate under a net, gates behind gates too
proc ::trunk::gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [gate_output $inst]
    if {$output ne "NULL"} {
      lappend found [$output getName]
      lappend found {*}[gated_nets $output]
    }
  }
  return $found
}

# Centre of a list of terminals in um
proc ::trunk::centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Build the trunk, both trees and the taps, and move every clk_core sink onto them
# Returns the nets that the stock builder must turn into leaves.
proc build_clock_trunk {} {
  set trunk_cell $::trunk::trunk_cell
  set block [ord::get_db_block]
  set port [$block findBTerm clk_core]
  set root [$port getNet]

  # Sort the root's loads
  set tiles {}
  set gates {}
  set registers {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend tiles $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } elseif {[$master isSequential]} {
      lappend registers $iterm
    } else {
      puts "trunk: warning, clk_core drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is neither a register, a clock gate nor a tile, and it joins the registers"
      lappend registers $iterm
    }
  }
  if {[llength $tiles] != 16} {
    error "trunk: expected 16 tile clock pins on clk_core, found [llength $tiles]"
  }
  puts [format "trunk: clk_core drives %d tiles, %d clock gates and %d registers" \
    [llength $tiles] [llength $gates] [llength $registers]]

  # Read the tile array
  # Rows north of the spine stand upright with their clock pin on the south edge, rows south of it are mirrored.
  set spine_bottom 0
  set spine_top [[$block getDieArea] yMax]
  set columns {}
  set pins {}
  foreach iterm $tiles {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
    dict lappend columns [$box xMin] $inst
    lassign [::trunk::pin_xy $iterm] x y
    lappend pins [list $x $y $iterm]
  }
  if {[dict size $columns] != 4} {
    error "trunk: expected four tile columns, found [dict size $columns]"
  }
  set column_left [lsort -integer [dict keys $columns]]
  set column_right {}
  foreach left $column_left {
    lappend column_right [[[lindex [dict get $columns $left] 0] getBBox] xMax]
  }
  set spine_y [expr {[::trunk::um [expr {$spine_bottom + $spine_top}]] / 2.0}]
  set pin_x {}
  foreach left $column_left right $column_right {
    lappend pin_x [::trunk::um [expr {($left + $right) / 2}]]
  }
  set west_channel [::trunk::um [expr {([lindex $column_right 0] + [lindex $column_left 1]) / 2}]]
  set east_channel [::trunk::um [expr {([lindex $column_right 2] + [lindex $column_left 3]) / 2}]]
  set centre_x [expr {($west_channel + $east_channel) / 2.0}]
  set pin_ys [lsort -real -unique [lmap pin $pins {lindex $pin 1}]]
  if {[llength $pin_ys] != 4} {
    error "trunk: expected tile clock pins on four rows, found [llength $pin_ys]"
  }
  lassign $pin_ys row3_y row2_y row1_y row0_y
  set north_y [expr {($row1_y + $row0_y) / 2.0}]
  set south_y [expr {($row3_y + $row2_y) / 2.0}]
  puts [format "trunk: spine %.2f to %.2f um, centre (%.2f, %.2f), channels at x %.2f and %.2f, tile rows at y %s" \
    [::trunk::um $spine_bottom] [::trunk::um $spine_top] $centre_x $spine_y $west_channel $east_channel \
    [join [lmap y $pin_ys {format %.2f $y}] " "]]

  # Run the trunk from the pin to the centre
  # Repeaters stand at equal steps, first along the pin's row to the spine's centre line, then east along it.
  set port_box [$port getBBox]
  set port_x [::trunk::um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [::trunk::um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set start_x [expr {max($port_x, [::trunk::um [[$block getCoreArea] xMin]]) + 2.0}]
  set length [expr {abs($spine_y - $port_y) + ($centre_x - $start_x)}]
  set stages [expr {max(1, int(ceil($length / $::trunk::segment_um)))}]
  set net [::trunk::add_buffer trunk_0 $trunk_cell $start_x $port_y $root]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$start_x + ($centre_x - $start_x) * $stage / double($stages)}]
    set y [expr {$port_y + ($spine_y - $port_y) * $stage / double($stages)}]
    set net [::trunk::add_buffer trunk_$stage $trunk_cell $x $y $net]
  }
  set centre $net
  puts [format "trunk: %d repeaters over %.1f um from (%.2f, %.2f)" [expr {$stages + 1}] $length $start_x $port_y]

  # Build the tile tree
  # The second level stands in the channels between tile columns, halfway between two tile rows, so that each of its four tile drivers is the same distance away.
  set cell $::trunk::branch_cell
  set tile_root [::trunk::add_buffer tile_root $cell $centre_x [expr {$spine_y + 1.0}] $centre]
  set tile_drivers {}
  foreach half {west east} channel [list $west_channel $east_channel] first {0 2} {
    set half_net [::trunk::add_buffer tile_$half $cell $channel [expr {$spine_y + 1.0}] $tile_root]
    foreach side {north south} y [list $north_y $south_y] {
      set side_net [::trunk::add_buffer tile_${half}_$side $cell $channel $y $half_net]
      foreach pin $pins {
        lassign $pin x pin_y iterm
        set column [lsearch -exact $pin_x $x]
        if {$column < 0} {
          set column [expr {$x < $centre_x ? ($x < $west_channel ? 0 : 1) : ($x < $east_channel ? 2 : 3)}]
        }
        if {$column != $first && $column != $first + 1} {
          continue
        }
        if {($side eq "north") != ($pin_y > $spine_y)} {
          continue
        }
        # Stand each driver just outside its tile, beside the pin
        set box [[$iterm getInst] getBBox]
        set offset [expr {abs([::trunk::dbu $pin_y] - [$box yMin]) < abs([::trunk::dbu $pin_y] - [$box yMax]) ? -1.0 : 1.0}]
        set name tile_[[$iterm getInst] getName]
        # Keep the last hop into the tile pin on default width and spacing
        # Run top-trunk, with the rule on these nets too, stalled in detailed routing at about 290 violations, and its report was never written. The tile pins are the one place where a wide wire must end on a minimum-width pin of a block, so they are the first suspect.
        set driver_net [::trunk::add_buffer $name $::trunk::tile_cell $x [expr {$pin_y + $offset}] $side_net 0]
        ::trunk::move_load $iterm $driver_net
        lappend tile_drivers [list [[$block findInst clktrunk_$name] findITerm A] $iterm]
      }
    }
  }
  if {[llength $tile_drivers] != 16} {
    error "trunk: the tile tree reached [llength $tile_drivers] of 16 tile pins"
  }

  # Build the spine tree down to the taps
  set spine_root [::trunk::add_buffer spine_root $cell $centre_x [expr {$spine_y - 1.0}] $centre]
  set quarter [expr {([lindex $pin_x 1] - [lindex $pin_x 0]) / (2.0 * $::trunk::taps_per_column)}]
  set taps {}
  foreach half {west east} channel [list $west_channel $east_channel] first {0 2} {
    set half_net [::trunk::add_buffer spine_$half $cell $channel [expr {$spine_y - 1.0}] $spine_root]
    foreach column [list $first [expr {$first + 1}]] {
      set x [lindex $pin_x $column]
      set column_net [::trunk::add_buffer spine_column_$column $cell $x $spine_y $half_net]
      for {set tap 0} {$tap < $::trunk::taps_per_column} {incr tap} {
        set tap_x [expr {$x + (2 * $tap + 1 - $::trunk::taps_per_column) * $quarter}]
        set tap_net [::trunk::add_buffer spine_tap_${column}_$tap $cell $tap_x $spine_y $column_net]
        lappend taps [list $tap_x $tap_net]
      }
    }
  }

  # Find the special groups
  # The drain_ready input's registers near the spine's east end take a short branch of their own, and the sprite setup's stage gates share one net, so that neighbouring stages clock together.
  set drain {}
  foreach inst [::trunk::port_registers drain_ready] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm $registers {
      if {[$iterm getInst] eq $inst} {
        lappend drain $iterm
      }
    }
  }
  if {[llength $drain]} {
    set xs [lsort -real [lmap iterm $drain {lindex [::trunk::pin_xy $iterm] 0}]]
    set median [lindex $xs [expr {[llength $xs] / 2}]]
    set near {}
    foreach iterm $drain {
      if {abs([lindex [::trunk::pin_xy $iterm] 0] - $median) <= $::trunk::drain_reach_um} {
        lappend near $iterm
      }
    }
    set drain $near
  }
  set carry {}
  set deep {}
  foreach iterm $gates {
    set output [::trunk::gate_output [$iterm getInst]]
    if {$output eq "NULL"} {
      continue
    }
    foreach load [$output getITerms] {
      if {[string match {u_sprite_setup.g_carry*} [[$load getInst] getName]]} {
        lappend carry $iterm
        break
      }
    }
    foreach load [$output getITerms] {
      if {![$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        lappend deep $iterm
        break
      }
    }
  }
  puts [format "trunk: %d drain_ready registers on the drain branch, %d sprite setup stage gates on one net, %d gates ahead of other gates" \
    [llength $drain] [llength $carry] [llength $deep]]

  # Give each remaining sink the nearest tap in x
  set tap_loads {}
  foreach iterm [concat $gates $registers] {
    if {$iterm in $drain || $iterm in $carry || $iterm in $deep} {
      continue
    }
    set x [lindex [::trunk::pin_xy $iterm] 0]
    set best 0
    set best_distance 1e9
    set index 0
    foreach tap $taps {
      set distance [expr {abs([lindex $tap 0] - $x)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict lappend tap_loads $best $iterm
  }

  # Hang each tap's gates on the tap net and its registers on a leaf buffer
  # The gates may later move down the tap's delay ladder, so no tree is built on the tap nets themselves.
  set leaves {}
  set ::trunk::taps {}
  set index 0
  foreach tap $taps {
    lassign $tap tap_x tap_net
    set elements {}
    if {[dict exists $tap_loads $index]} {
      set loads [dict get $tap_loads $index]
      set tap_registers {}
      foreach iterm $loads {
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend tap_registers $iterm
        }
      }
      set tap_gates [lmap iterm $loads {expr {$iterm in $tap_registers ? [continue] : $iterm}}]
      # Keep a gate with far-flung registers out of the bundle
      # Its tree is deeper than its neighbours', so it needs a ladder level of its own. The live settings' gate, 476
      # registers over 177 um, sat 37 ps after the target in its bundle on the final tile views, and the trim's lifts
      # then split its registers 80 ps apart.
      set wide {}
      foreach iterm $tap_gates {
        set xs {}
        set ys {}
        foreach sink [::trunk::sinks_below $iterm] {
          lassign [::trunk::pin_xy $sink] x y
          lappend xs $x
          lappend ys $y
        }
        if {![llength $xs]} {
          continue
        }
        set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        if {$span > $::trunk::bundle_span_um} {
          lappend wide $iterm
          ::trunk::move_load $iterm $tap_net
          lappend elements $iterm
          puts [format "trunk: tap %d keeps %s apart, its %d registers span %.1f um" $index [[$iterm getInst] getName] [llength $xs] $span]
        }
      }
      set tap_gates [lmap iterm $tap_gates {expr {$iterm in $wide ? [continue] : $iterm}}]
      if {[llength $tap_gates] > $::trunk::bundle_gates} {
        # Bundle a crowd of gates under one tree
        # One ladder net across a few dozen gates spreads their clock by its own wire, so the builder balances them instead.
        lassign [::trunk::centroid $tap_gates] x y
        set net [::trunk::add_buffer bundle_$index $::trunk::tap_cell $x $y $tap_net 0]
        foreach iterm $tap_gates {
          ::trunk::move_load $iterm $net
        }
        lappend leaves [$net getName]
        lappend elements [[$block findInst clktrunk_bundle_$index] findITerm A]
        puts [format "trunk: tap %d bundles %d gates at (%.2f, %.2f)" $index [llength $tap_gates] $x $y]
      } else {
        foreach iterm $tap_gates {
          ::trunk::move_load $iterm $tap_net
          lappend elements $iterm
        }
      }
      if {[llength $tap_registers]} {
        lassign [::trunk::centroid $tap_registers] x y
        set net [::trunk::add_buffer leaf_$index $::trunk::tap_cell $x $y $tap_net 0]
        foreach iterm $tap_registers {
          ::trunk::move_load $iterm $net
        }
        lappend leaves [$net getName]
        lappend elements [[$block findInst clktrunk_leaf_$index] findITerm A]
      }
      puts [format "trunk: tap %d at x %.2f drives %d gates and %d registers" $index $tap_x \
        [expr {[llength $loads] - [llength $tap_registers]}] [llength $tap_registers]]
    }
    dict set ::trunk::taps $index [list $tap_x $spine_y $tap_net $elements]
    incr index
  }

  # Hang the special groups on the nearest tap
  foreach group {drain carry} {
    set loads [set $group]
    if {![llength $loads]} {
      continue
    }
    lassign [::trunk::centroid $loads] x y
    set best 0
    set best_distance 1e9
    dict for {index tap} $::trunk::taps {
      set distance [expr {abs([lindex $tap 0] - $x)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [dict get $::trunk::taps $best] tap_x tap_y tap_net elements
    set net [::trunk::add_buffer $group $::trunk::group_cell $x $y $tap_net 0]
    foreach iterm $loads {
      ::trunk::move_load $iterm $net
    }
    lappend elements [[$block findInst clktrunk_$group] findITerm A]
    dict set ::trunk::taps $best [list $tap_x $tap_y $tap_net $elements]
    if {$group eq "carry"} {
      dict set ::trunk::taps carry [list $x $y $net $loads]
    }
    puts [format "trunk: %s group of %d sinks at (%.2f, %.2f), %.1f um from tap %d" $group [llength $loads] $x $y $best_distance $best]
  }

  # Give the gates ahead of other gates an early branch from the centre
  # Their subtrees pass two gates and two trees, so they start ahead of the spine tree's root delay.
  set ::trunk::early {}
  set ::trunk::early_registers {}
  set index 0
  foreach iterm $deep {
    lassign [::trunk::pin_xy $iterm] x y
    set net [::trunk::add_buffer early_$index $::trunk::group_cell $x $y $centre 0]
    ::trunk::move_load $iterm $net
    lappend ::trunk::early [[$block findInst clktrunk_early_$index] findITerm A]
    puts [format "trunk: early branch %d to %s at (%.2f, %.2f)" $index [[$iterm getInst] getName] $x $y]
    # Put the gate's own registers behind a buffer of their own
    # They would otherwise clock a gate and a tree ahead of the registers behind the inner gates.
    set gated [::trunk::gate_output [$iterm getInst]]
    set direct {}
    foreach load [$gated getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend direct $load
      }
    }
    if {[llength $direct]} {
      lassign [::trunk::centroid $direct] x y
      set net [::trunk::add_buffer early_${index}_registers $::trunk::group_cell $x $y $gated 0]
      foreach load $direct {
        ::trunk::move_load $load $net
      }
      lappend leaves [$net getName]
      lappend ::trunk::early_registers [list [[$block findInst clktrunk_early_${index}_registers] findITerm A] $iterm]
    }
    incr index
  }

  # List the leaves and every net behind a clock gate
  set clk_nets $leaves
  foreach iterm [concat $gates] {
    set output [::trunk::gate_output [$iterm getInst]]
    if {$output ne "NULL"} {
      lappend clk_nets [$output getName] {*}[::trunk::gated_nets $output]
    }
  }
  set cfg [[$block findBTerm clk_cfg] getNet]
  lappend clk_nets [$cfg getName] {*}[::trunk::gated_nets $cfg]
  set ::trunk::leaf_nets $clk_nets
  set ::trunk::tile_drivers $tile_drivers
  puts [format "trunk: %d buffers placed, %d nets left to the builder" $::trunk::count [llength $clk_nets]]
  return $clk_nets
}

# Give designed nets a spaced rule
# The tree builder gives its own root nets double spacing already, and these nets up to 130 um long take the same.
# Keep every layer at its own width. Every metal of the kit is RECTONLY, and double-width wires on M4 and M5 stalled run top-trunk's detailed routing at 283 markers. On M6 a double-width vertical wire breaks M6.W.3, no even multiple of the minimum width (6 markers in run top-narrow-trunk's sign-off).
proc assign_trunk_rule {} {
  set tech [[ord::get_db] getTech]
  set rules {}
  foreach layer {M4 M5 M6 M7} {
    set tech_layer [$tech findLayer $layer]
    lappend rules $layer [::trunk::um [$tech_layer getWidth]]
  }
  # Keep M7 at its own spacing
  # Every third M7 track is kept for the image bus, so each free track lies one spacing from a kept one.
  set spacing {}
  foreach layer {M4 M5 M6 M7} {
    set tech_layer [$tech findLayer $layer]
    set factor [expr {$layer eq "M7" ? 1 : 2}]
    lappend spacing $layer [::trunk::um [expr {$factor * [$tech_layer getSpacing]}]]
  }
  create_ndr -name clock_trunk -width $rules -spacing $spacing
  foreach net $::trunk::designed_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "trunk: clock_trunk rule on [llength $::trunk::designed_nets] nets"
}

# Give the tree builder's rules M7's own spacing, as the trunk's rule has it
proc relax_clock_rules_m7 {} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set count 0
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $m7]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] != [$m7 getSpacing]} {
      $layer_rule setSpacing [$m7 getSpacing]
      incr count
    }
  }
  puts "trunk: M7 spacing of $count clock rules set to [::trunk::um [$m7 getSpacing]] um"
}

# Give the slow-corner arrival at a pin in ps, as the balancing script reads it
proc ::trunk::arrival {pin_name} {
  return [::balance::arrival $pin_name]
}

proc ::trunk::pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Delay a pin by a chain of buffers placed beside it
proc ::trunk::delay_pin {iterm stages label} {
  lassign [::trunk::pin_xy $iterm] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [::trunk::add_buffer ${label}_delay_$::trunk::count $::trunk::delay_cell $x $y [$iterm getNet] 0]
    ::trunk::move_load $iterm $net
  }
}

# List the register clock pins below a load pin
proc ::trunk::sinks_below {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return {}
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    return [list $iterm]
  }
  set found {}
  foreach other [$inst getITerms] {
    if {![$other isOutputSignal] || [$other getNet] eq "NULL"} {
      continue
    }
    foreach load [[$other getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend found {*}[sinks_below $load]
      }
    }
  }
  return $found
}

# Give the mean slow-corner arrival over terminals in ps
proc ::trunk::mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [arrival [pin_name $iterm]]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc ::trunk::update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Give the tiles' mean arrival, pin plus insertion delay
proc ::trunk::tile_mean {} {
  set times {}
  foreach pair $::trunk::tile_drivers {
    lappend times [expr {[arrival [pin_name [lindex $pair 1]]] + $::trunk::insertion}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay a pin by whole buffers until a measure reaches a target
# Each round inserts the buffers that the last measured step calls for, rounded to the nearest, so that it overshoots
# by at most half a buffer. The first round inserts only half of what the assumed 20 ps step calls for, since a buffer
# on a long wire gives more. Run top-group-align inserted 9 buffers of 24 ps at once ahead of the early branch, which
# took its registers 41 ps past the target.
proc ::trunk::delay_until {iterm label target measure} {
  set step 20.0
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set now [{*}$measure]
    set gap [expr {$target - $now}]
    set stages [expr {int(floor($gap / $step + 0.5))}]
    if {$stages <= 0} {
      break
    }
    if {$round == 0} {
      set stages [expr {max(1, $stages / 2)}]
    }
    set stages [expr {min($stages, 12)}]
    ::trunk::delay_pin $iterm $stages $label
    incr added $stages
    update
    set after [{*}$measure]
    if {$after > $now} {
      set step [expr {($after - $now) / $stages}]
    }
  }
  return $added
}

# Give a tap load's offset from the tiles' registers in ps
# The broadcast repeaters launch bc_valid and bc_data onto the tile pins, whose constraints take them no earlier than
# 14 ps after the tile's mean clock arrival at FF. Run top-split-leaves left that margin at -3.7 ps at u_tile_r1_c1 with
# the repeaters on the tiles' target, while setup into every tile pin kept 457 ps at SS, so the repeaters' gates aim later.
proc ::trunk::offset {iterm} {
  if {[string match {gen_quadrant*u_repeater_gate*} [[$iterm getInst] getName]]} {
    return $::trunk::repeater_offset_ps
  }
  return 0.0
}

# Offset the trees and move each tap's loads down its delay ladder
# A load is a clock gate, a leaf buffer or a group driver. Its latency below is measured on the built leaves, and it
# takes the ladder level whose arrival brings its registers to the tiles' registers. Gates ahead of other gates start
# from the centre on branches of their own.
proc balance_trunk {insertion} {
  set ::trunk::insertion $insertion
  set block [ord::get_db_block]
  ::trunk::update

  # Measure each load's latency below
  set loads {}
  dict for {index tap} $::trunk::taps {
    foreach iterm [lindex $tap 3] {
      set below [::trunk::sinks_below $iterm]
      if {![llength $below]} {
        continue
      }
      set input [::trunk::arrival [::trunk::pin_name $iterm]]
      set mean [::trunk::mean_arrival $below]
      # Time the stage gates' driver by its latest stage, so that the stages' own ladder only delays the others
      if {[[$iterm getInst] getName] eq "clktrunk_carry"} {
        foreach gate [lindex [dict get $::trunk::taps carry] 3] {
          set stage [::trunk::sinks_below $gate]
          set stage_mean [::trunk::mean_arrival $stage]
          if {$stage_mean > $mean} {
            set mean $stage_mean
            set below $stage
          }
        }
      }
      lappend loads [list $iterm $index [expr {$mean - $input}] $below]
    }
  }
  set tiles [::trunk::tile_mean]
  set latest -1e9
  foreach load $loads {
    lassign $load iterm index latency below
    set latest [expr {max($latest, [::trunk::mean_arrival $below])}]
  }
  puts [format "trunk: tiles' registers at %.1f ps, latest tap load's registers at %.1f ps at SS" $tiles $latest]

  # Delay the earlier tree at its root
  set spine_root [[$block findInst clktrunk_spine_root] findITerm A]
  set tile_root [[$block findInst clktrunk_tile_root] findITerm A]
  if {$latest > $tiles} {
    set target $latest
    set added [::trunk::delay_until $tile_root tile_root $target ::trunk::tile_mean]
    puts "trunk: $added buffers ahead of the tile tree"
  } else {
    set target $tiles
    set latest_below {}
    set worst -1e9
    foreach load $loads {
      set mean [::trunk::mean_arrival [lindex $load 3]]
      if {$mean > $worst} {
        set worst $mean
        set latest_below [lindex $load 3]
      }
    }
    set added [::trunk::delay_until $spine_root spine_root $target [list ::trunk::mean_arrival $latest_below]]
    puts "trunk: $added buffers ahead of the spine tree"
  }
  set target [::trunk::tile_mean]

  # Build each tap's ladder and give each load its level
  set step 20.0
  set ladders {}
  dict for {index tap} $::trunk::taps {
    lassign $tap x y net elements
    set levels [list $net]
    foreach load $loads {
      lassign $load iterm load_index latency below
      if {$load_index != $index} {
        continue
      }
      set input [::trunk::arrival [::trunk::pin_name $iterm]]
      set level [expr {max(0, int(floor(($target + [::trunk::offset $iterm] - $latency - $input) / $step + 0.5)))}]
      while {[llength $levels] <= $level} {
        set previous [lindex $levels end]
        lappend levels [::trunk::add_buffer tap_${index}_level_[llength $levels] $::trunk::ladder_cell \
          [expr {$x + 1.0}] [expr {$y - 1.0}] $previous 0]
      }
      ::trunk::move_load $iterm [lindex $levels $level]
    }
    dict set ladders $index $levels
  }
  ::trunk::update

  # Refine each load's level on the measured ladder
  for {set round 0} {$round < 3} {incr round} {
    set moved 0
    set arrivals {}
    dict for {index levels} $ladders {
      set times {}
      foreach net $levels {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        lappend times [::trunk::arrival [::trunk::pin_name $driver]]
      }
      dict set arrivals $index $times
    }
    foreach load $loads {
      lassign $load iterm index latency below
      set best 0
      set best_error 1e9
      set level 0
      foreach time [dict get $arrivals $index] {
        set error [expr {abs($time + $latency - $target - [::trunk::offset $iterm])}]
        if {$error < $best_error} {
          set best $level
          set best_error $error
        }
        incr level
      }

      set net [lindex [dict get $ladders $index] $best]
      if {[$iterm getNet] ne $net} {
        ::trunk::move_load $iterm $net
        incr moved
      }
    }
    ::trunk::update
    puts "trunk: ladder round [expr {$round + 1}] moved $moved loads"
  }

  # Delay the repeaters' gates that their ladder leaves short of the aim
  # The ladders of taps 3 and 4 end below the repeaters' aim, which left the hold promise 1.4 ps short in run
  # top-group-align. Only these gates get buffers of their own, since a trial that lengthened the ladders for every
  # load overflowed global routing.
  foreach load $loads {
    lassign $load iterm
    set offset [::trunk::offset $iterm]
    if {$offset == 0.0} {
      continue
    }
    set below [::trunk::sinks_below $iterm]
    set before [::trunk::mean_arrival $below]
    set added [::trunk::delay_until $iterm repeater [expr {$target + $offset}] [list ::trunk::mean_arrival $below]]
    puts [format "trunk: repeater gate %s from %.1f to %.1f ps at SS by %d buffers, aim %.1f ps" \
      [[$iterm getInst] getName] $before [::trunk::mean_arrival $below] $added [expr {$target + $offset}]]
  }

  # Bring each early gate's own registers to those behind its inner gates
  foreach pair $::trunk::early_registers {
    lassign $pair buffer gate
    set direct [::trunk::sinks_below $buffer]
    set inner [lmap iterm [::trunk::sinks_below $gate] {expr {$iterm in $direct ? [continue] : $iterm}}]
    set added [::trunk::delay_until $buffer early_registers [::trunk::mean_arrival $inner] [list ::trunk::mean_arrival $direct]]
    puts "trunk: $added buffers ahead of the own registers of [[$gate getInst] getName]"
  }

  # Delay the early branches to just before the target
  # Routing took the other port registers 26 ps earlier than the estimate and the early branch's registers only 10 ps
  # in run top-group-align, so the branch aims a little ahead of the target.
  foreach iterm $::trunk::early {
    set below [::trunk::sinks_below $iterm]
    set added [::trunk::delay_until $iterm early [expr {$target - $::trunk::early_lead_ps}] [list ::trunk::mean_arrival $below]]
    puts "trunk: $added buffers ahead of early branch [[$iterm getInst] getName]"
  }

  # Report the ladders
  set total 0
  dict for {index levels} $ladders {
    incr total [expr {[llength $levels] - 1}]
  }
  puts [format "trunk: %d ladder buffers over %d taps, target %.1f ps at SS" $total [dict size $ladders] $target]
}

# Bring the drain_ready group to the mean of the other port registers
# The group's registers hang on one buffer beside the east pins and sat on the tiles' target, 56 ps before the mean of
# the other clk_core port registers at SS on the estimate of run top-split-leaves and 62 ps after routing, over the
# 47.2 ps port skew limit. The buffer's input is delayed until the group sits a margin before that mean, which the
# group's paths to drain_valid (73 ps of setup slack at SS in that run) can give.
proc align_drain_group {margin_ps} {
  set block [ord::get_db_block]
  set driver [$block findInst clktrunk_drain]
  if {$driver eq "NULL"} {
    return
  }
  ::trunk::update
  set input [$driver findITerm A]
  set group [::trunk::sinks_below $input]
  set others {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL" || [regexp {^(clk|rst|scan)} $name]} {
      continue
    }
    set insts [::trunk::port_registers $name [expr {[$port getIoType] ne "INPUT"}]]
    foreach inst $insts {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && $clock ni $group && $clock ni $others} {
        lappend others $clock
      }
    }
  }
  set mean [::trunk::mean_arrival $others]
  set before [::trunk::mean_arrival $group]
  set added [::trunk::delay_until $input drain_group [expr {$mean - $margin_ps}] [list ::trunk::mean_arrival $group]]
  puts [format "trunk: drain group of %d registers from %.1f to %.1f ps at SS by %d buffers, %d other port registers at %.1f ps" \
    [llength $group] $before [::trunk::mean_arrival $group] $added [llength $others] $mean]
}

# Find the nets of register clock pins over a slew limit
proc ::trunk::slow_clock_nets {limit_ps} {
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit_ps} {
      continue
    }
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
  }
  return $nets
}

# Upsize the drivers of clock nets whose sinks see a slow edge
# The flow times SS and FF only, so the caller holds the TT limit of 60 ps as a lower limit at SS.
proc repair_clock_slew {limit_ps} {
  set larger {
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  }
  for {set round 1} {$round <= 3} {incr round} {
    ::trunk::update
    set drivers {}
    dict for {name net} [::trunk::slow_clock_nets $limit_ps] {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [[$other getInst] getName] [$other getInst]
        }
      }
    }
    set resized 0
    dict for {name inst} $drivers {
      set cell [[$inst getMaster] getName]
      if {![dict exists $larger $cell]} {
        continue
      }
      set master [[ord::get_db] findMaster [dict get $larger $cell]]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr resized
      }
    }
    puts "trunk: slew round $round upsized $resized of [dict size $drivers] clock drivers over $limit_ps ps at SS"
    if {!$resized} {
      break
    }
  }
}

# Split clock nets whose sinks spread too far for one driver
# The stock builder's H-tree can stop with one leaf buffer driving sinks over 190 um, which no upsizing brings under the slew limit. Each such net gets one buffer per group of nearby sinks, found by k-means on the sink locations.
proc split_clock_leaves {limit_ps span_um} {
  if {![info exists ::trunk::split_count]} {
    set ::trunk::split_count 0
  }
  ::trunk::update

  # Collect the nets of slow clock pins
  set nets [::trunk::slow_clock_nets $limit_ps]

  # Group each wide net's sinks and drive each group from its centre
  set split 0
  set added 0
  dict for {name net} $nets {
    set loads {}
    set points {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        lappend points [::trunk::pin_xy $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[llength $loads] < 2 || $driver eq ""} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {$width + $height}]

    # Drive a compact group from its centre when its driver stands far off
    # Legalization can leave a leaf buffer 60 um from sinks that lie within 20 um of each other in a channel between tiles.
    lassign [::trunk::pin_xy $driver] dx dy
    set reach [expr {abs($dx - [tcl::mathop::+ {*}$xs] / [llength $xs]) + abs($dy - [tcl::mathop::+ {*}$ys] / [llength $ys])}]
    if {$span <= $span_um && $reach <= $span_um / 2} {
      continue
    }
    set groups [expr {max(1, min([llength $loads] / 2, int(ceil($span / $span_um))))}]

    # Seed the centres along the longer side
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
      set index [lindex $order [expr {int(($group + 0.5) * [llength $order] / $groups)}]]
      lappend centres [lindex $points $index]
    }

    # Refine the groups
    for {set round 0} {$round < 12} {incr round} {
      set members [lrepeat $groups {}]
      set index 0
      foreach point $points {
        lassign $point x y
        set best 0
        set best_distance 1e12
        set group 0
        foreach centre $centres {
          lassign $centre cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
          }
          incr group
        }
        lset members $best [concat [lindex $members $best] $index]
        incr index
      }
      set moved_centres {}
      set group 0
      foreach group_members $members {
        if {![llength $group_members]} {
          lappend moved_centres [lindex $centres $group]
        } else {
          set sx 0.0
          set sy 0.0
          foreach index $group_members {
            lassign [lindex $points $index] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
          }
          set count [llength $group_members]
          lappend moved_centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
        }
        incr group
      }
      set centres $moved_centres
    }

    # Insert one buffer a group
    set group 0
    foreach group_members $members {
      if {[llength $group_members]} {
        lassign [lindex $centres $group] cx cy
        while {[[ord::get_db_block] findInst clktrunk_split_[incr ::trunk::split_count]] ne "NULL"} {}
        set output [::trunk::add_buffer split_$::trunk::split_count $::trunk::group_cell $cx $cy $net 0]
        foreach index $group_members {
          ::trunk::move_load [lindex $loads $index] $output
        }
        incr added
      }
      incr group
    }
    incr split
    puts [format "trunk: split %s, %d sinks over %.1f x %.1f um, %.1f um from their driver, into %d groups" $name [llength $loads] $width $height $reach $groups]
  }
  puts "trunk: split $split clock nets over $limit_ps ps at SS with $added buffers"
}

# Give the clock input of a clock cell
proc ::trunk::clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Give the driver instance of a net, or NULL
proc ::trunk::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Bring outlying leaves into the window around the tiles' registers
# The ladders balance each tap load's mean, but the spread below one load reached 71 ps at SS in run top-early-lead: the
# depth sorter's payload registers in the channel at x 111 um sat one split buffer and 60 um of leaf wire behind their
# neighbours, and the tap 2 and tap 3 ladders ended 40 to 55 ps short for their register leaves. Each register's driver
# is judged by its sinks. A late leaf moves its input up one level of its own tree, which stays behind the same gates,
# and a parent left without loads is removed. An early leaf, or a gate whose sinks are all early, gets delay buffers ahead of it.
# The repeaters' registers keep their offset for the broadcast promise, so they are judged in a window of their own,
# the repeater window, which starts at the offset less 15 ps. Global routing of the tree that left them out spread them
# over 44 ps and made them the latest registers of the top.
proc trim_clock_leaves {low_ps high_ps {repeater_window_ps 30.0}} {
  set block [ord::get_db_block]
  set target [::trunk::tile_mean]
  set low [expr {$target + $low_ps}]
  set high [expr {$target + $high_ps}]
  set repeater_low [expr {$target + $::trunk::repeater_offset_ps - 15.0}]
  set repeater_high [expr {$repeater_low + $repeater_window_ps}]

  # Mark the repeaters' registers
  set kept {}
  foreach inst [$block getInsts] {
    if {[string match {gen_quadrant*u_repeater_gate*} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      foreach iterm [::trunk::sinks_below [::trunk::clock_input $inst]] {
        dict set kept [[$iterm getInst] getName] 1
      }
    }
  }

  for {set round 1} {$round <= 4} {incr round} {
    ::trunk::update

    # Group the registers by the driver of their clock pin
    set groups {}
    set repeater_drivers {}
    foreach pin [sta::all_registers -clock_pins] {
      lassign [sta::sta_to_db_pin $pin] iterm bterm
      if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set time [::trunk::arrival [::trunk::pin_name $iterm]]
      if {$time eq ""} {
        continue
      }
      set driver [::trunk::net_driver [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      if {[dict exists $kept [[$iterm getInst] getName]]} {
        dict set repeater_drivers [$driver getName] 1
      }
      dict lappend groups [$driver getName] $time
    }

    # Judge each group against the window
    set lifted 0
    set delayed 0
    set spread {1e9 -1e9}
    set repeater_spread {1e9 -1e9}
    dict for {name times} $groups {
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      if {[dict exists $repeater_drivers $name]} {
        set low [expr {$target + $::trunk::repeater_offset_ps - 15.0}]
        set high [expr {$low + $repeater_window_ps}]
        lset repeater_spread 0 [expr {min([lindex $repeater_spread 0], $earliest)}]
        lset repeater_spread 1 [expr {max([lindex $repeater_spread 1], $latest)}]
      } else {
        set low [expr {$target + $low_ps}]
        set high [expr {$target + $high_ps}]
        lset spread 0 [expr {min([lindex $spread 0], $earliest)}]
        lset spread 1 [expr {max([lindex $spread 1], $latest)}]
      }
      set driver [$block findInst $name]
      set input [::trunk::clock_input $driver]
      if {$input eq "NULL"} {
        continue
      }
      set cell [[$driver getMaster] getName]
      if {$latest > $high + 2.0 && $earliest - 25.0 > $low} {
        # Lift a late leaf to its parent's input net
        if {![string match BUF* $cell]} {
          continue
        }
        set parent [::trunk::net_driver [$input getNet]]
        if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
          continue
        }
        if {[string match clktrunk_* [$parent getName]] && ![string match clktrunk_split_* [$parent getName]]} {
          continue
        }
        # Lift onto a buffer's net of a few loads only
        # Leaves lifted onto a clock gate's output in run top-commit-port loaded the gate until its registers came 600 ps late.
        set target_net [[::trunk::clock_input $parent] getNet]
        set grandparent [::trunk::net_driver $target_net]
        if {$grandparent eq "NULL" || ![string match BUF* [[$grandparent getMaster] getName]]
            || [llength [$target_net getITerms]] > $::trunk::lift_fanout} {
          continue
        }
        # Remove the parent when this leaf is its only load
        set net [$input getNet]
        ::trunk::move_load $input [[::trunk::clock_input $parent] getNet]
        if {[llength [$net getITerms]] == 1} {
          [::trunk::clock_input $parent] disconnect
          odb::dbInst_destroy $parent
          odb::dbNet_destroy $net
        }
        incr lifted
      } elseif {$earliest < $low - 4.0 && $latest + 15.0 < $high} {
        # Delay an early leaf, or a gate that drives registers alone
        if {[string match ICG* $cell]} {
          set output [::trunk::gate_output $driver]
          if {[llength [::trunk::sinks_below $input]] != [llength [$output getITerms]] - 1} {
            continue
          }
        }
        set stages [expr {max(1, min(3, int(floor(($low - $earliest) / 18.0 + 0.5))))}]
        ::trunk::delay_pin $input $stages trim
        incr delayed
      }
    }
    puts [format "trunk: trim round %d, registers %.1f to %.1f ps at SS against %.1f to %.1f, repeaters %.1f to %.1f against %.1f to %.1f, lifted %d leaves, delayed %d" \
      $round {*}$spread [expr {$target + $low_ps}] [expr {$target + $high_ps}] {*}$repeater_spread $repeater_low $repeater_high $lifted $delayed]
    if {!$lifted && !$delayed} {
      break
    }

    # Stop once a round leaves the latest register later than the round before
    set latest_now [expr {max([lindex $spread 1], [lindex $repeater_spread 1])}]
    if {[info exists latest_before] && $latest_now > $latest_before + 2.0} {
      puts "trunk: trim stopped, the latest register moved from [format %.1f $latest_before] to [format %.1f $latest_now] ps"
      break
    }
    set latest_before $latest_now
  }
}
