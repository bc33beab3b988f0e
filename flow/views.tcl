# Abstract and timing models

# Read the level and one corner of the kit
# A session with several corners gives every view the slow clock-to-output, so each corner has its own.
set corner $::env(CORNER)
set design $::env(DESIGN)
set views $::env(VIEWS)
file mkdir $views
read_db $::env(INPUT)
suppress_message STA 1212
foreach file $::env(LIBS) {
  read_liberty $file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Block the level's routing layers over the whole outline
# A placed database has no signal wires yet, so its own shapes would leave layers open.
set blocked $::env(BLOCKED_LAYERS)
foreach layer_name $blocked {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Write the abstract from the slow session
# The writer also blocks the supply layer and the implant layers. The next level routes between the supply pins, so only the blocked layers keep their obstruction. Open layers keep their own shapes, so that the next level can use the tracks between them.
set open_layers {}
if {[info exists ::env(OPEN_LAYERS)]} {
  set open_layers $::env(OPEN_LAYERS)
}
if {$corner eq "ss"} {
  # Clear the kept tracks on open layers
  # The floorplan keeps the image bus's M7 tracks with routing obstructions, which the writer would copy into the abstract.
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $open_layers} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set abstract [file join $views $design.lef]
  if {[llength $open_layers] > 0} {
    write_abstract_lef -bloat_factor 0 $abstract.full
  } else {
    write_abstract_lef -bloat_occupied_layers $abstract.full
  }
  set full [open $abstract.full r]
  set lef [open $abstract w]
  set in_obs 0
  set keep 1
  while {[gets $full line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
      set keep [expr {$layer_name in $blocked || $layer_name in $open_layers}]
    }
    if {!$in_obs || $keep} {
      puts $lef $line
    }
  }
  close $full
  close $lef
  file delete $abstract.full
  puts "Wrote $abstract"
}

# Read the constraints without driving cells
# write_timing_model would count the clock port's driving cell into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Give scan_en its setup arc
# The flow's mode leaves scan_en free but out of setup, and the model keeps its setup arc so that the next level times it in shift.
unset_path_exceptions -setup -from [get_ports scan_en]

# Read the extracted wires, or estimate them on a placed database
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Write the timing model of this corner
set model [file join $views ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "Wrote $model"
