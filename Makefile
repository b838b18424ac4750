# ===========================================================================
# Makefile   Orbit-DAS build, flow and sign-off targets
# ===========================================================================
SHELL      := /bin/bash
ROOT       := $(CURDIR)
BUILD      := build
NUM_CORES  ?= 4
PYTHON     ?= python3

export NUM_CORES

.PHONY: all cases bench ci early signoff signoff-lane signoff-top handoff clean

all: bench

# ---------------------------------------------------------------------------
# Reference model and test cases
# ---------------------------------------------------------------------------
cases:
	$(PYTHON) model/das_model.py --selftest
	$(PYTHON) model/gen_cases.py

# ---------------------------------------------------------------------------
# Benches through the sign-off command
# ---------------------------------------------------------------------------
bench:
	signoff run signoff/das_lane.toml --only lock,design,bench
	signoff run signoff/orbit_das.toml --only lock,design,bench

# ---------------------------------------------------------------------------
# Physical flow, one fragment per level
# ---------------------------------------------------------------------------
-include flow/das_lane/rules.mk
-include flow/orbit_das/rules.mk
-include scripts/rules.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	.ci/run

# ---------------------------------------------------------------------------
# Hand-off views of both levels
# ---------------------------------------------------------------------------
HANDOFF := $(BUILD)/handoff

handoff: lane-route lane-views top-gds top-hold
	mkdir -p $(HANDOFF)/das_lane $(HANDOFF)/orbit_das
	cp $(BUILD)/das_lane/6_final.gds $(BUILD)/das_lane/6_final.v $(BUILD)/das_lane/6_final.spef $(HANDOFF)/das_lane/
	cp $(BUILD)/das_lane/views/das_lane.lef $(BUILD)/das_lane/views/das_lane_*.lib $(HANDOFF)/das_lane/
	cp constraints/das_lane.func.sdc constraints/das_lane.shift.sdc $(HANDOFF)/das_lane/
	cp $(BUILD)/das_lane/reports/6_final.hold_cells.rpt $(HANDOFF)/das_lane/hold_cells.rpt
	cp $(BUILD)/orbit_das/6_final.gds $(BUILD)/orbit_das/6_final.v $(BUILD)/orbit_das/6_final.spef $(HANDOFF)/orbit_das/
	cp constraints/orbit_das.func.sdc constraints/orbit_das.shift.sdc $(HANDOFF)/orbit_das/
	cp $(BUILD)/orbit_das/reports/6_final.hold_cells.rpt $(HANDOFF)/orbit_das/hold_cells.rpt

# ---------------------------------------------------------------------------
# Sign-off of every level, lane first, and the project's own checks
# ---------------------------------------------------------------------------
signoff-lane: lane-route lane-views
	signoff run signoff/das_lane.toml

signoff-top: signoff-lane top-gds
	signoff run signoff/orbit_das.toml

signoff: signoff-top top-trees top-hold check-scan-lane check-scan-top check-scan-enable check-four-state check-flat-timing check-antenna-top

clean:
	rm -rf $(BUILD)/*
