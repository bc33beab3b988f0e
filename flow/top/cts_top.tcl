# Top clock trees and timing repair

source flow/top/libraries_top.tcl
read_db $::env(INPUT)
source flow/setup.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/top/clock_trunk.tcl
source flow/top/balance_clock.tcl

# Scale the clock wire estimate to the routed wires
# The scale multiplies the RC delay of M5's values, which the setup gives clock wires, so that the balancing below sees
# long clock nets as slow as global routing makes them.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
if {![regexp -line {^set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)$} [read $file] -> resistance capacitance]} {
  error "cts_top: no M5 values in setRC.tcl"
}
close $file
set clock_wire_factor [expr {sqrt($::env(CLOCK_WIRE_SCALE))}]
set_wire_rc -clock -resistance [expr {$resistance * $clock_wire_factor}] -capacitance [expr {$capacitance * $clock_wire_factor}]
puts [format "cts_top: clock wires estimated at %.4g kohm and %.4g fF per um" [expr {$resistance * $clock_wire_factor}] [expr {$capacitance * $clock_wire_factor}]]
read_constraints $::env(SDC)

# Build the clk_core trunk, the tile and spine trees and the taps
# The locations come from the tile placements and the clk_core pin. The tile tree and the spine tree split at the centre of the array.
set leaf_nets [build_clock_trunk]
assign_trunk_rule

# Build the leaves below the taps, behind the clock gates and on clk_cfg
# Only the listed nets get a tree, so the designed nets keep their buffers. Leaf clusters are held to 35 um against long leaf wires.
clock_tree_synthesis -clk_nets [join $leaf_nets] -root_buf BUFx12_ASAP7_75t_L -sink_clustering_max_diameter 35 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# Legalize the tree buffers
detailed_placement

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints

# Split the wide leaves
# The builder left leaves of 30 sinks over 72 um in the drain FIFO, which reached 91 ps at TT on routed wires in run top-narrow-trunk, and clusters of 10 sinks within 25 um left one of 13 sinks over 193 um. Nets over 45 ps are split, since a net just under the limit here can pass it once its neighbours are split.
split_clock_leaves 45.0 40.0

# Upsize slow clock drivers
# The TT limit of 60 ps is held as 55 ps at SS on the placement estimate. Routed wires of run top-narrow-trunk read 1.44 times the estimate at SS, and TT read 1/1.155 of SS.
repair_clock_slew 55.0

# Offset the trees and give each tap load its ladder level
# The tile's insertion delay comes from its slow view at run time, since a placed tile's view differs from a routed one's.
balance_trunk [::balance::tile_insertion $::env(TILE_LIB_SS)]
repair_clock_slew 55.0
split_clock_leaves 55.0 40.0

# Bring the drain_ready group to the other port registers
# The margin of 10 ps keeps the group just ahead of their mean, since routing took it 6 ps further ahead in run top-split-leaves.
align_drain_group 10.0

# Bring the outlying leaves into the window
# The window on the estimate is 30 ps either side of the tiles' mean. Routing took compact leaves 30 to 39 ps earlier and
# the long channel leaves only 8 ps in run top-early-lead, against a flat limit of 100 ps with the tiles over 61 ps.
# The repeaters' registers take a window of 30 ps of their own, 15 ps ahead of their offset to 15 ps after it.
trim_clock_leaves -30.0 30.0 30.0
repair_clock_slew 55.0
detailed_placement
estimate_parasitics -placement
report_stage cts_tree

# Report the tree's latency to the tiles and the spine
report_clock_latency -clock clk_core -digits 1 > $::env(RESULTS)/cts_latency.txt

# Repair timing, legalize and check the SLVT share
finish_clock_stage $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)

# Give the builder's clock rules M7's own spacing
relax_clock_rules_m7

write_db $::env(OUTPUT)
