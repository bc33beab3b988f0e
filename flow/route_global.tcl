# Global routing

# Read the level's libraries
source $::env(LIBRARIES)
read_db $::env(INPUT)
source flow/setup.tcl
source flow/report.tcl
source flow/repair.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Route signals and the clock on the level's layers
# M1 carries the rails and the cells' own pins. The tile stops at M5, below its M6 supply pins, and the top reaches M7.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Reserve capacity for pin access and the grid
# The Makefile gives each level's reserve by layer.
foreach {layer_name adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer_name $adjustment
}

# Route and report congestion
# The router stops with an error on any overflow that it cannot remove, so a written database has none. The report file appears only then.
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(RESULTS)/route_global.congestion.rpt

# Repair on the routed estimate, then route every net again
# The incremental router stopped with GRT-0228 (an edge's usage wrapped to 65535) after repair removed buffers, so the repaired placement is routed afresh.
estimate_parasitics -global_routing
report_stage route_global_before_repair

# Repair slew and capacitance on the routed estimate
# Only a level with misses repairs here, so a level whose routes meet the limits keeps its result. The top's placement buffer net6128 read 458 ps against the 320 ps limit here in run top-narrow-trunk, with 58 loads over 52 x 28 um.
# A level that sets margins repairs every net within them, since detailed routing took the top's scan-enable nets of the depth sorter from under 320 ps here to 358.7 ps at FF in run top-split-leaves.
proc repair_routed_design {} {
  if {[info exists ::env(REPAIR_SLEW_MARGIN)]} {
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  } elseif {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design
  }
}

if {![info exists ::env(INCREMENTAL_REPAIR)]} {
  repair_routed_design
  repair_stage_timing $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(RESULTS)/route_global.congestion.rpt
} else {
  # Repair in two incremental rounds that move only new and resized cells
  # A fresh route of the repaired top moved its clock wires and took hold at FF from +10.0 to -14.9 ps, and an incremental route after a free legalization still left setup at -40.7 ps. Every cell that keeps its master is locked while the new ones are legalized, and a second round repairs what the first route left.
  foreach round {1 2} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_routed_design
    repair_stage_timing $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      set status [$inst getPlacementStatus]
      if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
          && $status ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst $status
      }
    }
    puts "Repair round $round: [expr {[llength [[ord::get_db_block] getInsts]] - [llength $locked] / 2}] cells free to move"
    detailed_placement
    foreach {inst status} $locked {
      $inst setPlacementStatus $status
    }
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file $::env(RESULTS)/route_global.congestion.rpt
    estimate_parasitics -global_routing
    report_stage route_global_round_$round
  }
}

# Report the repaired routes
estimate_parasitics -global_routing
report_stage route_global

write_db $::env(OUTPUT)
