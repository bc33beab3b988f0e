# Clock arrival of the top's registers by trunk load and clock gate

# Read the top and its timing
# Run it with the environment of the top's stages, INPUT set to a database of the top, and SPEF to a slow-corner
# extraction of it when the wires are routed. Without SPEF the wires are estimated from the placement.
source flow/top/libraries_top.tcl
read_db $::env(INPUT)
source flow/setup.tcl
source flow/top/balance_clock.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef -corner ss $::env(SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Walk each register's clock up to its trunk load and note the first clock gate
# Ladder levels, delay buffers and split buffers are passed over, so a load is a tap, bundle, leaf or group driver.
set groups {}
set count 0
foreach inst [$block getInsts] {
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
  incr count
}
puts "probe: $count registers"

# Report each group's count and earliest, mean and latest arrival in ps
set rows {}
dict for {key times} $groups {
  set sorted [lsort -real $times]
  lappend rows [list $key [llength $sorted] [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}
foreach row [lsort -real -index 2 $rows] {
  puts [format "probe: %-70s %6d %7.1f %7.1f %7.1f" {*}$row]
}

# Report a histogram in bins of 10 ps
set bins {}
dict for {key times} $groups {
  foreach time $times {
    dict incr bins [expr {int(floor($time / 10.0)) * 10}]
  }
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "probe: bin %4d %6d" $bin [dict get $bins $bin]]
}
