# Router's markers around the wires of a held-net route

# Read the kit, the tile's abstract and the spliced layout
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(INPUT)

set block [ord::get_db_block]
set started [clock seconds]

# Report a step with the time since the start
proc check_step {message} {
  set seconds [expr {[clock seconds] - $::started}]
  puts [format "route check %02d:%02d: %s" [expr {$seconds / 60}] [expr {$seconds % 60}] $message]
}

# Read the nets that the route laid and the nets that it kept
proc read_set {path} {
  set names [dict create]
  set file [open $path r]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
  return $names
}
set eco [read_set $::env(NETS)]
set routed [read_set $::env(ROUTED_NETS)]

# Give a net's wire its outline
# The outline comes from the wire's shapes, since the database gives a wire's box to Tcl only as an opaque value.
proc wire_outline {net} {
  set x0 ""
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {$x0 eq ""} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$shape xMin])}]
        set y0 [expr {min($y0, [$shape yMin])}]
        set x1 [expr {max($x1, [$shape xMax])}]
        set y1 [expr {max($y1, [$shape yMax])}]
      }
    }
  }
  if {$x0 eq ""} {
    return ""
  }
  return [list $x0 $y0 $x1 $y1]
}

# Take the areas of the routed layout, or find them
# Each routed net, the ECO's and the kept ones, gives its outline with a halo, and overlapping outlines merge. The reference session reads the same areas on the layout before the route.
if {[info exists ::env(AREAS_IN)]} {
  set file [open $::env(AREAS_IN) r]
  set areas [split [string trim [read $file]] \n]
  close $file
} else {
  set halo [ord::microns_to_dbu $::env(CHECK_HALO)]
  set areas {}
  foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco_route_check: net $name has no wires in $::env(INPUT)"
    }
    set outline [wire_outline $net]
    if {$outline ne ""} {
      lassign $outline x0 y0 x1 y1
      lappend areas [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      set joined 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        lassign [lindex $result $index] ox0 oy0 ox1 oy1
        if {$x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1} {
          lset result $index [list [expr {min($x0, $ox0)}] [expr {min($y0, $oy0)}] [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $area
      }
    }
    set areas $result
  }
  set file [open $::env(AREAS_OUT) w]
  puts $file [join $areas \n]
  close $file
}
check_step "[dict size $eco] nets of the ECO and [expr {[dict size $routed] - [dict size $eco]}] kept nets in [llength $areas] areas"

# Give a marker's net its name in the database
# The checker writes some names with escaped brackets and some without, and the database holds them escaped.
proc database_name {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_route_check: a marker names net $name, which is not in the design"
  }
  return [$net getName]
}

# Check each area and write its markers
# A marker is its rule, layer, box and sources, one to a line, so that the markers of the two layouts compare as text.
set markers {}
set index 0
foreach area $areas {
  set report $::env(RESULTS)/$::env(NAME)_$::env(CHECK_ROLE)_$index.rpt
  drt::check_drc -box $area -output_file $report -marker_name eco_check_$index
  set file [open $report r]
  set text [read $file]
  close $file
  set found [regexp -all -inline -line {^violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = (.*) on Layer (\S+)$} $text]
  set listed [regexp -all -line {^\s*violation type:} $text]
  if {$listed != [llength $found] / 5} {
    error "eco_route_check: $report lists $listed markers, of which [expr {[llength $found] / 5}] were read"
  }
  foreach {all rule sources box layer} $found {
    set names [lsort [lmap source $sources {expr {[string match net:* $source] ? [database_name [string range $source 4 end]] : $source}}]]
    lappend markers [list [string trim $rule] $layer [string trim $box] $names]
  }
  check_step "area $index ([join $area { }] dbu): $listed markers"
  incr index
}
set markers [lsort -unique $markers]
set file [open $::env(MARKERS_OUT) w]
puts $file [join $markers \n]
close $file
check_step "[llength $markers] markers in the areas, written to $::env(MARKERS_OUT)"

# Count the markers that the route added
# The reference session reads the layout before the route, where the ECO's nets have no wires and every other net has its old ones. A marker of the routed layout that the reference lacks is the route's, whatever nets it names. This checker lists markers on old wires that sign-off's routing check did not list on the same wires (196 markers on 48 nets in the first attempt of run top-marker-blocks), and those stand in both layouts. The held nets that the route's markers name are kept as routed nets in the next attempt.
if {[info exists ::env(ROUTED_MARKERS)]} {
  set file [open $::env(ROUTED_MARKERS) r]
  set after [split [string trim [read $file]] \n]
  close $file
  set before [dict create]
  foreach marker $markers {
    dict set before $marker 1
  }
  set added 0
  set held_markers 0
  set partners [dict create]
  foreach marker $after {
    if {$marker eq "" || [dict exists $before $marker]} {
      continue
    }
    incr added
    set held {}
    foreach name [lindex $marker 3] {
      if {![dict exists $routed $name] && ![string match *:* $name]} {
        lappend held $name
      }
    }
    if {[llength $held] > 0} {
      incr held_markers
      foreach name $held {
        dict set partners $name 1
      }
    }
    puts "route check: added [lindex $marker 0] on [lindex $marker 1] at [lindex $marker 2]: [join [lindex $marker 3] {, }]"
  }
  set file [open $::env(PARTNERS) w]
  foreach name [dict keys $partners] {
    puts $file $name
  }
  close $file
  check_step "$added markers added by the route, $held_markers of them naming [dict size $partners] held nets, listed in $::env(PARTNERS)"
  if {$added > 0} {
    error "$added markers added by the route"
  }
}
