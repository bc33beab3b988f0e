# Top repair and detailed placement

source flow/top/libraries_top.tcl
read_db $::env(INPUT)
source flow/setup.tcl

# Read the constraints once they exist
set timed [file exists $::env(SDC)]
if {$timed} {
  read_constraints $::env(SDC)
  check_constraints
} else {
  puts "No $::env(SDC) yet: no slack is reported"
}

# Buffer every port
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
# Slew keeps a 20% margin, since routed wires took the scan_en net's SE pins to 382 ps against the 320 ps limit in run top-east.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# Legalize and connect the new cells' supplies
# Repair buffers on nets to the outer rows can land over a tile, so a cell may move half a tile and a channel to reach a row.
set tile_side 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set tile_side [expr {max($tile_side, [$master getWidth], [$master getHeight])}]
  }
}
set reach [expr {int(ceil([ord::dbu_to_microns $tile_side] / 2 + 12))}]
detailed_placement -max_displacement [list $reach $reach]
optimize_mirroring
check_placement -verbose
global_connect

# Check that every cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Measure the spine between the tile rows
# The spine runs from the top edge of the mirrored rows to the bottom edge of the upright ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
}
set spine_cells 0
set spine_area 0.0
set channel_cells 0
set channel_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  lassign [$inst getLocation] x y
  set centre [expr {$y + [$master getHeight] / 2}]
  if {$centre > $spine_bottom && $centre < $spine_top} {
    incr spine_cells
    set spine_area [expr {$spine_area + $area}]
  } else {
    incr channel_cells
    set channel_area [expr {$channel_area + $area}]
  }
}

# Report area, utilization, timing and electrical limits
set reports $::env(RESULTS)/place
set summary [open $reports.summary.txt w]
foreach line [list \
  [format "spine_um %.3f %.3f" [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}]] \
  [format "spine_cells %d" $spine_cells] \
  [format "spine_cell_area_um2 %.1f" [expr {$spine_area / $dbu / $dbu}]] \
  [format "spine_row_area_um2 %.1f" [expr {$row_area / $dbu / $dbu}]] \
  [format "spine_utilization_pct %.1f" [expr {100 * $spine_area / $row_area}]] \
  [format "channel_cells %d" $channel_cells] \
  [format "channel_cell_area_um2 %.1f" [expr {$channel_area / $dbu / $dbu}]]] {
  puts $line
  puts $summary $line
}
estimate_parasitics -placement
report_design_area
report_design_area > $reports.area.txt
puts "Cells placed: [llength [get_cells *]]"
if {$timed} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  puts $summary "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $summary "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  report_checks -path_delay max -scenes ss -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports.timing.txt
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 >> $reports.timing.txt
} else {
  puts $summary "wns_ps untimed"
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

write_db $::env(OUTPUT)
