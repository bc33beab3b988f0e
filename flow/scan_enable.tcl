# Timing of scan_en in mode shift

# Read the final level at one corner
set corner $::env(CORNER)
suppress_message STA 1212
define_corners $corner
foreach file $::env(LIBS) {
  read_liberty $file
}
read_db $::env(INPUT)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source flow/setup.tcl
  estimate_parasitics -placement
}
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(SDC)

set report [open $::env(OUTPUT) w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "scan_en in mode shift at $corner, $::env(INPUT)"

# Collect the scan-enable pins
# Every scan flop and every clock gate takes scan_en on its SE pin, and a hardened tile on its scan_en pin.
set targets {}
foreach pin [get_pins -hierarchical */SE] {
  lappend targets $pin
}
foreach pin [get_pins -quiet -hierarchical */scan_en] {
  lappend targets $pin
}
line "scan_enable_pins [llength $targets]"
if {![llength $targets]} {
  error "scan_enable: no SE or scan_en pin in the design"
}

# Find the latest and earliest arrival and the worst slacks
set counts {max 0 min 0}
foreach kind {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -to $targets -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  dict set counts $kind [llength $paths]
  set worst ""
  set extreme ""
  foreach path $paths {
    set slack [expr {[get_property $path slack] * 1.0}]
    set arrival [expr {[get_property [lindex [get_property $path points] end] arrival] * 1.0}]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint]
    }
    if {$extreme eq "" || ($kind eq "max" && $arrival > [lindex $extreme 0]) || ($kind eq "min" && $arrival < [lindex $extreme 0])} {
      set extreme [list $arrival $endpoint]
    }
  }
  if {![llength $paths]} {
    error "scan_enable: no $kind path from scan_en"
  }
  set label [dict get {max latest min earliest} $kind]
  line [format "scan_enable_paths_%s %d" $kind [llength $paths]]
  line [format "scan_enable_%s_arrival_ps %.1f (%s)" $label {*}$extreme]
  line [format "scan_enable_worst_%s_slack_ps %.1f (%s)" [dict get {max setup min hold} $kind] {*}$worst]
  if {$kind eq "max"} {
    line [format "scan_enable_latest_port_arrival_ps %.1f (budget %.1f plus the worst setup slack)" \
      [expr {$::env(BUDGET) + [lindex $worst 0]}] $::env(BUDGET)]
  }
}

# Show the worst path of each kind
close $report
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 1 >> $::env(OUTPUT)
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1 >> $::env(OUTPUT)
