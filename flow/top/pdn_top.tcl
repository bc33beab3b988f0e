# Top power grid and bumps

read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the M7 straps between the kept tracks
# Every third M7 track, from the first, is an obstruction for the image bus. pdngen keeps more than the minimum spacing from it, so a strap takes the middle of the two free tracks, and VDD and VSS alternate every half pitch.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_track_pitch [$m7 getPitch]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set m7_kept [lindex $m7_tracks [expr {3 * int(ceil(([$core xMin] - [lindex $m7_tracks 0]) / (3.0 * $m7_track_pitch)))}]]
set m7_offset [expr {($m7_kept + 1.5 * $m7_track_pitch - [$core xMin]) / double($dbu) - $m7_width / 2}]
set m7_pitch [expr {90 * $m7_track_pitch / double($dbu)}]

# Build the grid of the spine and channels
# M1 and M2 follow the rows, M5 and M6 straps stop at the tiles, and M7 to M9 cross the whole die.
# M7 runs to the die edge as well. Trimmed to the last via7_8 array, its straps ended flush with the via and broke the kit's end enclosure (V7.M7.EN.1, 22 markers at the top edge in run top-east).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.3 \
  -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.3 \
  -snap_to_grid -extend_to_boundary

# Connect the layers
# pdngen's default cut arrays break the kit's V6 and V8 spacing, so both take an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the M7 straps onto the tiles' M6 supply pins
# The core grid's M5 straps stop at this halo. Half a row lets them cross the rails along the tiles' edges, which a full row's halo left without vias (31 mV of VSS drop in run top-east).
define_pdn_grid -name tile -macro -cells $::env(TILE) -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Place the bumps
# Each rail's 16 um pads stand 50 um apart, and the two rails are offset by half that pitch in both axes.
set bump_pitch 50.0
set bump_size 16.0
set half_pitch [expr {$bump_pitch / 2}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor(($die_width - $bump_size) / $half_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $half_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $half_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $half_pitch) / 2}]
set bumps {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    if {$i % 2 == 0 && $j % 2 == 0} {
      lappend bumps [list VDD [expr {$x0 + $i * $half_pitch}] [expr {$y0 + $j * $half_pitch}]]
    } elseif {$i % 2 == 1 && $j % 2 == 1} {
      lappend bumps [list VSS [expr {$x0 + $i * $half_pitch}] [expr {$y0 + $j * $half_pitch}]]
    }
  }
}

# Collect each rail's straps on a layer
proc strap_centres {net_name layer_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# Check that no M7 strap or via pad touches a kept track
set kept_tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend kept_tracks [list [$box xMin] [$box xMax]]
  }
}
set kept_tracks [lsort -integer -index 0 $kept_tracks]
set kept_lows [lsearch -all -inline -index 0 -subindices $kept_tracks *]
set m7_spacing [$m7 getSpacing]
set m7_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set rects {}
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend rects [list [$box xMin] [$box xMax]]
        }
      } else {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq "M7"} {
            lappend rects [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
          }
        }
      }
      foreach rect $rects {
        lassign $rect shape_low shape_high
        incr m7_shapes
        set nearest [lsearch -sorted -integer -bisect $kept_lows [expr {$shape_high + $m7_spacing - 1}]]
        if {$nearest >= 0 && [lindex $kept_tracks $nearest 1] + $m7_spacing > $shape_low} {
          error "$net_name M7 shape at x [expr {$shape_low / double($dbu)}] crowds a kept track"
        }
      }
    }
  }
  if {[llength [strap_centres $net_name M7]] == 0} {
    error "$net_name has no M7 strap"
  }
}
puts "M7: $m7_shapes supply shapes clear of [llength $kept_tracks] kept tracks"

# Feed each bump at its rail's strap crossings under the pad
set sources [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set verticals [strap_centres $net_name M9]
  set horizontals [strap_centres $net_name M8]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net_name} {
      continue
    }
    set points 0
    foreach strap_x $verticals {
      if {abs($strap_x - $x) > $bump_size / 2} {
        continue
      }
      foreach strap_y $horizontals {
        if {abs($strap_y - $y) <= $bump_size / 2} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
          incr points
        }
      }
    }
    if {$points == 0} {
      error "bump $net_name at ($x, $y) has no $net_name strap crossing under it"
    }
  }
}

# Write the feed points where signoff reads them
set file [open $::env(SOURCES) w]
puts $file "# Bump feed points of $::env(DESIGN), written by flow/top/pdn_top.tcl"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $file
puts [format "Bumps: %d VDD and %d VSS pads, %d and %d feed points, in %s" \
  [llength [lsearch -all -index 0 $bumps VDD]] [llength [lsearch -all -index 0 $bumps VSS]] \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] $::env(SOURCES)]

# Check the grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $::env(OUTPUT)
