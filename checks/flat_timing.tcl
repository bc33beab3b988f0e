# Flat timing and clock skew across the hierarchy

source checks/flat_common.tcl
set corner $::env(CORNER)
set reports $::env(REPORTS)
set started [clock seconds]
set failures 0

proc progress {message} {
  puts [format "flat_timing %s: %4d s  %s" $::corner [expr {[clock seconds] - $::started}] $message]
}


proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Check that every input exists
require_inputs "flat_timing $corner" {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC}

# Read one corner of the kit
# A session with several corners mixes their clock latencies, so each corner has its own.
read_kit
progress "read [llength $::env(LIBS)] Liberty files"

# Link the top over the tile's netlist
set tiles [link_flat]

# Read the top's parasitics and the tile's for each copy
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# Count the unannotated drivers that have loads
# Cut outputs, such as the clock tree's dummy loads, and unread inputs drive nothing and need no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "no parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq "" || [llength [get_fanout -from $object -flat -pin_levels 1]] > 1} {
    lappend unannotated $name
  }
}
progress "read the top's parasitics and the tile's for 16 copies, [llength $unannotated] loaded drivers unannotated of $listed"

# Read the functional constraints with propagated clocks
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
progress "read $::env(SDC) in mode func"

# Judge the worst slack of the corner
# Setup is judged at the slow corner and hold at the fast one.
if {$corner eq "ss"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}
set worst [worst_slack -$side]
set violations [sta::endpoint_violation_count $side]
progress "timed $check"

# Name the worst path of the corner
set worst_ends [find_timing_paths -path_delay $side -sort_by_slack]
if {![llength $worst_ends]} {
  error "no timed path at $corner"
}
set worst_end [lindex $worst_ends 0]
set worst_from [get_full_name [get_property $worst_end startpoint]]
set worst_to [get_full_name [get_property $worst_end endpoint]]
progress [format "worst %s path %.1f ps from %s to %s" $check [get_property $worst_end slack] $worst_from $worst_to]

# Find the worst paths across each tile copy's boundary
# Paths into a copy pass its input pins and paths out of it its output pins. The clock pin carries no data and is left out.
set crossings {}
set path_report [file join $reports flat_${check}_$corner.paths.txt]
set file [open $path_report w]
close $file
foreach tile $tiles {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $tile/*] {
    if {[regsub {^.*/} [get_full_name $pin] {}] eq "clk_core"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach {way pins} [list in $inputs out $outputs] {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no timed path crosses $tile ($way)"
    }
    set end [lindex $ends 0]
    lappend crossings [list $tile $way [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    sta::redirect_file_append_begin $path_report
    puts "$tile, worst $check path $way"
    report_checks -path_delay $side -through $pins -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    sta::redirect_file_end
  }
}
progress "found the worst paths across all 16 copies"

