# Fill and final views

# Read the level's libraries
source $::env(LIBRARIES)
read_db $::env(INPUT)
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Fill every gap in the rows
# The widest decap cells go first and the half-site filler closes the last gaps. LVT and SLVT fill are offered, and RVT fill where RVT cells stand, since a gap takes the implant of the cells beside it and the placer stops on an implant without fill.
set flavours {L SL}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
    lappend flavours R
    break
  }
}
set fill_cells {}
foreach vt $flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Check the fill against the routed wires
# Decap cells carry M1 shapes, so the router's checker runs again. Only its M1 markers that touch a fill cell are the fill's. Its other markers stand on the unfilled database too, and are left to the sign-off decks.
proc fill_markers {markers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  drt::check_drc -output_file $markers
  set file [open $markers r]
  set boxes [regexp -all -line -inline {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer M1$} [read $file]]
  close $file
  set fill_cells {}
  set away 0
  foreach {line x1 y1 x2 y2} $boxes {
    set x_low [expr {round($x1 * $dbu)}]
    set y_low [expr {round($y1 * $dbu)}]
    set x_high [expr {round($x2 * $dbu)}]
    set y_high [expr {round($y2 * $dbu)}]
    set touched 0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![string match {DECAP*} $master_name] && ![string match {FILLER*} $master_name]} {
        continue
      }
      set bbox [$inst getBBox]
      if {[$bbox xMin] <= $x_high && [$bbox xMax] >= $x_low && [$bbox yMin] <= $y_high && [$bbox yMax] >= $y_low} {
        lappend fill_cells $inst
        set touched 1
      }
    }
    if {!$touched} {
      incr away
    }
  }
  puts "M1 markers after fill: [expr {[llength $boxes] / 5}], [expr {[llength $boxes] / 5 - $away}] at fill cells, $away away from fill"
  return [lsort -unique $fill_cells]
}

# Replace the fill under each M1 marker
# A decap cell's M1 shapes can crowd a routed pin. Each fill cell that touches a marker is removed, and the gap takes fillers without M1 shapes.
set markers $::env(RESULTS)/final.drc.rpt
set fill_cells [fill_markers $markers]
if {[llength $fill_cells] > 0} {
  foreach inst $fill_cells {
    puts "Fill removed at an M1 marker: [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
  }
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
  set fill_cells [fill_markers $markers]
}
set violations [llength $fill_cells]

# Rename the registers that carry a port's name
# The extracted SPEF would name such a register and the port's net alike, and a reader then takes the net's inner nodes for pins of the register, so the port net keeps no parasitics.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    continue
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    $inst rename "${base}_reg\\\[$index\\\]"
  } else {
    $inst rename "${name}_reg"
  }
  incr renamed
}
puts "Registers renamed from port names: $renamed"

# Write the final database and its views
# The netlist leaves out taps, fill and decap, which have no logic.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS)/final.v
write_sdc -no_timestamp $::env(RESULTS)/final.sdc

# Report the filled layout
report_design_area
check_power_grid -net VDD
check_power_grid -net VSS
if {$violations > 0} {
  error "fill breaks $violations routing rules"
}
