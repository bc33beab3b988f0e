# Globeflower-HBS top constraints (ps, fF)

# Select the mode
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and times the functional clocks with scan_en free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "globeflower_hbs.sdc: unknown mode $mode"
}

# Clocks clk_core and clk_cfg
if {$mode eq "shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
  create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
  set_clock_uncertainty -setup 55 [get_clocks {clk_core clk_cfg}]
} else {
  create_clock -name clk_core -period 943 [get_ports clk_core]
  create_clock -name clk_cfg -period 1886 [get_ports clk_cfg]
  set_clock_uncertainty -setup 28 [get_clocks clk_core]
  set_clock_uncertainty -setup 55 [get_clocks clk_cfg]
}
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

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

# Sort the scan outputs by the clock of their last flop
# The stitcher puts each chain's clk_cfg flops last, so a chain that holds some ends on clk_cfg. Its port is timed against clk_cfg, since a budget from the clk_core arrival missed hold by 243 ps there. Before stitching every scan output is tied low and counts as clk_core.
set cfg_registers {}
foreach cell [all_registers -clock clk_cfg] {
  lappend cfg_registers [get_full_name $cell]
}
set scan_core_outputs {}
set scan_cfg_outputs {}
foreach port [get_ports {scan_out[*]}] {
  # Walk back through the port's buffers to the flop that drives it
  set launch_clock clk_core
  set net [get_nets -quiet [get_full_name $port]]
  for {set step 0} {$step < 20 && $net ne ""} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] in $cfg_registers} {
      set launch_clock clk_cfg
      break
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set net [get_nets -quiet -of_objects $inputs]
  }
  if {$launch_clock eq "clk_cfg"} {
    lappend scan_cfg_outputs $port
  } else {
    lappend scan_core_outputs $port
  }
}

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

if {$mode eq "shift"} {
  # Budget every port at 30% of the shift clock
  # In shift both clocks come from the tester at one period and are timed together, since chains pass through both domains.
  set core_inputs [get_ports {cand_valid cand_data[*] drain_ready scan_en scan_in[*]}]
  set core_outputs [concat [get_ports {cand_ready drain_valid drain_data[*] drain_last}] $scan_core_outputs]
  set_input_delay {*}$core_outside -max 3000 $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max 3000 $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
  set cfg_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
  set cfg_outputs [concat [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}] $scan_cfg_outputs]
  set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
  set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
  set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
  set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
  # Hold from clk_cfg to clk_core in shift
  # The chains change domain only from clk_core to clk_cfg, and every flop takes SI in shift, so no path from a clk_cfg register to a clk_core register carries shift data. The scan_out ports keep their hold check.
  set_false_path -hold -from [get_clocks clk_cfg] -to [all_registers -clock clk_core]
} else {
  # Clock-domain crossings
  # Each crossing is a two-flop synchronizer or a register that the synchronized request or acknowledge enables, and the sender holds it meanwhile. Bound every path between the clocks to one clk_core period and skip hold, which has no meaning between unrelated edges.
  set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] 943
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] 943
  # Hold between unrelated clocks
  set_false_path -hold -from [get_clocks clk_cfg] -to [all_registers -clock clk_core]
  # Hold between unrelated clocks
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

  # Candidate stream
  set_input_delay {*}$core_outside -max 380 [get_ports {cand_valid cand_data[*]}]
  set_input_delay {*}$core_outside -min 0 [get_ports {cand_valid cand_data[*]}]
  set_output_delay {*}$core_outside -max 380 [get_ports cand_ready]
  set_output_delay {*}$core_outside -min 0 [get_ports cand_ready]

  # Drain stream
  set_output_delay {*}$core_outside -max 425 [get_ports {drain_valid drain_data[*] drain_last}]
  set_output_delay {*}$core_outside -min 0 [get_ports {drain_valid drain_data[*] drain_last}]
  set_input_delay {*}$core_outside -max 425 [get_ports drain_ready]
  set_input_delay {*}$core_outside -min 0 [get_ports drain_ready]

  # AXI4-Lite
  set cfg_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
  set cfg_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
  set_input_delay {*}$cfg_outside -max 945 $cfg_inputs
  set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
  set_output_delay {*}$cfg_outside -max 945 $cfg_outputs
  set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

  # Scan ports at 30% of the core period
  set scan_budget [expr {ceil(0.3 * 943)}]
  set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
  set_output_delay {*}$core_outside -max $scan_budget $scan_core_outputs
  set_output_delay {*}$core_outside -min 0 $scan_core_outputs
  if {[llength $scan_cfg_outputs]} {
    set scan_cfg_budget [expr {ceil(0.3 * [get_property [get_clocks clk_cfg] period])}]
    set_output_delay {*}$cfg_outside -max $scan_cfg_budget $scan_cfg_outputs
    set_output_delay {*}$cfg_outside -min 0 $scan_cfg_outputs
  }
}

# Resets
# Both reset pins are asynchronous and end only on their two-flop synchronizers. Each takes its own domain's clock at 30% of the period from the mean clock arrival, so that the synchronizer's first stage is a timed endpoint, and the bound below then holds every path to one clk_core period with hold skipped.
set_input_delay {*}$core_outside -max [expr {ceil(0.3 * [get_property [get_clocks clk_core] period])}] [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside -max [expr {ceil(0.3 * [get_property [get_clocks clk_cfg] period])}] [get_ports rst_cfg_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports rst_cfg_n]
# Bound each reset pin to one clk_core period after its domain's mean clock arrival
# The input delay counts from a register's clock pin, and set_max_delay -ignore_clock_latency still counts that pin's latency, so the bound adds the latest mean arrival over the loaded corners. Before the tree the mean arrival is zero.
proc latest_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latest 0.0
  dict for {corner seconds} $means {
    set latest [expr {max($latest, [sta::time_sta_ui $seconds])}]
  }
  return $latest
}
set core_period [get_property [get_clocks clk_core] period]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] [expr {$core_period + [latest_mean_arrival clk_core]}]
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] [expr {$core_period + [latest_mean_arrival clk_cfg]}]
# Hold of an asynchronous pin
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
