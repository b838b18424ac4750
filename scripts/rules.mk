# ===========================================================================
# rules.mk   Scan, four-state, flat timing and antenna check targets
# ===========================================================================

CHECK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD   ?= $(CHECK_ROOT)/build/checks
CHECK_THREADS ?= 2
CHECK_MODES   := func shift
CHECK_CORNERS := slow typ fast

# The newest netlist of each level is taken unless one is named.
CHECK_LANE_NETLIST ?= $(firstword $(wildcard $(CHECK_ROOT)/build/das_lane/6_final.v) $(CHECK_ROOT)/build/das_lane/4_place.v)
CHECK_TOP_NETLIST  ?= $(firstword $(wildcard $(CHECK_ROOT)/build/orbit_das/6_final.v) $(CHECK_ROOT)/build/orbit_das/1_synth.v)
CHECK_TOP_GDS      ?= $(CHECK_ROOT)/build/orbit_das/6_final.gds

CHECK_FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-flat-$(mode)-$(corner)))

.PHONY: check-scan-lane check-scan-top check-scan-enable check-four-state check-four-state-lane check-four-state-top
.PHONY: check-flat-timing $(CHECK_FLAT_RUNS) check-antenna-top

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
check-scan-lane:
	@echo "lane netlist $(CHECK_LANE_NETLIST)"
	python3 $(CHECK_ROOT)/scripts/scan_shift.py lane $(CHECK_LANE_NETLIST) --work $(CHECK_BUILD)

check-scan-top:
	@echo "top netlist $(CHECK_TOP_NETLIST), lane netlist $(CHECK_LANE_NETLIST)"
	python3 $(CHECK_ROOT)/scripts/scan_shift.py top $(CHECK_TOP_NETLIST) \
	    --lane-netlist $(CHECK_LANE_NETLIST) --work $(CHECK_BUILD)

# Scan enables of both levels held low in functional mode
check-scan-enable:
	@echo "top netlist $(CHECK_TOP_NETLIST), lane netlist $(CHECK_LANE_NETLIST)"
	python3 $(CHECK_ROOT)/scripts/scan_enable_proof.py --lane-netlist $(CHECK_LANE_NETLIST) \
	    --top-netlist $(CHECK_TOP_NETLIST)

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------
check-four-state: check-four-state-lane check-four-state-top

check-four-state-lane:
	CHECK_BUILD=$(CHECK_BUILD) $(CHECK_ROOT)/scripts/four_state.sh lane

check-four-state-top:
	CHECK_BUILD=$(CHECK_BUILD) $(CHECK_ROOT)/scripts/four_state.sh top

# ---------------------------------------------------------------------------
# Flat timing, one session a mode and corner
# ---------------------------------------------------------------------------
# Sign-off output of each level, which holds layout/final.v and
# parasitics/CORNER.spef. Both must come from the same chip run.
CHECK_FLAT_LANE ?= $(CHECK_ROOT)/build/signoff/das_lane
CHECK_FLAT_TOP  ?= $(CHECK_ROOT)/build/signoff/orbit_das

# Every session runs, so that one failing mode or corner hides no other.
check-flat-timing:
	@$(MAKE) --no-print-directory -C $(CHECK_ROOT) -k $(CHECK_FLAT_RUNS)

$(CHECK_FLAT_RUNS): check-flat-%:
	@mkdir -p $(CHECK_BUILD)/flat_timing
	@cd $(CHECK_ROOT) && \
	    FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	    FLAT_LANE_DIR=$(CHECK_FLAT_LANE) FLAT_TOP_DIR=$(CHECK_FLAT_TOP) \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    > $(CHECK_BUILD)/flat_timing/$*.log 2>&1; \
	    status=$$?; \
	    grep -E '^(FIGURE|NOTE|ERROR|CHECK)' $(CHECK_BUILD)/flat_timing/$*.log; \
	    [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(CHECK_BUILD)/flat_timing/$*.log

# ---------------------------------------------------------------------------
# Antennas with diode cells as the only protection
# ---------------------------------------------------------------------------
# The chip's GDS holds the lanes', so one run covers both levels.
check-antenna-top:
	python3 $(CHECK_ROOT)/scripts/antenna_strict.py $(CHECK_TOP_GDS) orbit_das \
	    --work $(CHECK_BUILD)/antenna_strict --threads $(CHECK_THREADS)
