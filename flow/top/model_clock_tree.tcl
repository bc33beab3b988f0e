# Clock tree paths of the top's timing model

# Read the level as the view stage reads it
read_db $::env(INPUT)
suppress_message STA 1212
foreach file $::env(LIBS) {
  read_liberty $file
}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(SPEF)

# Drop the derates, as write_timing_model does
unset_timing_derate

# Measure each clock's insertion delay with the tiles' own
# On extracted wires write_timing_model takes a tile clock pin without the insertion delay that the tile's model gives it (run top-slew-margin), while report_clock_latency -include_internal_latency adds it. The model's clock tree paths are rewritten from the report.
set measured {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set port [get_full_name [get_property $clock sources]]
  utl::redirectStringBegin
  report_clock_latency -clock $clock_name -include_internal_latency -digits 5
  set report [utl::redirectStringEnd]
  set edge ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set measured $port min $edge $early
      dict set measured $port max $edge $late
      set edge ""
    }
  }
  foreach bound {min max} {
    foreach edge {rise fall} {
      if {![dict exists $measured $port $bound $edge]} {
        error "model_clock_tree: no $bound $edge latency of $clock_name in its report"
      }
    }
  }
}

# Rewrite the clock tree paths in the model
set model $::env(MODEL)
set handle [open $model r]
set lines [split [read $handle] \n]
close $handle
set pin_name ""
set bound ""
set edge ""
set rewritten 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name]} {
    set bound ""
  } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> bound]} {
    if {![regexp {timing_sense\s*:\s*positive_unate} [lindex $output end]]} {
      error "model_clock_tree: $pin_name $bound clock tree path is not positive_unate"
    }
  } elseif {$bound ne "" && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
  } elseif {$bound ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head written tail]} {
    if {![dict exists $measured $pin_name]} {
      error "model_clock_tree: $pin_name has a clock tree path but no clock"
    }
    set value [dict get $measured $pin_name $bound $edge]
    puts [format "model_clock_tree: %s %s_clock_tree_path %s written %.2f ps, measured %.2f ps" $pin_name $bound $edge $written $value]
    set line "$head[format %.5f $value]$tail"
    set edge ""
    incr rewritten
  }
  lappend output $line
}
if {$rewritten != 4 * [dict size $measured]} {
  error "model_clock_tree: rewrote $rewritten values for [dict size $measured] clocks"
}
set handle [open $model w]
puts -nonewline $handle [join $output \n]
close $handle
puts "model_clock_tree: rewrote $rewritten clock tree path values in $model"
