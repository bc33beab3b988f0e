# Tile floorplan

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(RESULTS)/synth.v
link_design $::env(DESIGN)
source flow/setup.tcl
read_constraints $::env(SDC)
check_constraints

# Measure the synthesized cells and the scan swap's growth
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Size a square core for the final utilization
# Run tile-l2-repair grew from 4,614.7 um2 of scan netlist to 5,129 um2 of routed cells, 11.1% in port buffers, the clock tree and repair. Round the side up to a whole row pair, since rounding to the nearest pair cut 174.1 pairs to 174 and left the routed tile above 58%.
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set growth 1.111
set final_area [expr {($cell_area + $scan_growth) * $growth}]
set row_pair 0.54
set side [expr {ceil(sqrt($final_area / $utilization) / $row_pair) * $row_pair}]
puts [format "Cells %.1f um2, scan swap +%.1f um2, final estimate %.1f um2" $cell_area $scan_growth $final_area]
puts [format "Core %.2f x %.2f um for %.0f%% final utilization" $side $side [expr {$utilization * 100}]]

# Leave three rows between the core and the die edge for the pins
# Three rows keep the die at 96.12 um, inside the 9,300 um2 outline, with the larger core.
set margin 0.81
set die_side [expr {$side + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]

# Make routing tracks and limit routing to M5
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# Insert taps within the kit's 30 um well rule
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Report the planned utilization
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "Taps %.1f um2, planned final utilization %.1f%%" $tap_area [expr {100 * ($final_area + $tap_area) / ($side * $side)}]]

write_db $::env(OUTPUT)
