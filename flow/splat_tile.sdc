# Splat tile constraints (ps, fF)

# Select the mode
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and times the functional clock with scan_en free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "splat_tile.sdc: unknown mode $mode"
}

# Clock clk_core
if {$mode eq "shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
  set_clock_uncertainty -setup 55 [get_clocks clk_core]
} else {
  create_clock -name clk_core -period 943 [get_ports clk_core]
  set_clock_uncertainty -setup 28 [get_clocks clk_core]
}
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set period [get_property [get_clocks clk_core] period]

# Set scan_en by mode
# Mode func holds scan_en low. Modes shift and flow leave it free, so that shift times scan_en into every scan flop's SE pin and every clock gate's test pin against its budget.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
  # Keep scan_en free for hold repair of the shift paths. Its setup is judged in mode shift at 10 ns, so it does not steer placement at 943 ps.
  set_false_path -setup -from [get_ports scan_en]
}

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

if {$mode eq "shift"} {
  # Budget every port at 30% of the shift clock
  set inputs [get_ports {rst_n bc_* stall cfg_* chain_in_* scan_en scan_in[*]}]
  set_input_delay {*}$outside -max 3000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]

  # The broadcast comes from the same quadrant repeater in shift, so its 14 ps promise holds here too
  set_input_delay {*}$outside -min 14 [get_ports {bc_valid bc_data[*]}]
} else {
  # Broadcast pass
  # The tile keeps 150 ps from the pin to the operand register, setup included: 943 - 28 - 150 = 765 ps outside.
  set_input_delay {*}$outside -max 765 [get_ports {bc_valid bc_data[*]}]
  # The top launches the broadcast from a quadrant repeater, a scan flop whose clock-to-output at FF is about 41 ps with its output inverter and the early derate. Less the boundary's 50 ps skew share scaled to FF (0.55 of SS, the kit's clock-to-output ratio), the top promises 14 ps. The flat hold check at FF judges it.
  set_input_delay {*}$outside -min 14 [get_ports {bc_valid bc_data[*]}]

  # Stall
  # The tile keeps 340 ps from the pin to its clock-gate and pipeline enables: 943 - 28 - 340 = 575 ps outside.
  # A front-end clock gate sees its clock about 145 ps before the flops that it drives and needs 55 ps of setup, so the tile takes 90 ps more than the plan's first split. The placed top reached the farthest stall pin in 413 ps.
  set_input_delay {*}$outside -max 575 [get_ports stall]
  set_input_delay {*}$outside -min 0 [get_ports stall]

  # Conflict
  # The tile keeps 180 ps from the overlap register to the pin: 943 - 28 - 180 = 735 ps outside.
  # A scan flop's clock-to-output, its output inverter and the port buffer take about 165 ps, so the split gives the tile 180 ps and the top's OR and stall controller 520 ps.
  set_output_delay {*}$outside -max 735 [get_ports {conflict[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {conflict[*]}]

  # Drain chain
  # A channel takes 50 ps of the 915 ps between two tiles' chain registers, and each side keeps half the rest, 430 ps: 943 - 28 - 430 = 485 ps outside.
  set_input_delay {*}$outside -max 485 [get_ports {chain_in_valid chain_in_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {chain_in_valid chain_in_data[*]}]
  set_output_delay {*}$outside -max 485 [get_ports {chain_out_valid chain_out_data[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {chain_out_valid chain_out_data[*]}]

  # Profile writes and reset
  # Both come from spine registers up to 300 um away, so the top gets 500 ps and the tile keeps 943 - 28 - 500 = 415 ps.
  set_input_delay {*}$outside -max 500 [get_ports {cfg_valid cfg_addr[*] cfg_data[*] rst_n}]
  set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_addr[*] cfg_data[*] rst_n}]

  # Scan ports at 30% of the period
  set scan_budget [expr {ceil(0.3 * $period)}]
  set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
  set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}

# Tile position
# The check checks/tile_position.tcl (make checks-tile-position) on the final top netlist shows that every copy's tile_col and tile_row pins are driven by tie cells or constants alone, and that the sixteen copies are tied to their own rows and columns.
# The top ties tile_col and tile_row to a different constant in each tile, so no case analysis fits every copy. Treat them as static inputs: bound their paths to one functional period and skip hold.
set_max_delay -ignore_clock_latency -from [get_ports {tile_col[*] tile_row[*]}] 943
# Hold of a static input
set_false_path -hold -from [get_ports {tile_col[*] tile_row[*]}]
