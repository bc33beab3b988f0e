# Layout and timing checks of the project's own
#
# Flat timing and skew across the hierarchy, the fixed latencies, the tile
# position ties, the SLVT share, tile utilization, channels and the M7
# keep-out, each judged on the final views as they stand. These targets
# build nothing, so a missing view fails its check. Reports go to
# $(BUILD)/checks.

CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS = 4
STA = sta -no_splash -exit -threads $(CHECK_THREADS)

# Register stages of the fixed latencies
# A pass lands in the operand registers two stages after the issue register, and a conflict checked in cycle h suppresses edge h+3.
BROADCAST_STAGES = 2
STALL_CYCLES = 3

# Run a check, keep its output as the report and pass on its status
run_check = mkdir -p $(CHECKS_DIR) && ( $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status )

flat_env = TOP_NETLIST=$(TOP_DIR)/final.v TILE_NETLIST=$(TILE_DIR)/final.v SDC=$(TOP_SDC) REPORTS=$(CHECKS_DIR)

.PHONY: checks-timing checks-flat-ss checks-flat-ff checks-latency checks-latency-ss checks-latency-ff checks-tile-position \
  checks-slvt checks-layout checks-selftest-timing

checks-timing: checks-flat-ss checks-flat-ff checks-latency checks-tile-position checks-slvt checks-layout

# Time the flat design, one corner a session
checks-flat-ss:
	$(call run_check,$(flat_env) CORNER=ss LIBS="$(top_libs_ss)" TOP_SPEF=$(TOP_DIR)/final_ss.spef TILE_SPEF=$(TILE_DIR)/final_ss.spef \
	  $(STA) checks/flat_timing.tcl,$(CHECKS_DIR)/flat_timing_ss.log)
checks-flat-ff:
	$(call run_check,$(flat_env) CORNER=ff LIBS="$(top_libs_ff)" TOP_SPEF=$(TOP_DIR)/final_ff.spef TILE_SPEF=$(TILE_DIR)/final_ff.spef \
	  $(STA) checks/flat_timing.tcl,$(CHECKS_DIR)/flat_timing_ff.log)

# Count the register stages of the broadcast and the stall, and time each stage at both corners
latency_env = $(flat_env) BROADCAST_STAGES=$(BROADCAST_STAGES) STALL_CYCLES=$(STALL_CYCLES)
checks-latency: checks-latency-ss checks-latency-ff
checks-latency-ss:
	$(call run_check,$(latency_env) CORNER=ss LIBS="$(top_libs_ss)" TOP_SPEF=$(TOP_DIR)/final_ss.spef TILE_SPEF=$(TILE_DIR)/final_ss.spef \
	  $(STA) checks/latency.tcl,$(CHECKS_DIR)/latency_ss.log)
checks-latency-ff:
	$(call run_check,$(latency_env) CORNER=ff LIBS="$(top_libs_ff)" TOP_SPEF=$(TOP_DIR)/final_ff.spef TILE_SPEF=$(TILE_DIR)/final_ff.spef \
	  $(STA) checks/latency.tcl,$(CHECKS_DIR)/latency_ff.log)

# Check that every tile's position pins are tied to its own row and column
checks-tile-position:
	$(call run_check,TOP_NETLIST=$(TOP_DIR)/final.v TILE_NETLIST=$(TILE_DIR)/final.v REPORTS=$(CHECKS_DIR) LIBS="$(top_libs_ss)" \
	  $(STA) checks/tile_position.tcl,$(CHECKS_DIR)/tile_position.log)

# Count the SLVT cells of each level
checks-slvt:
	@status=0; \
	$(call run_check,INPUT=$(TILE_DIR)/final.odb REPORT=$(CHECKS_DIR)/slvt_$(TILE).txt \
	  $(OPENROAD_PYTHON) checks/slvt_share.py,$(CHECKS_DIR)/slvt_$(TILE).log) || status=1; \
	$(call run_check,INPUT=$(TOP_DIR)/final.odb REPORT=$(CHECKS_DIR)/slvt_$(TOP).txt \
	  $(OPENROAD_PYTHON) checks/slvt_share.py,$(CHECKS_DIR)/slvt_$(TOP).log) || status=1; \
	exit $$status

# Check the finished floorplans, the tile's utilization, the channels and the M7 keep-out
checks-layout:
	@status=0; \
	$(call run_check,$(tile_env) STAGE=final INPUT=$(TILE_DIR)/final.odb \
	  $(OPENROAD_PYTHON) flow/check_floorplan.py,$(CHECKS_DIR)/floorplan_$(TILE).txt) || status=1; \
	$(call run_check,$(top_env) STAGE=final INPUT=$(TOP_DIR)/final.odb SPINE_UTILIZATION=$(TOP_SPINE_UTILIZATION) \
	  $(OPENROAD_PYTHON) flow/top/check_floorplan_top.py,$(CHECKS_DIR)/floorplan_$(TOP).txt) || status=1; \
	exit $$status

# Show that every check fails on a faulty input
checks-selftest-timing:
	SELFTEST_DIR=$(CHECKS_DIR)/selftest_timing TILE_DIR=$(TILE_DIR) TOP_DIR=$(TOP_DIR) TILE_VIEWS=$(TILE_VIEWS) TOP_SDC=$(TOP_SDC) \
	  LIB_SS="$(top_libs_ss)" LIB_FF="$(top_libs_ff)" OPENROAD="$(OPENROAD)" OPENROAD_PYTHON="$(OPENROAD_PYTHON)" STA="$(STA)" \
	  BROADCAST_STAGES=$(BROADCAST_STAGES) STALL_CYCLES=$(STALL_CYCLES) SPINE_UTILIZATION=$(TOP_SPINE_UTILIZATION) \
	  bash checks/selftest_timing.sh
