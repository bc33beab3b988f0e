# Sign-off of both levels
#
# Builds both levels to GDS, runs the sign-off command on the tile and then
# on the top, and runs the project's own checks. Each step keeps going after
# a failure, so that one run lists every miss; the target fails at the end if
# any step failed. Give RECORD=--record to renew runs/signoff.csv.

SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_STATUS = $(BUILD)/signoff_status
RECORD ?=

.PHONY: signoff signoff-tile signoff-top signoff-checks

signoff: signoff-tile signoff-top signoff-checks
	@failed=$$(grep -L '^0$$' $(SIGNOFF_STATUS)/*.rc); \
	for rc in $(SIGNOFF_STATUS)/*.rc; do echo "signoff: $$(basename $$rc .rc) exit $$(cat $$rc)"; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps: $$failed"; exit 1; fi; \
	echo "signoff: every step passed or is listed open"

# Sign off the tile whole, first
signoff-tile: final-tile
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/$(TILE).toml -j $(SIGNOFF_JOBS) $(RECORD); echo $$? > $(SIGNOFF_STATUS)/$(TILE).rc

# Sign off the top on the tile's views
signoff-top: signoff-tile final-top views-top tile-views
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(RECORD); echo $$? > $(SIGNOFF_STATUS)/$(TOP).rc

# Run the project's own checks
# The view checks read the hand-off folder, so it is written first. The run of commit 8ded109 wrote them later and checked the last run's SDCs.
signoff-checks: final-tile final-top views
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -k checks; echo $$? > $(SIGNOFF_STATUS)/checks.rc
