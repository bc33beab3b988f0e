# Clock arrival below one clock gate, by leaf driver

# Usage: the environment of the top's stages, INPUT set to a database of the top and GATE to a clock gate's instance.
# The probe walks the gate's tree on the placement estimate and prints every buffer with its place, depth, arrival
# at its input and the arrival range of the registers below it.
source flow/top/libraries_top.tcl
read_db $::env(INPUT)
source flow/setup.tcl
source flow/top/balance_clock.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Walk a net and give the register arrivals below it
proc walk {net depth} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend times [::balance::arrival [pin_name $iterm]]
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set below [walk [$other getNet] [expr {$depth + 1}]]
        if {[llength $below]} {
          lassign [$inst getLocation] x y
          puts [format "probe: %s%-48s (%6.1f, %6.1f) in %6.1f regs %4d %6.1f to %6.1f" [string repeat "  " $depth] \
            [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [::balance::arrival [pin_name $iterm]] \
            [llength $below] [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below]]
        }
        lappend times {*}$below
      }
    }
  }
  return $times
}

set gate [$block findInst $::env(GATE)]
foreach iterm [$gate getITerms] {
  if {[$iterm isOutputSignal]} {
    set times [walk [$iterm getNet] 1]
  }
}
puts [format "probe: gate %s, %d registers, %.1f to %.1f ps" $::env(GATE) [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
