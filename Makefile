# Globeflower-HBS build

# Pin the thread count, since placement results depend on it
NUM_THREADS ?= 4

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

export TMPDIR ?= /tmp
export QT_QPA_PLATFORM = offscreen
export PLATFORM_DIR

YOSYS = yosys -q -l
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
OPENROAD_PYTHON = openroad -python -no_splash -exit -threads $(NUM_THREADS)
OPENROAD_GUI = openroad -no_init -no_splash -exit -gui

# Kit views
# Synthesis maps to LVT at SS. The back end also reads SLVT for timing repair, and FF for hold.
lib_files = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_2*.lib*))
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export SYNTH_LIBERTY = $(call lib_files,LVT,SS)
export LIB_SS = $(call lib_files,LVT,SS) $(call lib_files,SLVT,SS)
export LIB_FF = $(call lib_files,LVT,FF) $(call lib_files,SLVT,FF)
KIT = $(TECH_LEF) $(CELL_LEFS) $(LIB_SS) $(LIB_FF)
# The top's hold swaps also take RVT, which has the LVT footprint and is slower. Only those swaps and the stages after them read it.
LEF_RVT = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
# Name each RVT view by the release that sign-off reads, since the kit also holds a newer FF release of SIMPLE beside its link to it.
rvt_files = $(foreach release,AO_RVT_$(1)_nldm_211120 INVBUF_RVT_$(1)_nldm_220122 OA_RVT_$(1)_nldm_211120 SEQ_RVT_$(1)_nldm_220123 SIMPLE_RVT_$(1)_nldm_211120,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(release).lib*))
LIB_SS_RVT = $(call rvt_files,SS)
LIB_FF_RVT = $(call rvt_files,FF)

# Stage stamps: a stage is redone when the content of its inputs changes
stamp = flow/stamp.sh $@ $(filter-out FORCE,$^) --

.PHONY: all synth-tile floorplan-tile scan-tile place-tile check-tile early-tile clean FORCE
.DELETE_ON_ERROR:

all: place-tile

# ---------------------------------------------------------------------------
# Tile: splat_tile
# ---------------------------------------------------------------------------

TILE = splat_tile
TILE_DIR = $(BUILD)/$(TILE)
TILE_DESIGN = designs/$(TILE).json
TILE_SDC = flow/$(TILE).sdc
TILE_PERIOD = 943
TILE_UTILIZATION = 58
TILE_PLACE_DENSITY = 0.62

