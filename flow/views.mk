# Hand-off views and their checks
#
# The rules here write only the stand-alone SDCs, the copies and the
# manifest, and take every other view from the flow's own targets.

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss ff
MODEL_CORNERS = ss tt ff
VIEWS_CHECKS_DIR = $(BUILD)/checks/views
VIEWS_STA = sta -no_splash -exit -threads $(NUM_THREADS)
# Slack tolerances in ps
STANDALONE_SDC_TOLERANCE = 1
LIBERTY_MODEL_TOLERANCE = 3
# The shift budget of scan_en, 30% of the 10 ns shift period
SCAN_ENABLE_BUDGET = 3000

# Run a check, keep its output as the report and pass on its status
run_view_check = mkdir -p $(VIEWS_CHECKS_DIR) && ( $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status )

# Libraries of each level at one corner
tile_handoff_libs = $(corner_libs_$(1))
top_handoff_libs = $(top_libs_$(1)) $(TILE_VIEWS)/$(TILE)_$(1).lib
corner_libs_tt = $(LIB_TT)

.PHONY: views views-sdc checks-views checks-views-abstract checks-views-liberty checks-views-sdc checks-selftest-views

views: $(HANDOFF_DIR)/MANIFEST

# Write one stand-alone SDC per mode and corner, and check it in a fresh run of the timer
# $(1) level, $(2) its folder, $(3) its SDC, $(4) mode, $(5) corner, $(6) libraries
define standalone_sdc
$(2)/handoff/$(1)_$(4)_$(5).sdc: $(2)/final.odb $(2)/final.v $(2)/final_$(5).spef $(3) $(6) flow/handoff_sdc.tcl checks/standalone_sdc.tcl
	@mkdir -p $(2)/handoff
	DESIGN=$(1) MODE=$(4) CORNER=$(5) INPUT=$(2)/final.odb SPEF=$(2)/final_$(5).spef SDC=$(3) LIBS="$(6)" OUTPUT=$$@ \
	  $$(OPENROAD) -log $(2)/handoff/$(1)_$(4)_$(5).log flow/handoff_sdc.tcl
	DESIGN=$(1) SDC=$$@ RECORD=$$@.slack NETLIST=$(2)/final.v SPEF=$(2)/final_$(5).spef LIBS="$(6)" \
	  TOLERANCE=$(STANDALONE_SDC_TOLERANCE) $$(VIEWS_STA) checks/standalone_sdc.tcl > $$@.check.log 2>&1 \
	  || { cat $$@.check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $$@.check.log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call standalone_sdc,$(TILE),$(TILE_DIR),$(TILE_SDC),$(mode),$(corner),$(call tile_handoff_libs,$(corner))))\
  $(eval $(call standalone_sdc,$(TOP),$(TOP_DIR),$(TOP_SDC),$(mode),$(corner),$(call top_handoff_libs,$(corner))))))

# Report the timing of scan_en in mode shift, one corner a session
# $(1) level, $(2) its folder, $(3) its SDC, $(4) corner, $(5) libraries
define scan_enable_report
$(2)/handoff/$(1)_scan_enable_$(4).rpt: $(2)/final.odb $(2)/final_$(4).spef $(3) $(5) flow/scan_enable.tcl
	@mkdir -p $(2)/handoff
	INPUT=$(2)/final.odb SPEF=$(2)/final_$(4).spef SDC=$(3) CORNER=$(4) LIBS="$(5)" BUDGET=$(SCAN_ENABLE_BUDGET) OUTPUT=$$@.partial \
	  $$(OPENROAD) -log $(2)/handoff/$(1)_scan_enable_$(4).log flow/scan_enable.tcl
	@mv $$@.partial $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call scan_enable_report,$(TILE),$(TILE_DIR),$(TILE_SDC),$(corner),$(call tile_handoff_libs,$(corner))))\
  $(eval $(call scan_enable_report,$(TOP),$(TOP_DIR),$(TOP_SDC),$(corner),$(call top_handoff_libs,$(corner)))))

