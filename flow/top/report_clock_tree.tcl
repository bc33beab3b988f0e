# Report the top's clock tree on placement parasitics

# Usage: INPUT=tree.odb CORNER=ss|ff|tt REPORT=file openroad report_clock_tree.tcl, with the top's library settings.
# A stage that has the top loaded sets ::clock_report_in_stage, CORNER and REPORT, and sources it on its own parasitics.
# One corner a session, as sign-off times them. The report gives the insertion delay to the tiles and the spine's
# registers, the flat spread, the clock-pin slew and the port registers' distance from the mean arrival.

set corner $::env(CORNER)
set kit_libs [dict get {ss LIB_SS ff LIB_FF tt LIB_TT} $corner]
set tile_lib [dict get {ss TILE_LIB_SS ff TILE_LIB_FF tt TILE_LIB_TT} $corner]

# Read the corner's views and the tree, unless a stage has them loaded with its own parasitics
if {![info exists ::clock_report_in_stage]} {
  suppress_message STA 1212
  define_corners $corner
  foreach file $::env($kit_libs) {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $::env($tile_lib)
  read_db $::env(INPUT)
  source flow/setup.tcl
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
}
source flow/top/balance_clock.tcl
sta::worst_slack_cmd max

set report [open $::env(REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "corner $corner, [expr {[info exists ::clock_report_in_stage] ? "stage parasitics" : $::env(INPUT)}]"

# Read the tile's insertion delay from the corner's view
set insertion [::balance::tile_insertion $::env($tile_lib)]
line [format "tile_insertion_ps %.1f" $insertion]

# Give a pin's clock arrival at this corner in ps
proc arrival_ps {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock $::corner]} {
    return ""
  }
  return [expr {[dict get $times $clock $::corner] * 1e12}]
}

# Measure the tiles and the spine's registers
set tiles {}
foreach pin [get_pins u_tile_*/clk_core] {
  set time [arrival_ps $pin clk_core]
  if {$time eq ""} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  lappend tiles [list [expr {$time + $insertion}] [get_full_name $pin] $time]
}
if {[llength $tiles] != 16} {
  error "expected 16 tile clock pins, found [llength $tiles]"
}
set tiles [lsort -real -index 0 $tiles]
lassign [::clock_arrival::measure clk_core] name pins means
set spine {}
dict for {pin corners} $pins {
  lappend spine [expr {[dict get $corners $corner] * 1e12}]
}
set spine [lsort -real $spine]
set spine_mean [expr {[dict get $means $corner] * 1e12}]
lassign [lindex $tiles 0] first_total first_name first_pin
lassign [lindex $tiles end] last_total last_name last_pin
line [format "tile_nearest_ps %.1f (%s %.1f at the pin)" $first_total $first_name $first_pin]
line [format "tile_farthest_ps %.1f (%s %.1f at the pin)" $last_total $last_name $last_pin]
line [format "spine_registers %d" [llength $spine]]
line [format "spine_earliest_ps %.1f" [lindex $spine 0]]
line [format "spine_latest_ps %.1f" [lindex $spine end]]
line [format "spine_mean_ps %.1f" $spine_mean]
set all [concat $spine [lmap tile $tiles {lindex $tile 0}]]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
line [format "flat_spread_ps %.1f (%.1f to %.1f)" [expr {$latest - $earliest}] $earliest $latest]

# Measure clock-pin slew on every register clock pin, and on the tile pins apart
# A placed tile's view lumps its whole clock net into the pin, so the tile pins are reported on their own.
set limit_ps 60.0
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match u_tile_* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
foreach kind {registers tiles} pins [list $register_pins [get_pins u_tile_*/clk_core]] {
  set worst 0.0
  set worst_pin ""
  set over 0
  set nets {}
  foreach pin $pins {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit_ps} {
      incr over
      dict incr nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  line [format "clock_pins_%s %d" $kind [llength $pins]]
  line [format "clock_pin_slew_%s_ps %.1f (%s)" $kind $worst $worst_pin]
  line [format "clock_pins_%s_over_%.0f_ps %d on %d nets" $kind $limit_ps $over [dict size $nets]]
  set shown 0
  foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $nets] {
    if {[incr shown] > 5} {
      break
    }
    line "  $net $count"
  }
}

# Find the registers on paths to and from the functional ports
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match clk_* $name] || [string match scan_* $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set frontier [list $net]
    set seen {}
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {$input == [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            dict set found [$inst getName] $name
            continue
          }
          if {[string match ICG* [$master getName]] || [dict exists $seen [$inst getName]]} {
            continue
          }
          dict set seen [$inst getName] 1
          foreach other [$inst getITerms] {
            if {$input != [$other isOutputSignal] || [$other getNet] eq "NULL"} {
              continue
            }
            if {[[$other getNet] getSigType] in {POWER GROUND}} {
              continue
            }
            lappend next [$other getNet]
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

# Compare each port register's arrival with its clock's mean
set means_of {}
foreach clock {clk_core clk_cfg} {
  lassign [::clock_arrival::measure $clock] name clock_pins clock_means
  dict set means_of $clock [expr {[dict get $clock_means $corner] * 1e12}]
}
set period 943.0
set limit [expr {max(0.05 * $period, 30.0)}]
set worst 0.0
set worst_name ""
set over 0
set registers [port_registers]
dict for {inst_name port} $registers {
  set pin [get_pins -quiet "[string map {\\ {}} $inst_name]/CLK"]
  if {$pin eq ""} {
    error "no clock pin on port register $inst_name"
  }
  foreach clock {clk_core clk_cfg} {
    set time [arrival_ps $pin $clock]
    if {$time eq ""} {
      continue
    }
    set distance [expr {$time - [dict get $means_of $clock]}]
    if {abs($distance) > abs($worst)} {
      set worst $distance
      set worst_name "$inst_name ($port, $clock)"
    }
    if {abs($distance) > $limit} {
      incr over
    }
  }
}
line [format "port_registers %d" [dict size $registers]]
line [format "port_skew_ps %.1f (%s), limit %.1f" $worst $worst_name $limit]
line [format "port_registers_over_limit %d" $over]

# Report hold between the sprite setup stages
set carry [get_cells -quiet {u_sprite_setup.g_carry*}]
if {[llength $carry]} {
  set paths [find_timing_paths -path_delay min -to [get_pins -of_objects $carry -filter "direction == input"] -group_path_count 1]
  foreach path $paths {
    line [format "sprite_setup_hold_ps %.1f (%s)" [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