# Read the RTL list from the design file, or every RTL file until it exists
TILE_RTL ?= $(if $(wildcard $(TILE_DESIGN)),$(shell jq -r '.files | join(" ")' $(TILE_DESIGN)),$(sort $(wildcard rtl/*.sv)))

tile_env = DESIGN=$(TILE) RESULTS=$(TILE_DIR) SDC=$(TILE_SDC)

synth-tile: $(TILE_DIR)/synth.v
floorplan-tile: $(TILE_DIR)/floorplan.odb
scan-tile: $(TILE_DIR)/floorplan_scan.odb
place-tile: $(TILE_DIR)/place.odb $(TILE_DIR)/place.png
check-tile: $(TILE_DIR)/place.odb
	$(tile_env) $(OPENROAD_PYTHON) flow/check_floorplan.py
early-tile: $(TILE_DIR)/place.odb
	signoff run signoff/$(TILE).toml --early $<

# Synthesize
$(TILE_DIR)/synth.stamp: $(TILE_RTL) flow/synth.tcl FORCE
	@$(stamp) $(SYNTH_LIBERTY) $(TILE_PERIOD)
$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	@mkdir -p $(TILE_DIR)
	$(tile_env) RTL_FILES="$(TILE_RTL)" BLACKBOXES="" CLOCK_PERIOD=$(TILE_PERIOD) \
	  $(YOSYS) $(TILE_DIR)/synth.log -c flow/synth.tcl

# Size the core and place rows, tracks, taps and pins
$(TILE_DIR)/floorplan_pins.stamp: $(TILE_DIR)/synth.v $(TILE_SDC) flow/libraries.tcl flow/setup.tcl flow/tile/floorplan.tcl flow/tile/pins.py FORCE
	@$(stamp) $(KIT) $(TILE_UTILIZATION)
$(TILE_DIR)/floorplan_pins.odb: $(TILE_DIR)/floorplan_pins.stamp
	$(tile_env) UTILIZATION=$(TILE_UTILIZATION) OUTPUT=$(TILE_DIR)/floorplan_rows.odb \
	  $(OPENROAD) -log $(TILE_DIR)/floorplan.log flow/tile/floorplan.tcl
	$(tile_env) INPUT=$(TILE_DIR)/floorplan_rows.odb OUTPUT=$@ \
	  $(OPENROAD_PYTHON) flow/tile/pins.py > $(TILE_DIR)/pins.log

# Swap every flop for its scan twin
$(TILE_DIR)/floorplan_scan.stamp: $(TILE_DIR)/floorplan_pins.odb flow/scan_swap.py FORCE
	@$(stamp)
$(TILE_DIR)/floorplan_scan.odb: $(TILE_DIR)/floorplan_scan.stamp
	$(tile_env) INPUT=$(TILE_DIR)/floorplan_pins.odb OUTPUT=$@ \
	  $(OPENROAD_PYTHON) flow/scan_swap.py > $(TILE_DIR)/scan_swap.log

# Build the power grid
$(TILE_DIR)/floorplan.stamp: $(TILE_DIR)/floorplan_scan.odb flow/tile/pdn.tcl FORCE
	@$(stamp)
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.stamp
	$(tile_env) INPUT=$(TILE_DIR)/floorplan_scan.odb OUTPUT=$@ \
	  $(OPENROAD) -log $(TILE_DIR)/pdn.log flow/tile/pdn.tcl

# Place globally, stitch the scan chains, then repair and legalize
$(TILE_DIR)/place_global.stamp: $(TILE_DIR)/floorplan.odb $(TILE_SDC) flow/libraries.tcl flow/setup.tcl flow/place_global.tcl FORCE
	@$(stamp) $(KIT) $(TILE_PLACE_DENSITY) $(NUM_THREADS)
$(TILE_DIR)/place_global.odb: $(TILE_DIR)/place_global.stamp
	$(tile_env) INPUT=$(TILE_DIR)/floorplan.odb OUTPUT=$@ PLACE_DENSITY=$(TILE_PLACE_DENSITY) \
	  $(OPENROAD) -log $(TILE_DIR)/place_global.log flow/place_global.tcl

$(TILE_DIR)/place_stitch.stamp: $(TILE_DIR)/place_global.odb flow/scan_stitch.py FORCE
	@$(stamp) 4
$(TILE_DIR)/place_stitch.odb: $(TILE_DIR)/place_stitch.stamp
	$(tile_env) INPUT=$(TILE_DIR)/place_global.odb OUTPUT=$@ SCAN_CHAINS=4 \
	  $(OPENROAD_PYTHON) flow/scan_stitch.py > $(TILE_DIR)/scan_stitch.log

$(TILE_DIR)/place.stamp: $(TILE_DIR)/place_stitch.odb $(TILE_SDC) flow/libraries.tcl flow/setup.tcl flow/place_detail.tcl FORCE
	@$(stamp) $(KIT) $(NUM_THREADS)
$(TILE_DIR)/place.odb: $(TILE_DIR)/place.stamp
	$(tile_env) INPUT=$(TILE_DIR)/place_stitch.odb OUTPUT=$@ \
	  $(OPENROAD) -log $(TILE_DIR)/place.log flow/place_detail.tcl

# Save a picture of the placement
$(TILE_DIR)/place.png: $(TILE_DIR)/place.odb flow/image.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD_GUI) -log $(TILE_DIR)/image.log flow/image.tcl

# Clock tree, routing and final views
# Margins are in ps. Detailed routing takes its own thread count, which is kept out of the earlier stages' stamps.
TILE_SETUP_MARGIN = 10
TILE_HOLD_MARGIN = 10
TILE_ECO_SETUP_MARGIN = 0
TILE_ECO_HOLD_MARGIN = 5
TILE_SWAP_SETUP_MARGIN = 5
TILE_ROUTING_LAYERS = M2-M5
TILE_CLOCK_LAYERS = M4-M5
# Reserve routing capacity by layer
# M2 is entered by every cell pin and M5 holds the straps, so they keep the most room.
TILE_LAYER_ADJUSTMENTS = M2 0.50 M3 0.30 M4 0.25 M5 0.30
TILE_ROUTE_ITERATIONS = 64
ROUTE_THREADS ?= 14
TILE_CORNERS = ss ff
corner_libs_ss = $(LIB_SS)
corner_libs_ff = $(LIB_FF)
tile_route_env = LIBRARIES=flow/libraries.tcl ROUTING_LAYERS=$(TILE_ROUTING_LAYERS) CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) LAYER_ADJUSTMENTS="$(TILE_LAYER_ADJUSTMENTS)"

.PHONY: cts-tile route-global-tile route-tile eco-tile eco-swap-tile final-tile
cts-tile: $(TILE_DIR)/cts.odb
route-global-tile: $(TILE_DIR)/route_global.odb $(TILE_DIR)/route_global.png
route-tile: $(TILE_DIR)/route.odb
eco-tile: $(TILE_DIR)/eco.odb
eco-swap-tile: $(TILE_DIR)/eco_swap.odb
final-tile: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds $(TILE_DIR)/final.png $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/final_$(corner).spef)

# Build the clock tree, then repair setup and hold
$(TILE_DIR)/cts.stamp: $(TILE_DIR)/place.odb $(TILE_SDC) flow/libraries.tcl flow/setup.tcl flow/report.tcl flow/repair.tcl flow/cts.tcl FORCE
	@$(stamp) $(KIT) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(NUM_THREADS)
$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.stamp
	$(tile_env) INPUT=$(TILE_DIR)/place.odb OUTPUT=$@ SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  $(OPENROAD) -log $(TILE_DIR)/cts.log flow/cts.tcl

# Route globally, repair on the routed estimate and report congestion
$(TILE_DIR)/route_global.stamp: $(TILE_DIR)/cts.odb $(TILE_SDC) flow/libraries.tcl flow/setup.tcl flow/report.tcl flow/repair.tcl flow/route_global.tcl FORCE
	@$(stamp) $(KIT) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_ROUTING_LAYERS) $(TILE_CLOCK_LAYERS) $(TILE_LAYER_ADJUSTMENTS) $(NUM_THREADS)
$(TILE_DIR)/route_global.odb: $(TILE_DIR)/route_global.stamp
	$(tile_env) $(tile_route_env) INPUT=$(TILE_DIR)/cts.odb OUTPUT=$@ SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  $(OPENROAD) -log $(TILE_DIR)/route_global.log flow/route_global.tcl

# Save a picture of the routing congestion
$(TILE_DIR)/route_global.png: $(TILE_DIR)/route_global.odb flow/congestion_image.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD_GUI) -log $(TILE_DIR)/congestion_image.log flow/congestion_image.tcl

# Route in detail
$(TILE_DIR)/route.stamp: $(TILE_DIR)/route_global.odb $(TILE_SDC) flow/libraries.tcl flow/setup.tcl flow/route_detail.tcl FORCE
	@$(stamp) $(KIT) $(TILE_ROUTE_ITERATIONS) $(TILE_ROUTING_LAYERS) $(TILE_CLOCK_LAYERS) $(ROUTE_THREADS)
$(TILE_DIR)/route.odb: $(TILE_DIR)/route.stamp
	$(tile_env) $(tile_route_env) INPUT=$(TILE_DIR)/route_global.odb OUTPUT=$@ ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(TILE_DIR)/route.log flow/route_detail.tcl

# Repair the last misses on the extracted wires and route the changed nets again
$(TILE_DIR)/eco.stamp: $(TILE_DIR)/route.odb $(TILE_SDC) flow/libraries.tcl flow/setup.tcl flow/report.tcl flow/repair.tcl flow/eco.tcl FORCE
	@$(stamp) $(KIT) $(TILE_ECO_SETUP_MARGIN) $(TILE_ECO_HOLD_MARGIN) $(TILE_ROUTE_ITERATIONS) $(TILE_ROUTING_LAYERS) $(TILE_CLOCK_LAYERS) $(TILE_LAYER_ADJUSTMENTS) $(ROUTE_THREADS)
$(TILE_DIR)/eco.odb: $(TILE_DIR)/eco.stamp
	$(tile_env) $(tile_route_env) INPUT=$(TILE_DIR)/route.odb OUTPUT=$@ ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) \
	  SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(TILE_DIR)/eco.log flow/eco.tcl

# Swap thresholds on the extracted wires, then replay the swaps onto the routed database
# Routing the changed nets again moved setup by about 2.5 ps in run tile-58, which the swaps recover without routing.
$(TILE_DIR)/eco_swap.stamp: $(TILE_DIR)/eco.odb $(TILE_SDC) flow/libraries.tcl flow/setup.tcl flow/report.tcl flow/eco_swap.tcl flow/eco_swap_apply.tcl FORCE
	@$(stamp) $(KIT) $(TILE_SWAP_SETUP_MARGIN) $(NUM_THREADS)
$(TILE_DIR)/eco_swap.odb: $(TILE_DIR)/eco_swap.stamp
	$(tile_env) LIBRARIES=flow/libraries.tcl INPUT=$(TILE_DIR)/eco.odb SWAPS=$(TILE_DIR)/eco_swaps.txt SETUP_MARGIN=$(TILE_SWAP_SETUP_MARGIN) \
	  $(OPENROAD) -log $(TILE_DIR)/eco_swap.log flow/eco_swap.tcl
	$(tile_env) LIBRARIES=flow/libraries.tcl INPUT=$(TILE_DIR)/eco.odb SWAPS=$(TILE_DIR)/eco_swaps.txt OUTPUT=$@ \
	  $(OPENROAD) -log $(TILE_DIR)/eco_swap_apply.log flow/eco_swap_apply.tcl

# Fill and write the final database, DEF and netlist
$(TILE_DIR)/final.stamp: $(TILE_DIR)/eco_swap.odb $(TILE_SDC) flow/libraries.tcl flow/setup.tcl flow/finish.tcl FORCE
	@$(stamp) $(KIT)
$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v &: $(TILE_DIR)/final.stamp
	$(tile_env) $(tile_route_env) INPUT=$(TILE_DIR)/eco_swap.odb \
	  $(OPENROAD) -log $(TILE_DIR)/finish.log flow/finish.tcl

# Extract and time each corner in a session of its own
$(TILE_DIR)/final_%.stamp: $(TILE_DIR)/final.odb $(TILE_SDC) flow/setup.tcl flow/report.tcl flow/final_timing.tcl FORCE
	@$(stamp) $(corner_libs_$*)
.PRECIOUS: $(TILE_DIR)/final_%.stamp
$(TILE_DIR)/final_%.spef: $(TILE_DIR)/final_%.stamp
	$(tile_env) INPUT=$(TILE_DIR)/final.odb CORNER=$* LIBS="$(corner_libs_$*)" \
	  $(OPENROAD) -log $(TILE_DIR)/final_$*.log flow/final_timing.tcl

# Stream the GDS with the kit's layer map and cell layouts
# The GDS carries its streaming date, so it is streamed again only when its inputs' content changes, never on a newer script date alone. A new GDS voids the tile's sign-off run, on which the top's levels check relies.
$(TILE_DIR)/gds.stamp: $(TILE_DIR)/final.def flow/gds.py FORCE
	@$(stamp)
$(TILE_DIR)/final.gds: $(TILE_DIR)/gds.stamp
	DESIGN=$(TILE) INPUT=$(TILE_DIR)/final.def OUTPUT=$@ klayout -b -r flow/gds.py > $(TILE_DIR)/gds.log

# Save a picture of the routed tile
$(TILE_DIR)/image.stamp: $(TILE_DIR)/final.odb flow/image.tcl FORCE
	@$(stamp)
$(TILE_DIR)/final.png: $(TILE_DIR)/image.stamp
	INPUT=$(TILE_DIR)/final.odb OUTPUT=$@ $(OPENROAD_GUI) -log $(TILE_DIR)/final_image.log flow/image.tcl

# ---------------------------------------------------------------------------
# Top and continuous integration
# ---------------------------------------------------------------------------

include flow/top.mk
include flow/ci.mk
include flow/checks_timing.mk
include flow/checks_scan.mk
include flow/signoff.mk
include flow/views.mk

# Run the project's own checks on the final views
.PHONY: checks checks-selftest
checks: checks-timing checks-scan checks-views
checks-selftest: checks-selftest-timing checks-selftest-scan checks-selftest-views

# Copy the final pictures into the documents at 600 pixels
.PHONY: images
images: $(TILE_DIR)/final.png $(TOP_DIR)/final.png
	convert $(TILE_DIR)/final.png -resize 600x600 -colors 128 doc/images/tile_final.png
	convert $(TOP_DIR)/final.png -resize 600x600 -colors 128 doc/images/top_final.png

# ---------------------------------------------------------------------------

clean:
	rm -rf $(TILE_DIR) $(TOP_DIR)