# Read every register's clock arrival
# The arrival is the mean of the early and the late one, so the 5% derate does not widen the figure. Clock gates are not sinks and are left out.
lassign [::clock_arrival::measure clk_core] clock_name sinks means
if {![dict size $sinks]} {
  error "clk_core reaches no register with a propagated clock"
}
set arrivals {}
dict for {pin times} $sinks {
  lappend arrivals [list [picoseconds [lindex [dict values $times] 0]] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set global_skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
progress "read the clock arrival at [llength $arrivals] register clock pins"

# Find the worst related pair of each clock
# The timer pairs a launching and a capturing register only on one clock, with the late launch latency, the early capture latency, the setup uncertainty and CRPR, so the figure holds the derate and the uncertainty that the mean arrivals leave out. Clock gates count as capturing registers. clk_core and clk_cfg have no fixed phase and are crossed only by synchronizers, so no pair between them enters, and the related figure is that of clk_core alone, whose skew the specification limits. The report is read whole and split by clock, since its -clock option fails in this build of the timer.
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set skew_text [sta::redirect_string_end]
set related {}
foreach section [lrange [split [regsub -all -line {^Clock (\S+)$} $skew_text "\x01\\1"] "\x01"] 1 end] {
  set clock [lindex [split $section \n] 0]
  if {[regexp {No launch/capture paths found} $section]} {
    dict set related $clock {}
    continue
  }
  if {![regexp -line {^\s*(-?[0-9.]+) source latency (\S+) [\^v]} $section -> launch_latency launch]
      || ![regexp -line {^\s*(-?[0-9.]+) target latency (\S+) [\^v]} $section -> capture_latency capture]
      || ![regexp -line {^\s*(-?[0-9.]+) setup skew} $section -> skew]} {
    error "unparsed clock skew report of $clock: $section"
  }
  set uncertainty 0.0
  regexp -line {^\s*(-?[0-9.]+) clock uncertainty} $section -> uncertainty
  set credit 0.0
  regexp -line {^\s*(-?[0-9.]+) CRPR} $section -> credit
  dict set related $clock [list $skew $launch $launch_latency $capture [expr {-$capture_latency}] $uncertainty [expr {$credit == 0 ? 0.0 : -$credit}]]
}
foreach clock {clk_core clk_cfg} {
  if {![dict exists $related $clock]} {
    error "the clock skew report has no section for $clock"
  }
}
if {![llength [dict get $related clk_core]]} {
  error "clk_core has no launching and capturing register pair"
}
set related_skew [lindex [dict get $related clk_core] 0]
progress "found the worst related register pair of each clock"

# Group the arrivals by level
set groups [dict create top {}]
foreach tile $tiles {
  dict set groups $tile {}
}
foreach arrival $arrivals {
  set group top
  if {[regexp {^(u_tile_r\d_c\d)/} [lindex $arrival 1] -> tile]} {
    set group $tile
  }
  dict lappend groups $group [lindex $arrival 0]
}

# Measure the broadcast hold promise of every copy
# The tile's constraints take bc_valid and bc_data no earlier than 14 ps after the copy's mean clock arrival at FF. A pin's arrival is read at the top's cell that drives its net, which leaves out the top's wire to the pin and so errs early.
set promise 14.0
set promises {}
if {$corner eq "ff"} {
  foreach tile $tiles {
    set times [dict get $groups $tile]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set first ""
    set bits 0
    foreach pin [get_pins $tile/*] {
      if {![regexp {^bc_(valid|data\[\d+\])$} [regsub {^.*/} [get_full_name $pin] {}]]} {
        continue
      }
      incr bits
      set drivers {}
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {[$other is_leaf] && [get_property $other direction] eq "output"} {
            lappend drivers $other
          }
        }
        $connected finish
      }
      if {[llength $drivers] != 1} {
        error "[get_full_name $pin] has [llength $drivers] drivers"
      }
      set driver [lindex $drivers 0]
      foreach property {arrival_min_rise arrival_min_fall} {
        set arrival [get_property $driver $property]
        if {![string is double -strict $arrival]} {
          error "no early arrival at [get_full_name $driver], the driver of [get_full_name $pin]"
        }
        if {$first eq "" || $arrival < [lindex $first 0]} {
          set first [list $arrival [get_full_name $pin] [get_full_name $driver]]
        }
      }
    }
    if {$bits == 0} {
      error "$tile has no bc_valid or bc_data pin"
    }
    set operand {}
    foreach cell [get_cells -quiet "$tile/operand_*"] {
      foreach data [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $data lib_pin_name] eq "D"} {
          lappend operand $data
        }
      }
    }
    set operand_hold ""
    if {[llength $operand]} {
      set ends [find_timing_paths -to $operand -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        set operand_hold [get_property [lindex $ends 0] slack]
      }
    }
    lassign $first arrival pin driver
    lappend promises [list $tile $bits $mean $arrival [expr {$arrival - $mean}] $pin $driver [llength $operand] $operand_hold]
  }
  progress "measured the broadcast hold promise of all 16 copies"
}

# Write the timing report
set summary [file join $reports flat_${check}_$corner.txt]
set file [open $summary w]
puts $file "Flat $check timing of globeflower_hbs at $corner"
puts $file ""
puts $file "Top netlist    $::env(TOP_NETLIST)"
puts $file "Tile netlist   $::env(TILE_NETLIST)"
puts $file "Top SPEF       $::env(TOP_SPEF)"
puts $file "Tile SPEF      $::env(TILE_SPEF), read for each copy"
puts $file "Constraints    $::env(SDC), mode func, clocks propagated"
puts $file "Unannotated    [llength $unannotated] drivers with loads [lrange $unannotated 0 4]"
puts $file ""
puts $file [format "Worst %s slack %.1f ps, %d violating endpoints" $check $worst $violations]
puts $file "Worst path     from $worst_from to $worst_to"
puts $file ""
puts $file [format "%-14s %-4s %10s  %-50s %s" Copy Way "Slack ps" Startpoint Endpoint]
foreach crossing $crossings {
  lassign $crossing tile way slack from to
  puts $file [format "%-14s %-4s %10.1f  %-50s %s" $tile $way $slack $from $to]
}
if {[llength $promises]} {
  puts $file ""
  puts $file [format "Broadcast hold promise: earliest arrival at bc_valid and bc_data from the copy's mean clock arrival, at least %.0f ps" $promise]
  puts $file ""
  puts $file [format "%-14s %5s %9s %10s %9s %9s %10s  %-24s %s" Copy Pins "Clock ps" "Arrival ps" "Margin ps" Operand "Hold ps" "Earliest pin" Driver]
  foreach entry $promises {
    lassign $entry tile bits mean arrival margin pin driver registers hold
    puts $file [format "%-14s %5d %9.1f %10.1f %9.1f %9d %10s  %-24s %s" $tile $bits $mean $arrival $margin $registers \
      [expr {$hold eq "" ? "-" : [format %.1f $hold]}] [regsub {^.*/} $pin {}] $driver]
  }
}
close $file

