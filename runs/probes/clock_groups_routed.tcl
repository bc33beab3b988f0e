# Clock arrival by group, on placement and on a global route

# Usage: the environment of the top's stages, INPUT set to the tree database, CLOCK_LAYERS (M4-M6 or M4-M7) and
# M7_OWN_SPACING (0 or 1). The probe measures each group of registers (trunk load and first clock gate) on the
# placement estimate, routes globally without repair, and measures again, so that you see which groups routing moves.
source flow/top/libraries_top.tcl
read_db $::env(INPUT)
source flow/setup.tcl
source flow/top/balance_clock.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Walk each register's clock up to its trunk load and note the first gate and the leaf driver
proc measure_groups {} {
  set groups {}
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set clock $iterm
      }
    }
    if {$clock eq "" || [$clock getNet] eq "NULL"} {
      continue
    }
    set time [::balance::arrival [pin_name $clock]]
    if {$time eq ""} {
      continue
    }
    set net [$clock getNet]
    set gate "-"
    set load "?"
    set leaf ""
    for {set depth 0} {$net ne "NULL" && $depth < 60} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        set load "port"
        break
      }
      set cell [$driver getInst]
      set name [$cell getName]
      if {$leaf eq ""} {
        set leaf $name
      }
      if {$gate eq "-" && [string match ICG* [[$cell getMaster] getName]]} {
        set gate $name
      }
      if {[string match clktrunk_* $name] && ![string match clktrunk_tap_*_level_* $name]
          && ![string match *delay* $name] && ![string match clktrunk_split_* $name]} {
        set load $name
        break
      }
      set input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
    set gate [string map {\\ {}} $gate]
    regsub -all {\[[0-9]+\]} $gate {[*]} gate
    dict lappend groups "$load $gate" $time
    dict lappend leaves $leaf $time
  }
  return [list $groups $leaves]
}

proc summary {times} {
  set sorted [lsort -real $times]
  return [list [llength $sorted] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}

# Measure on the placement estimate
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [measure_groups] placed placed_leaves
puts "probe: measured [dict size $placed] groups on placement"

# Give every clock rule M7's own spacing when asked
if {$::env(M7_OWN_SPACING) == 1} {
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach rule [$block getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $m7]
    if {$layer_rule ne "NULL"} {
      $layer_rule setSpacing [$m7 getSpacing]
    }
  }
}

# Route globally with the top's reserves
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
foreach {layer_name adjustment} {M2 0.50 M3 0.20 M4 0.15 M5 0.20 M6 0.15 M7 0.05} {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
pin_access
global_route -congestion_iterations 100
estimate_parasitics -global_routing
sta::worst_slack_cmd max
lassign [measure_groups] routed routed_leaves
puts "probe: measured [dict size $routed] groups on the global route"

# Report each group on both estimates, latest routed first
set rows {}
dict for {key times} $routed {
  set before [expr {[dict exists $placed $key] ? [summary [dict get $placed $key]] : {0 0 0 0}}]
  lappend rows [list $key {*}[summary $times] {*}[lrange $before 1 end]]
}
puts [format "probe: %-64s %5s %7s %7s %7s | %7s %7s %7s" group count min mean max placed_min placed_mean placed_max]
foreach row [lsort -real -decreasing -index 4 $rows] {
  puts [format "probe: %-64s %5d %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f" {*}$row]
}

# Report the leaf drivers that routing made latest
set rows {}
dict for {leaf times} $routed_leaves {
  if {![dict exists $placed_leaves $leaf]} {
    continue
  }
  lassign [summary $times] count low mean high
  lassign [summary [dict get $placed_leaves $leaf]] count_placed low_placed mean_placed high_placed
  lappend rows [list $leaf $count $mean $mean_placed [expr {$mean - $mean_placed}]]
}
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 39] {
  puts [format "probe: leaf %-70s %5d routed %7.1f placed %7.1f shift %6.1f" {*}$row]
}

# Compare the placement estimate with scaled clock wires against the global route
# Each scale multiplies the clock wires' resistance and capacitance by its square root, so their RC delay by the scale.
# The flow estimates clock wires with M5's values from the platform's setRC.tcl, in kohm and fF per um.
set resistance 1.93005E-02
set capacitance 1.71593E-01
foreach scale {1.0 1.2 1.44 1.7 2.0} {
  set factor [expr {sqrt($scale)}]
  set_wire_rc -clock -resistance [expr {$resistance * $factor}] -capacitance [expr {$capacitance * $factor}]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [measure_groups] scaled scaled_leaves
  set sum 0.0
  set count 0
  set all {}
  dict for {leaf times} $routed_leaves {
    if {![dict exists $scaled_leaves $leaf]} {
      continue
    }
    set difference [expr {[lindex [summary $times] 2] - [lindex [summary [dict get $scaled_leaves $leaf]] 2]}]
    set sum [expr {$sum + $difference * $difference}]
    incr count
    lappend all $difference
  }
  set all [lsort -real $all]
  puts [format "probe: scale %.2f leaves %d rms %.1f ps, routed minus estimate %.1f to %.1f ps, median %.1f" $scale $count \
    [expr {sqrt($sum / $count)}] [lindex $all 0] [lindex $all end] [lindex $all [expr {$count / 2}]]]
}

# Report a histogram of both estimates in bins of 10 ps
foreach label {placed routed} groups [list $placed $routed] {
  set bins {}
  dict for {key times} $groups {
    foreach time $times {
      dict incr bins [expr {int(floor($time / 10.0)) * 10}]
    }
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "probe: %s bin %4d %6d" $label $bin [dict get $bins $bin]]
  }
}
