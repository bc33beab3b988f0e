# Top stages of globeflower_hbs

TOP = globeflower_hbs
TOP_DIR = $(BUILD)/$(TOP)
TOP_DESIGN = design.json
TOP_SDC = flow/$(TOP).sdc
TOP_PERIOD = 943
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell jq -r '.files | join(" ")' $(TOP_DESIGN)),$(sort $(wildcard rtl/*.sv)))

# Floorplan and placement settings
# The spine is sized for 55% of its rows at the end of the flow, and the channels between tiles are 10 um.
TOP_CHANNEL = 10
# The east margin carries the four rows' drain chains down to the spine's east end, where the drain FIFO sits, and the first top route overflowed there with a margin of one channel. Run top-trunk routed it with no overflow at 30 um, and its outline of 455.3 x 462.8 um missed the 210,000 um2 goal by 716 um2, since the rows snap their channels up to 11.88 um, so the margin is 28 um.
TOP_EAST_MARGIN = 28
TOP_SPINE_UTILIZATION = 55
TOP_PLACE_DENSITY = 0.60
TOP_SCAN_CHAINS = 16
TILE_SCAN_CHAINS = 4

# Clock tree, routing and final settings
# The top routes up to M7, whose kept tracks the floorplan has already blocked.
TOP_SETUP_MARGIN = 10
TOP_HOLD_MARGIN = 10
# Repair slew and capacitance at global route within 35% and 10% of their limits
# Detailed routing added up to 12% to the slew of the scan-enable nets in run top-split-leaves, and 2% to one pin's load. In run top-trim-leaves three long nets of the depth sorter and the broadcast passed a 20% margin here and read up to 338 ps at their far pins once routed, a third over the estimate, so the margin is 35%.
TOP_REPAIR_SLEW_MARGIN = 35
TOP_REPAIR_CAP_MARGIN = 10
TOP_ECO_SETUP_MARGIN = 0
TOP_ECO_HOLD_MARGIN = 5
# Choose the ECO rounds: swap (threshold swaps, then the hold-swap and buffer rounds planned one corner a session), repair (the repair round ahead of the same) or none
# The repair round's detailed routing still passes over the whole die, over an hour at the top, so the swap round is the default. The buffer rounds route only their changed nets, with every other net held.
TOP_ECO ?= swap
TOP_SWAP_SETUP_MARGIN = 5
# The repair round of run top-narrow-trunk stopped on DRT-1231 at a pin beside a new hold buffer, so the nets of cells within 0.6 um of each new cell are routed again too.
TOP_ECO_NEIGHBOR_HALO = 0.6
top_swap_input = $(if $(filter repair,$(TOP_ECO)),$(TOP_DIR)/eco.odb,$(TOP_DIR)/route.odb)
# Run one round of the buffer ECO, or two
# The second round buffered two endpoints that the first round's rerouting had moved in run top-corner-eco. Run top-marker-blocks, whose first round took six held-route attempts of 6 to 21 minutes, ran the first round alone.
TOP_ECO_ROUNDS ?= 1
top_last_round = $(if $(filter 2,$(TOP_ECO_ROUNDS)),eco_insert2,eco_insert)
top_finish_input = $(if $(filter none,$(TOP_ECO)),$(TOP_DIR)/route.odb,$(TOP_DIR)/$(top_last_round).odb)
# Plan the hold swaps and the last buffers one corner a session after the swaps, then insert them and route the changed nets
# The scan ports' budgets count from a reference register that the constraints choose by its clock arrival, and the swap stage, with both corners in one session, chose another one than sign-off does. It read hold at +0.2 ps in run top-commit-port, where sign-off read -5.1 ps at SS and -4.0 ps at FF on four scan-input endpoints. Each plan session therefore loads one corner and extracts the wires itself, as the final timing does.
TOP_INSERT_HOLD_MARGIN = 3
# Swap for 8 ps of hold on paths from input ports, which the flat netlist times against a reference register of its own
TOP_PORT_HOLD_MARGIN = 8
TOP_HOLD_BUFFER = BUFx2_ASAP7_75t_L
TOP_HOLD_DELAY_SS = 10
TOP_HOLD_DELAY_FF = 6
# Give a hold buffer at most 15 ps of setup at SS, for endpoints within 60 ps of a setup miss
TOP_SETUP_WINDOW = 60
TOP_SETUP_COST_SS = 15
TOP_SLEW_BUFFER = BUFx4_ASAP7_75t_L
# Route only the nets of the new cells, with their neighbours held
# The neighbours' nets of the slew buffer include the drain chains' long select nets, and routing them again with every other net held added markers against held nets and on themselves.
TOP_INSERT_NEIGHBOR_HALO = 0
# Hold the top's latest register within the flat skew limit of the tiles' earliest, less a margin for the tile model
# In run top-commit-port the broadcast repeaters' branches put the top's latest register at 641.1 ps at SS, 119.0 ps after the tiles' earliest, while every other top register arrived by 615 ps.
TOP_SKEW_LIMIT = 100
TOP_SKEW_MARGIN = 8
TOP_SKEW_LEVELS = 6
# Check the router's markers within 0.5 um of each of the ECO's nets after a held-net route, and keep the held nets that they name as routed nets in the next attempt
# The held router misses corner and end-of-line markers between new wires and held ones, and run top-corner-eco, which held every other net, failed sign-off's routing check on 139 such markers.
TOP_CHECK_HALO = 0.5
TOP_ROUTING_LAYERS = M2-M7
# Route clock nets on M4 to M7, with M7 at its own spacing
# Clock nets carry double spacing on M4 to M6. On M7 every free track lies beside a track kept for the image bus, so the clock rules take M7's own spacing there. Run top-three-rows ended detailed routing with three markers where double spacing held on M7, and run top-clock-m6 lost its skew with the clocks off M7.
TOP_CLOCK_LAYERS = M4-M7
# Estimate clock wires at the tree stage as slow as global routing makes them
# The scale multiplies the RC delay of the clock wire estimate. Global routing of run top-clock-m6 left the depth sorter's long gated roots late against the tree's balance on the plain estimate.
TOP_CLOCK_WIRE_SCALE = 1.0
# Reserve routing capacity by layer
# The first global route of the top held the tile's reserves and overflowed around the drain FIFO at the spine's east end, so the spine's layers keep less and the floorplan has an east margin of about three channels. M2 keeps the tile's 0.50, since 0.35 there left detailed routing at 2 h 6 min in run top-east. The tiles' M6 supply pins and the kept M7 tracks already block part of M6 and M7.
TOP_LAYER_ADJUSTMENTS = M2 0.50 M3 0.20 M4 0.15 M5 0.20 M6 0.15 M7 0.05
# Stop detailed routing after 24 passes and repair what is left
# Every clean route of the top ended within nine passes, while run top-three-rows held three to five markers from pass 8 to pass 64 over two and a half hours.
TOP_ROUTE_ITERATIONS = 24
# Route the top on 12 threads, since its detailed routing and ECO are most of the run (peak 19.6 GB in run top-east)
TOP_ROUTE_THREADS ?= 12
TOP_VIEWS = $(TOP_DIR)/views

# Tile views, from the routed tile and its extracted wires
# CI times the top against the placed tile, since the tile's routing takes an hour. The content stamps rebuild the views when the source changes.
TILE_VIEWS = $(TILE_DIR)/views
ifneq ($(filter ci ci-top,$(MAKECMDGOALS)),)
TILE_VIEW_SOURCE = $(TILE_DIR)/place.odb
tile_view_spef =
else
TILE_VIEW_SOURCE = $(TILE_DIR)/final.odb
tile_view_spef = $(TILE_DIR)/final_$(1).spef
endif
TILE_LEF = $(TILE_VIEWS)/$(TILE).lef
TILE_LIB_SS = $(TILE_VIEWS)/$(TILE)_ss.lib
TILE_LIB_FF = $(TILE_VIEWS)/$(TILE)_ff.lib
TILE_LIB_TT = $(TILE_VIEWS)/$(TILE)_tt.lib
export LIB_TT = $(call lib_files,LVT,TT) $(call lib_files,SLVT,TT)
LIB_TT_RVT = $(call rvt_files,TT)
# Give the stages after the hold swaps the RVT views as well
top_rvt_env = CELL_LEFS="$(CELL_LEFS) $(LEF_RVT)" LIB_SS="$(LIB_SS) $(LIB_SS_RVT)" LIB_FF="$(LIB_FF) $(LIB_FF_RVT)"
top_swap_env = SWAP_LEFS=$(LEF_RVT) SETUP_FLOOR=$(TOP_SWAP_SETUP_MARGIN)
top_libs_ss = $(LIB_SS) $(LIB_SS_RVT)
top_libs_ff = $(LIB_FF) $(LIB_FF_RVT)
top_libs_tt = $(LIB_TT) $(LIB_TT_RVT)

top_env = DESIGN=$(TOP) TILE=$(TILE) RESULTS=$(TOP_DIR) SDC=$(TOP_SDC)
tile_view_env = DESIGN=$(TILE) INPUT=$(TILE_VIEW_SOURCE) VIEWS=$(TILE_VIEWS) SDC=$(TILE_SDC) BLOCKED_LAYERS="M1 M2 M3 M4 M5"
top_tile_env = TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF)
top_route_env = LIBRARIES=flow/top/libraries_top.tcl ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)"

.PHONY: tile-views synth-top floorplan-top pdn-top place-top check-top

tile-views: $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TILE_LIB_TT)
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png $(TILE_LIB_TT)
check-top: $(TOP_DIR)/place.odb
	$(top_env) INPUT=$< SPINE_UTILIZATION=$(TOP_SPINE_UTILIZATION) \
	  $(OPENROAD_PYTHON) flow/top/check_floorplan_top.py

# Write the tile's abstract and one timing model per corner
# Each corner takes a session of its own, and the slow one also writes the abstract.
$(TILE_VIEWS)/%.stamp: $(TILE_VIEW_SOURCE) $(TILE_SDC) flow/views.tcl FORCE
	@$(stamp) $(KIT) $(LIB_TT)
$(TILE_LEF) $(TILE_LIB_SS) &: $(TILE_VIEWS)/ss.stamp $(call tile_view_spef,ss)
	$(tile_view_env) CORNER=ss LIBS="$(LIB_SS)" $(if $(call tile_view_spef,ss),SPEF=$(call tile_view_spef,ss)) \
	  $(OPENROAD) -log $(TILE_VIEWS)/views_ss.log flow/views.tcl
$(TILE_LIB_FF): $(TILE_VIEWS)/ff.stamp $(call tile_view_spef,ff)
	$(tile_view_env) CORNER=ff LIBS="$(LIB_FF)" $(if $(call tile_view_spef,ff),SPEF=$(call tile_view_spef,ff)) \
	  $(OPENROAD) -log $(TILE_VIEWS)/views_ff.log flow/views.tcl
$(TILE_LIB_TT): $(TILE_VIEWS)/tt.stamp $(call tile_view_spef,ss)
	$(tile_view_env) CORNER=tt LIBS="$(LIB_TT)" $(if $(call tile_view_spef,ss),SPEF=$(call tile_view_spef,ss)) \
	  $(OPENROAD) -log $(TILE_VIEWS)/views_tt.log flow/views.tcl

# Synthesize with the tile as a black box
$(TOP_DIR)/synth.stamp: $(TOP_RTL) flow/synth.tcl FORCE
	@$(stamp) $(SYNTH_LIBERTY) $(TOP_PERIOD) $(TILE)
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(TOP_DIR)
	$(top_env) RTL_FILES="$(TOP_RTL)" BLACKBOXES="$(TILE)" CLOCK_PERIOD=$(TOP_PERIOD) \
	  $(YOSYS) $(TOP_DIR)/synth.log -c flow/synth.tcl

# Place the tiles, rows, taps, M7 keep-out and pins
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(wildcard $(TOP_SDC)) flow/libraries.tcl flow/top/libraries_top.tcl flow/setup.tcl flow/top/floorplan_top.py FORCE
	@$(stamp) $(KIT) $(TOP_CHANNEL) $(TOP_EAST_MARGIN) $(TOP_SPINE_UTILIZATION)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(top_env) $(top_tile_env) OUTPUT=$@ CHANNEL=$(TOP_CHANNEL) EAST_MARGIN=$(TOP_EAST_MARGIN) SPINE_UTILIZATION=$(TOP_SPINE_UTILIZATION) \
	  $(OPENROAD_PYTHON) flow/top/floorplan_top.py > $(TOP_DIR)/floorplan.log

# Swap every flop for its scan twin
$(TOP_DIR)/floorplan_scan.stamp: $(TOP_DIR)/floorplan.odb flow/scan_swap.py FORCE
	@$(stamp)
$(TOP_DIR)/floorplan_scan.odb: $(TOP_DIR)/floorplan_scan.stamp
	$(top_env) INPUT=$(TOP_DIR)/floorplan.odb OUTPUT=$@ \
	  $(OPENROAD_PYTHON) flow/scan_swap.py > $(TOP_DIR)/scan_swap.log

# Build the power grid and write the bump feed points
$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/floorplan_scan.odb flow/top/pdn_top.tcl FORCE
	@$(stamp)
$(TOP_DIR)/pdn.odb $(TOP_DIR)/power_sources.toml &: $(TOP_DIR)/pdn.stamp
	$(top_env) INPUT=$(TOP_DIR)/floorplan_scan.odb OUTPUT=$(TOP_DIR)/pdn.odb SOURCES=$(TOP_DIR)/power_sources.toml \
	  $(OPENROAD) -log $(TOP_DIR)/pdn.log flow/top/pdn_top.tcl

# Place the top's own cells around the fixed tiles
$(TOP_DIR)/place_global.stamp: $(TOP_DIR)/pdn.odb $(TILE_LIB_SS) $(TILE_LIB_FF) $(wildcard $(TOP_SDC)) flow/libraries.tcl flow/top/libraries_top.tcl flow/setup.tcl flow/top/place_global_top.tcl FORCE
	@$(stamp) $(KIT) $(TOP_PLACE_DENSITY) $(NUM_THREADS)
$(TOP_DIR)/place_global.odb: $(TOP_DIR)/place_global.stamp
	$(top_env) $(top_tile_env) INPUT=$(TOP_DIR)/pdn.odb OUTPUT=$@ PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  $(OPENROAD) -log $(TOP_DIR)/place_global.log flow/top/place_global_top.tcl

# Stitch sixteen chains through the tiles' segments and the spine
$(TOP_DIR)/place_stitch.stamp: $(TOP_DIR)/place_global.odb flow/top/scan_stitch_top.py FORCE
	@$(stamp) $(TOP_SCAN_CHAINS) $(TILE_SCAN_CHAINS)
$(TOP_DIR)/place_stitch.odb: $(TOP_DIR)/place_stitch.stamp
	$(top_env) INPUT=$(TOP_DIR)/place_global.odb OUTPUT=$@ SCAN_CHAINS=$(TOP_SCAN_CHAINS) TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS) \
	  $(OPENROAD_PYTHON) flow/top/scan_stitch_top.py > $(TOP_DIR)/scan_stitch.log

# Repair and legalize, then report the spine and timing
$(TOP_DIR)/place.stamp: $(TOP_DIR)/place_stitch.odb $(TILE_LIB_SS) $(TILE_LIB_FF) $(wildcard $(TOP_SDC)) flow/libraries.tcl flow/top/libraries_top.tcl flow/setup.tcl flow/top/place_top.tcl FORCE
	@$(stamp) $(KIT) $(NUM_THREADS)
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(top_env) $(top_tile_env) INPUT=$(TOP_DIR)/place_stitch.odb OUTPUT=$@ \
	  $(OPENROAD) -log $(TOP_DIR)/place.log flow/top/place_top.tcl

# Save a picture of the placement
$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/top/image_top.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD_GUI) -log $(TOP_DIR)/image.log flow/top/image_top.tcl

# Build the clock trees, then repair setup and hold
$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb $(TILE_LIB_SS) $(TILE_LIB_FF) $(TOP_SDC) flow/libraries.tcl flow/top/libraries_top.tcl flow/setup.tcl flow/report.tcl flow/repair.tcl flow/top/cts_top.tcl flow/top/clock_trunk.tcl flow/top/balance_clock.tcl FORCE
	@$(stamp) $(KIT) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_CLOCK_WIRE_SCALE) $(NUM_THREADS)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(top_env) $(top_tile_env) INPUT=$(TOP_DIR)/place.odb OUTPUT=$@ SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) CLOCK_WIRE_SCALE=$(TOP_CLOCK_WIRE_SCALE) \
	  $(OPENROAD) -log $(TOP_DIR)/cts.log flow/top/cts_top.tcl

# Route globally, repair on the routed estimate and report the clock tree on it
$(TOP_DIR)/route_global.stamp: $(TOP_DIR)/cts.odb $(TILE_LIB_SS) $(TILE_LIB_FF) $(TOP_SDC) flow/libraries.tcl flow/top/libraries_top.tcl flow/setup.tcl flow/report.tcl flow/repair.tcl flow/route_global.tcl flow/top/route_global_top.tcl flow/top/report_clock_tree.tcl FORCE
	@$(stamp) $(KIT) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_LAYER_ADJUSTMENTS) $(NUM_THREADS) incremental $(TOP_REPAIR_SLEW_MARGIN) $(TOP_REPAIR_CAP_MARGIN)
$(TOP_DIR)/route_global.odb: $(TOP_DIR)/route_global.stamp
	$(top_env) $(top_tile_env) $(top_route_env) INPUT=$(TOP_DIR)/cts.odb OUTPUT=$@ SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) INCREMENTAL_REPAIR=1 \
	  REPAIR_SLEW_MARGIN=$(TOP_REPAIR_SLEW_MARGIN) REPAIR_CAP_MARGIN=$(TOP_REPAIR_CAP_MARGIN) \
	  $(OPENROAD) -log $(TOP_DIR)/route_global.log flow/top/route_global_top.tcl

# Route in detail, then repair any markers left
# When the route stops on markers, the nets that they name lose their wires and are routed again from their guides.
$(TOP_DIR)/route.stamp: $(TOP_DIR)/route_global.odb $(TOP_SDC) flow/libraries.tcl flow/top/libraries_top.tcl flow/setup.tcl flow/route_detail.tcl flow/top/route_repair.tcl FORCE
	@$(stamp) $(KIT) $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_THREADS)
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	rm -f $(TOP_DIR)/route_failed.odb $(TOP_DIR)/route_repair*
	$(top_env) $(top_tile_env) $(top_route_env) INPUT=$(TOP_DIR)/route_global.odb OUTPUT=$@ ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	  openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS) -log $(TOP_DIR)/route.log flow/route_detail.tcl || \
	{ test -f $(TOP_DIR)/route_failed.odb && \
	  $(top_env) $(top_tile_env) $(top_route_env) INPUT=$(TOP_DIR)/route_failed.odb MARKERS=$(TOP_DIR)/route.drc.rpt OUTPUT=$@ ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	  openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS) -log $(TOP_DIR)/route_repair.log flow/top/route_repair.tcl; }

# Repair the last misses on the extracted wires and route the changed nets again
$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.odb $(TILE_LIB_SS) $(TILE_LIB_FF) $(TOP_SDC) flow/libraries.tcl flow/top/libraries_top.tcl flow/setup.tcl flow/report.tcl flow/repair.tcl flow/eco.tcl FORCE
	@$(stamp) $(KIT) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_NEIGHBOR_HALO) $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_LAYER_ADJUSTMENTS) $(TOP_ROUTE_THREADS)
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	$(top_env) $(top_tile_env) $(top_route_env) INPUT=$(TOP_DIR)/route.odb OUTPUT=$@ ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	  SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) NEIGHBOR_HALO=$(TOP_ECO_NEIGHBOR_HALO) \
	  openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS) -log $(TOP_DIR)/eco.log flow/eco.tcl

# Swap thresholds on the extracted wires, then replay the swaps onto the routed database
$(TOP_DIR)/eco_swap.stamp: $(top_swap_input) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TOP_SDC) flow/libraries.tcl flow/top/libraries_top.tcl flow/setup.tcl flow/report.tcl flow/eco_swap.tcl flow/eco_swap_apply.tcl FORCE
	@$(stamp) $(KIT) $(TOP_SWAP_SETUP_MARGIN) $(NUM_THREADS)
$(TOP_DIR)/eco_swap.odb: $(TOP_DIR)/eco_swap.stamp
	$(top_env) $(top_tile_env) LIBRARIES=flow/top/libraries_top.tcl INPUT=$(top_swap_input) SWAPS=$(TOP_DIR)/eco_swaps.txt \
	  SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN) $(OPENROAD) -log $(TOP_DIR)/eco_swap.log flow/eco_swap.tcl
	$(top_env) $(top_tile_env) LIBRARIES=flow/top/libraries_top.tcl INPUT=$(top_swap_input) SWAPS=$(TOP_DIR)/eco_swaps.txt OUTPUT=$@ \
	  $(OPENROAD) -log $(TOP_DIR)/eco_swap_apply.log flow/eco_swap_apply.tcl

# Plan at SS and then at FF, each corner in a session of its own, check the plan at both corners, insert what is left, and route the changed nets with every other net held
# The plans swap cells of hold paths to RVT, or clock cells of the capturing register to SLVT, before they list any hold buffer, since a swap needs no new wires. The check sessions take back swaps that cost setup at SS and list the endpoints still under the margin for buffers.
# $(1) stage, $(2) input database, $(3) prefix of the plans
define eco_insert_round
$(TOP_DIR)/$(1).stamp: $(2) $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TOP_SDC) flow/libraries.tcl flow/top/libraries_top.tcl flow/setup.tcl \
  flow/eco_plan.tcl flow/eco_insert.tcl flow/eco_route_held.tcl flow/eco_route_held.sh flow/eco_route_check.tcl flow/def_splice.py flow/def_to_db.tcl FORCE
	@$$(stamp) $(KIT) $(LEF_RVT) $(LIB_SS_RVT) $(LIB_FF_RVT) $(TOP_SWAP_SETUP_MARGIN) $(TOP_INSERT_HOLD_MARGIN) $(TOP_PORT_HOLD_MARGIN) $(TOP_HOLD_BUFFER) $(TOP_HOLD_DELAY_SS) $(TOP_HOLD_DELAY_FF) $(TOP_SETUP_WINDOW) $(TOP_SETUP_COST_SS) $(TOP_SLEW_BUFFER) \
	  $(TOP_SKEW_LIMIT) $(TOP_SKEW_MARGIN) $(TOP_SKEW_LEVELS) $(TOP_CHECK_HALO) $(TOP_INSERT_NEIGHBOR_HALO) $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_LAYER_ADJUSTMENTS) $(TOP_ROUTE_THREADS)
$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	$$(top_env) $$(top_swap_env) INPUT=$(2) HOLD_MARGIN=$(TOP_INSERT_HOLD_MARGIN) PORT_HOLD_MARGIN=$(TOP_PORT_HOLD_MARGIN) CORNER=ss LIBS="$$(LIB_SS) $(TILE_LIB_SS)" SWAP_LIBS="$$(LIB_SS_RVT)" TILE_LIB=$(TILE_LIB_SS) \
	  SPEF=$(TOP_DIR)/$(3)_ss.spef PLAN=$(TOP_DIR)/$(3)_ss.txt SETUP_WINDOW=$(TOP_SETUP_WINDOW) HOLD_SWAPS=1 \
	  SKEW_LIMIT=$(TOP_SKEW_LIMIT) SKEW_MARGIN=$(TOP_SKEW_MARGIN) SKEW_LEVELS=$(TOP_SKEW_LEVELS) \
	  $$(OPENROAD) -log $(TOP_DIR)/$(3)_ss.log flow/eco_plan.tcl
	$$(top_env) $$(top_swap_env) INPUT=$(2) HOLD_MARGIN=$(TOP_INSERT_HOLD_MARGIN) PORT_HOLD_MARGIN=$(TOP_PORT_HOLD_MARGIN) CORNER=ff LIBS="$$(LIB_FF) $(TILE_LIB_FF)" SWAP_LIBS="$$(LIB_FF_RVT)" \
	  SPEF=$(TOP_DIR)/$(3)_ff.spef PRIOR=$(TOP_DIR)/$(3)_ss.txt PLAN=$(TOP_DIR)/$(3)_ff.txt HOLD_SWAPS=1 SKEW_LEVELS=$(TOP_SKEW_LEVELS) \
	  $$(OPENROAD) -log $(TOP_DIR)/$(3)_ff.log flow/eco_plan.tcl
	$$(top_env) $$(top_swap_env) INPUT=$(2) HOLD_MARGIN=$(TOP_INSERT_HOLD_MARGIN) CORNER=ss LIBS="$$(LIB_SS) $(TILE_LIB_SS)" SWAP_LIBS="$$(LIB_SS_RVT)" \
	  SPEF=$(TOP_DIR)/$(3)_ss_check.spef PRIOR=$(TOP_DIR)/$(3)_ff.txt PLAN=$(TOP_DIR)/$(3)_ss_check.txt SETUP_WINDOW=$(TOP_SETUP_WINDOW) CHECK_SWAPS=1 \
	  $$(OPENROAD) -log $(TOP_DIR)/$(3)_ss_check.log flow/eco_plan.tcl
	$$(top_env) $$(top_swap_env) INPUT=$(2) HOLD_MARGIN=$(TOP_INSERT_HOLD_MARGIN) CORNER=ff LIBS="$$(LIB_FF) $(TILE_LIB_FF)" SWAP_LIBS="$$(LIB_FF_RVT)" \
	  SPEF=$(TOP_DIR)/$(3)_ff_check.spef PRIOR=$(TOP_DIR)/$(3)_ss_check.txt PLAN=$(TOP_DIR)/$(3)_ff_check.txt \
	  $$(OPENROAD) -log $(TOP_DIR)/$(3)_ff_check.log flow/eco_plan.tcl
	$$(top_env) $$(top_tile_env) $$(top_swap_env) LIBRARIES=flow/top/libraries_top.tcl NAME=$(1) INPUT=$(2) PLANS="$(TOP_DIR)/$(3)_ss_check.txt $(TOP_DIR)/$(3)_ff_check.txt" \
	  SWAP_LIBS_SS="$$(LIB_SS_RVT)" SWAP_LIBS_FF="$$(LIB_FF_RVT)" \
	  HOLD_MARGIN=$(TOP_INSERT_HOLD_MARGIN) HOLD_BUFFER=$(TOP_HOLD_BUFFER) HOLD_DELAY_SS=$(TOP_HOLD_DELAY_SS) HOLD_DELAY_FF=$(TOP_HOLD_DELAY_FF) \
	  SETUP_COST_SS=$(TOP_SETUP_COST_SS) SLEW_BUFFER=$(TOP_SLEW_BUFFER) NEIGHBOR_HALO=$(TOP_INSERT_NEIGHBOR_HALO) \
	  $$(OPENROAD) -log $(TOP_DIR)/$(1).log flow/eco_insert.tcl
	$$(top_rvt_env) NAME=$(1) RESULTS=$(TOP_DIR) INPUT=$(TOP_DIR)/$(1)_patched.def NETS=$(TOP_DIR)/$(1)_nets.txt TILE_LEF=$(TILE_LEF) \
	  ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	  ROUTED_NETS=$(TOP_DIR)/$(1)_routed_nets.txt OUTPUT=$(TOP_DIR)/$(1)_routed.def SPLICED=$(TOP_DIR)/$(1).def CHECK_HALO=$(TOP_CHECK_HALO) \
	  THREADS=$(TOP_ROUTE_THREADS) bash flow/eco_route_held.sh
	$$(top_rvt_env) TILE_LEF=$(TILE_LEF) INPUT=$(TOP_DIR)/$(1).def ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) OUTPUT=$$@ \
	  $$(OPENROAD) -log $(TOP_DIR)/$(1)_db.log flow/def_to_db.tcl
endef
# Run a second round on the first's routed result
# The first round reroutes the new cells' neighbours, which moves other endpoints by a few ps. In run top-corner-eco it left hold at -1.2 ps and -0.5 ps at FF on two scan inputs of the depth sorter that its plan had read above the margin, and the second round buffered them.
$(eval $(call eco_insert_round,eco_insert,$(TOP_DIR)/eco_swap.odb,eco_plan))
$(eval $(call eco_insert_round,eco_insert2,$(TOP_DIR)/eco_insert.odb,eco_plan2))

# Fill and write the final database, DEF and netlist
$(TOP_DIR)/final.stamp: $(top_finish_input) $(TOP_SDC) flow/libraries.tcl flow/top/libraries_top.tcl flow/setup.tcl flow/finish.tcl FORCE
	@$(stamp) $(KIT) $(LEF_RVT) $(LIB_SS_RVT) $(LIB_FF_RVT)
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/final.stamp
	$(top_env) $(top_tile_env) $(top_route_env) $(top_rvt_env) INPUT=$(top_finish_input) \
	  $(OPENROAD) -log $(TOP_DIR)/finish.log flow/finish.tcl

# Extract and time each corner in a session of its own
$(TOP_DIR)/final_%.stamp: $(TOP_DIR)/final.odb $(TILE_VIEWS)/$(TILE)_%.lib $(TOP_SDC) flow/setup.tcl flow/report.tcl flow/final_timing.tcl FORCE
	@$(stamp) $(top_libs_$*)
.PRECIOUS: $(TOP_DIR)/final_%.stamp
$(TOP_DIR)/final_%.spef: $(TOP_DIR)/final_%.stamp
	$(top_env) INPUT=$(TOP_DIR)/final.odb CORNER=$* LIBS="$(top_libs_$*) $(TILE_VIEWS)/$(TILE)_$*.lib" \
	  $(OPENROAD) -log $(TOP_DIR)/final_$*.log flow/final_timing.tcl

# Stream the GDS with the tile's own layout
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def $(TILE_LEF) $(TILE_DIR)/final.gds flow/gds.py FORCE
	@$(stamp)
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	$(top_rvt_env) DESIGN=$(TOP) INPUT=$(TOP_DIR)/final.def OUTPUT=$@ MACRO_LEFS=$(TILE_LEF) MACRO_GDS=$(TILE_DIR)/final.gds MACRO_COUNT=16 \
	  klayout -b -r flow/gds.py > $(TOP_DIR)/gds.log

# Save a picture of the routed top
$(TOP_DIR)/image.stamp: $(TOP_DIR)/final.odb flow/top/image_top.tcl FORCE
	@$(stamp)
$(TOP_DIR)/final.png: $(TOP_DIR)/image.stamp
	INPUT=$(TOP_DIR)/final.odb OUTPUT=$@ $(OPENROAD_GUI) -log $(TOP_DIR)/final_image.log flow/top/image_top.tcl

# Write the hand-off abstract and one timing model per corner
# The abstract blocks M1 to M6 whole and keeps the shapes of M7 to M9, so that the kept M7 tracks stay open for the image bus.
top_view_env = DESIGN=$(TOP) INPUT=$(TOP_DIR)/final.odb VIEWS=$(TOP_VIEWS) SDC=$(TOP_SDC) BLOCKED_LAYERS="M1 M2 M3 M4 M5 M6" OPEN_LAYERS="M7 M8 M9"
# Each model's clock tree paths are then written again from the measured insertion delays, since write_timing_model leaves out the tiles' own insertion on extracted wires.
$(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_ss.lib &: $(TOP_DIR)/final.odb $(TOP_DIR)/final_ss.spef $(TILE_LIB_SS) $(TOP_SDC) flow/views.tcl flow/top/model_clock_tree.tcl
	$(top_view_env) CORNER=ss LIBS="$(top_libs_ss) $(TILE_LIB_SS)" SPEF=$(TOP_DIR)/final_ss.spef \
	  $(OPENROAD) -log $(TOP_VIEWS)/views_ss.log flow/views.tcl
	$(top_view_env) LIBS="$(top_libs_ss) $(TILE_LIB_SS)" SPEF=$(TOP_DIR)/final_ss.spef MODEL=$(TOP_VIEWS)/$(TOP)_ss.lib \
	  $(OPENROAD) -log $(TOP_VIEWS)/model_clock_tree_ss.log flow/top/model_clock_tree.tcl
$(TOP_VIEWS)/$(TOP)_ff.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final_ff.spef $(TILE_LIB_FF) $(TOP_SDC) flow/views.tcl flow/top/model_clock_tree.tcl
	$(top_view_env) CORNER=ff LIBS="$(top_libs_ff) $(TILE_LIB_FF)" SPEF=$(TOP_DIR)/final_ff.spef \
	  $(OPENROAD) -log $(TOP_VIEWS)/views_ff.log flow/views.tcl
	$(top_view_env) LIBS="$(top_libs_ff) $(TILE_LIB_FF)" SPEF=$(TOP_DIR)/final_ff.spef MODEL=$@ \
	  $(OPENROAD) -log $(TOP_VIEWS)/model_clock_tree_ff.log flow/top/model_clock_tree.tcl
$(TOP_VIEWS)/$(TOP)_tt.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final_ss.spef $(TILE_LIB_TT) $(TOP_SDC) flow/views.tcl flow/top/model_clock_tree.tcl
	$(top_view_env) CORNER=tt LIBS="$(top_libs_tt) $(TILE_LIB_TT)" SPEF=$(TOP_DIR)/final_ss.spef \
	  $(OPENROAD) -log $(TOP_VIEWS)/views_tt.log flow/views.tcl
	$(top_view_env) LIBS="$(top_libs_tt) $(TILE_LIB_TT)" SPEF=$(TOP_DIR)/final_ss.spef MODEL=$@ \
	  $(OPENROAD) -log $(TOP_VIEWS)/model_clock_tree_tt.log flow/top/model_clock_tree.tcl

.PHONY: cts-top route-global-top route-top eco-top eco-swap-top eco-insert-top final-top views-top
cts-top: $(TOP_DIR)/cts.odb
route-global-top: $(TOP_DIR)/route_global.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
eco-swap-top: $(TOP_DIR)/eco_swap.odb
eco-insert-top: $(TOP_DIR)/$(top_last_round).odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.png $(TOP_DIR)/final_ss.spef $(TOP_DIR)/final_ff.spef
views-top: $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_ss.lib $(TOP_VIEWS)/$(TOP)_ff.lib $(TOP_VIEWS)/$(TOP)_tt.lib