# Write the skew report
set skew_report [file join $reports clock_skew_$corner.txt]
set file [open $skew_report w]
puts $file "Skew of clk_core across the top and all tiles at $corner"
puts $file ""
puts $file "The arrival at a register is the mean of its early and late clock arrival."
puts $file "Global skew is the latest arrival minus the earliest over every clk_core register."
puts $file "Related skew is the timer's worst skew between a launching and a capturing register of one clock on one path:"
puts $file "the late launch latency less the early capture latency, plus the setup uncertainty, less CRPR. Clock gates capture too."
puts $file "The timer pairs registers on one clock only, so no pair between clk_core and clk_cfg enters. The figure is that of clk_core."
puts $file ""
puts $file [format "%-14s %9s %12s %12s %12s" Level Registers "Earliest ps" "Latest ps" "Spread ps"]
dict for {group times} $groups {
  if {![llength $times]} {
    error "$group has no clk_core register"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $file [format "%-14s %9d %12.1f %12.1f %12.1f" $group [llength $times] $low $high [expr {$high - $low}]]
}
puts $file ""
puts $file [format "Earliest %.1f ps at %s" {*}$earliest]
puts $file [format "Latest   %.1f ps at %s" {*}$latest]
puts $file [format "Global skew %.1f ps, related skew %.1f ps on clk_core" $global_skew $related_skew]
puts $file ""
puts $file [format "%-9s %9s %11s %11s %12s %7s  %-50s %s" Clock "Skew ps" "Launch ps" "Capture ps" "Uncertainty" "CRPR" Launching Capturing]
dict for {clock pair} $related {
  if {![llength $pair]} {
    puts $file [format "%-9s %9s  no launching and capturing pair" $clock -]
    continue
  }
  lassign $pair skew launch launch_latency capture capture_latency uncertainty crpr
  puts $file [format "%-9s %9.1f %11.1f %11.1f %12.1f %7.1f  %-50s %s" $clock $skew $launch_latency $capture_latency $uncertainty $crpr $launch $capture]
}
close $file
progress "wrote $summary, $path_report and $skew_report"

# Judge the corner
set skew_limit 100.0
judge [expr {![llength $unannotated]}] "flat $corner: every loaded net carries parasitics ([llength $unannotated] unannotated)"
judge [expr {$worst >= 0}] [format "flat %s slack at %s %.1f ps, %d violating endpoints (limit >= 0)" $check $corner $worst $violations]
foreach crossing $crossings {
  lassign $crossing tile way slack from to
  judge [expr {$slack >= 0}] [format "flat %s slack at %s across %s (%s) %.1f ps (limit >= 0)" $check $corner $tile $way $slack]
}
foreach entry $promises {
  lassign $entry tile bits mean arrival margin pin driver registers hold
  judge [expr {$arrival - $mean >= $promise}] [format "broadcast hold promise at ff for %s: earliest arrival %.1f ps after the mean clock arrival %.1f ps, at %s (limit >= %.0f ps)" \
    $tile [expr {$arrival - $mean}] $mean [regsub {^.*/} $pin {}] $promise]
  judge [expr {$registers > 0 && $hold ne "" && $hold >= 0}] [format "hold slack at ff into the operand register of %s (%d bits) %s ps (limit >= 0)" \
    $tile $registers [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]]
}
lassign [dict get $related clk_core] skew launch launch_latency capture
judge [expr {$global_skew <= $skew_limit}] [format "clk_core global skew at %s %.1f ps over %d registers, related %.1f ps on clk_core from %s to %s (limit %.0f ps)" \
  $corner $global_skew [llength $arrivals] $related_skew $launch $capture $skew_limit]
if {$failures} {
  puts "flat_timing $corner: $failures checks failed"
  exit 1
}
puts "flat_timing $corner: all checks passed"