tile_handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TILE_DIR)/handoff/$(TILE)_$(mode)_$(corner).sdc))
top_handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/handoff/$(TOP)_$(mode)_$(corner).sdc))
views-sdc: $(tile_handoff_sdcs) $(top_handoff_sdcs)

# Name each hand-off file after its source
# $(1) level, $(2) its folder, $(3) its views folder, $(4) its stand-alone SDCs
handoff_sources = $(2)/final.gds $(3)/$(1).lef $(foreach corner,$(MODEL_CORNERS),$(3)/$(1)_$(corner).lib) \
  $(2)/final.v $(foreach corner,$(HANDOFF_CORNERS),$(2)/final_$(corner).spef) $(4)
handoff_name = $(patsubst final.%,$(1).%,$(patsubst final_%,$(1)_%,$(notdir $(2))))
tile_scan_enable_reports = $(foreach corner,$(HANDOFF_CORNERS),$(TILE_DIR)/handoff/$(TILE)_scan_enable_$(corner).rpt)
top_scan_enable_reports = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/handoff/$(TOP)_scan_enable_$(corner).rpt)
tile_handoff_sources = $(call handoff_sources,$(TILE),$(TILE_DIR),$(TILE_VIEWS),$(tile_handoff_sdcs) $(tile_scan_enable_reports))
top_handoff_sources = $(call handoff_sources,$(TOP),$(TOP_DIR),$(TOP_VIEWS),$(top_handoff_sdcs) $(top_scan_enable_reports))
tile_handoff_files = $(foreach file,$(tile_handoff_sources),$(HANDOFF_DIR)/$(TILE)/$(call handoff_name,$(TILE),$(file)))
top_handoff_files = $(foreach file,$(top_handoff_sources),$(HANDOFF_DIR)/$(TOP)/$(call handoff_name,$(TOP),$(file)))

# Copy each view into the hand-off folder
# $(1) level, $(2) source
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(call handoff_name,$(1),$(2)): $(2)
	@mkdir -p $$(dir $$@)
	@test -s $$< || { echo "views: $$< is missing or empty"; exit 1; }
	cp $$< $$@
endef
$(foreach file,$(tile_handoff_sources),$(eval $(call handoff_copy,$(TILE),$(file))))
$(foreach file,$(top_handoff_sources),$(eval $(call handoff_copy,$(TOP),$(file))))

# Write the manifest with each file's size and SHA-256
$(HANDOFF_DIR)/MANIFEST: $(tile_handoff_files) $(top_handoff_files)
	@missing=0; \
	for file in $^; do \
	  test -s $$file || { echo "views: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@{ echo "# Hand-off views of $(TOP) and $(TILE), written by make views"; \
	  echo "# sha256 bytes file"; \
	  cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$^); do \
	    printf '%s %d %s\n' "$$(sha256sum < $$file | cut -d' ' -f1)" "$$(stat -c %s $$file)" "$$file"; \
	  done; } > $@.partial
	@mv $@.partial $@
	@echo "views: $(words $^) files in $(HANDOFF_DIR), listed in $@"

# Check every view against its source
checks-views: checks-views-abstract checks-views-liberty checks-views-sdc

# Check the abstracts against the final databases
checks-views-abstract:
	@status=0; \
	$(call run_view_check,INPUT=$(TILE_DIR)/final.odb DEF=$(TILE_DIR)/final.def LEF=$(TILE_LEF) BLOCKED_LAYERS="M1 M2 M3 M4 M5" \
	  $(OPENROAD_PYTHON) checks/abstract_lef.py,$(VIEWS_CHECKS_DIR)/abstract_$(TILE).log) || status=1; \
	$(call run_view_check,INPUT=$(TOP_DIR)/final.odb DEF=$(TOP_DIR)/final.def LEF=$(TOP_VIEWS)/$(TOP).lef BLOCKED_LAYERS="M1 M2 M3 M4 M5 M6" OPEN_LAYERS="M7 M8 M9" \
	  $(OPENROAD_PYTHON) checks/abstract_lef.py,$(VIEWS_CHECKS_DIR)/abstract_$(TOP).log) || status=1; \
	exit $$status

