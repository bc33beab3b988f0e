# Top global routing

# Route and repair as every level does
source flow/route_global.tcl

# Report the clock tree at SS on the routed estimate
# Detailed routing takes two hours at the top, so you judge the tree's balance on this report first.
set ::clock_report_in_stage 1
set ::env(CORNER) ss
set ::env(REPORT) $::env(RESULTS)/route_global_clock_ss.txt
source flow/top/report_clock_tree.tcl
