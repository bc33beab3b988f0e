# Clock-only detailed route of a top database

# Read the globally routed top
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rule [$block findNonDefaultRule clock_trunk]

# Narrow the trunk rule on M4 and M5 when asked
if {$::env(NARROW) == 1} {
  foreach name {M4 M5} {
    set layer [$tech findLayer $name]
    [$rule getLayerRule $layer] setWidth [$layer getWidth]
    puts "narrowed $name to [$layer getWidth]"
  }
}

# Keep only the nets with a non-default rule
set kept 0
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr kept
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "kept $kept nets, removed $removed"

# Route them alone
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route -output_drc $::env(OUT)/drc.rpt -droute_end_iter 8 -verbose 1
puts "violations [drt::detailed_route_num_drvs]"
write_db $::env(OUT)/routed.odb