# Check each timing model against a timing run of its level at that corner
# The typical models are written on the slow parasitics, so their run reads those too.
model_spef = $(if $(filter tt,$(1)),ss,$(1))
# $(1) level, $(2) its folder, $(3) its views folder, $(4) corner, $(5) libraries
liberty_check = $(call run_view_check,{ DESIGN=$(1) CORNER=$(4) NETLIST=$(2)/final.v SPEF=$(2)/final_$(call model_spef,$(4)).spef \
  SDC=$(2)/handoff/$(1)_func_$(call model_spef,$(4)).sdc LIBS="$(5)" MEASURED=$(VIEWS_CHECKS_DIR)/liberty_$(1)_$(4).txt \
  $(VIEWS_STA) checks/liberty_model.tcl && python3 checks/liberty_model.py --model $(3)/$(1)_$(4).lib \
  --measured $(VIEWS_CHECKS_DIR)/liberty_$(1)_$(4).txt --tolerance $(LIBERTY_MODEL_TOLERANCE); },$(VIEWS_CHECKS_DIR)/liberty_$(1)_$(4).log)

checks-views-liberty:
	@status=0; \
	$(foreach corner,$(MODEL_CORNERS),$(call liberty_check,$(TILE),$(TILE_DIR),$(TILE_VIEWS),$(corner),$(call tile_handoff_libs,$(corner))) || status=1;) \
	$(foreach corner,$(MODEL_CORNERS),$(call liberty_check,$(TOP),$(TOP_DIR),$(TOP_VIEWS),$(corner),$(call top_handoff_libs,$(corner))) || status=1;) \
	exit $$status

# Check the stand-alone SDCs again, as written
sdc_corner = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
# $(1) level, $(2) its folder, $(3) stand-alone SDC, $(4) libraries
sdc_check = $(call run_view_check,DESIGN=$(1) SDC=$(3) RECORD=$(3).slack NETLIST=$(2)/final.v SPEF=$(2)/final_$(call sdc_corner,$(3)).spef \
  LIBS="$(4)" TOLERANCE=$(STANDALONE_SDC_TOLERANCE) $(VIEWS_STA) checks/standalone_sdc.tcl,$(VIEWS_CHECKS_DIR)/$(basename $(notdir $(3))).log)

checks-views-sdc:
	@status=0; \
	$(foreach sdc,$(tile_handoff_sdcs),$(call sdc_check,$(TILE),$(TILE_DIR),$(sdc),$(call tile_handoff_libs,$(call sdc_corner,$(sdc)))) || status=1;) \
	$(foreach sdc,$(top_handoff_sdcs),$(call sdc_check,$(TOP),$(TOP_DIR),$(sdc),$(call top_handoff_libs,$(call sdc_corner,$(sdc)))) || status=1;) \
	exit $$status

# Plant one fault in each view and require its check to fail
checks-selftest-views:
	SELFTEST_DIR=$(VIEWS_CHECKS_DIR)/selftest TILE=$(TILE) TILE_DIR=$(TILE_DIR) TILE_LEF=$(TILE_LEF) TILE_VIEWS=$(TILE_VIEWS) \
	  LIBS="$(call tile_handoff_libs,ss)" OPENROAD_PYTHON="$(OPENROAD_PYTHON)" STA="$(VIEWS_STA)" \
	  STANDALONE_SDC_TOLERANCE=$(STANDALONE_SDC_TOLERANCE) LIBERTY_MODEL_TOLERANCE=$(LIBERTY_MODEL_TOLERANCE) \
	  bash checks/views_selftest.sh
