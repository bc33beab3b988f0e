# Top clock trees and timing repair

source flow/top/libraries_top.tcl
read_db $::env(INPUT)
source flow/setup.tcl
source flow/report.tcl
source flow/repair.tcl
read_constraints $::env(SDC)

# Build both trees from LVT buffers
# The tiles' views carry their own insertion delay, so the builder starts each tile's branch that much earlier than the spine's registers. Leaf clusters are held to 35 um against long leaf wires, which gave the 104 ps clock-pin slew at TT in run top-east.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -sink_clustering_max_diameter 35 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# Legalize the tree buffers
detailed_placement

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints

# Buffer long clock wires
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Balance the spine's registers against the tiles' registers
source flow/top/balance_clock.tcl
balance_clock {*}$::env(CLOCK_BALANCE)
estimate_parasitics -placement
report_stage cts_tree

# Report the tree's latency to the tiles and the spine
report_clock_latency -clock clk_core -digits 1 > $::env(RESULTS)/cts_latency.txt

# Repair setup with SLVT allowed, then hold
repair_stage_timing $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)

# Legalize and connect the new cells' supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the repaired tree
estimate_parasitics -placement
report_stage cts

# Stop when SLVT passes its share
lassign [slvt_share] cells slvt slvt_pct
if {$slvt_pct >= 25.0} {
  error [format "SLVT takes %.1f%% of %d cells, over the 25%% limit" $slvt_pct $cells]
}

write_db $::env(OUTPUT)
