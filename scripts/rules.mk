# ===========================================================================
# rules.mk   Scan, four-state, flat timing and antenna check targets
# ===========================================================================

CHECK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD   ?= $(CHECK_ROOT)/build/checks
CHECK_THREADS ?= 2
CHECK_MODES   := func shift
CHECK_CORNERS := slow typ fast

# The final netlist of each level is checked unless a stage or a netlist is
# named: CI, which stops early, sets CHECK_LANE_STAGE=4_place and
# CHECK_TOP_STAGE=1_synth, and the ECO checks name their own netlist and
# GDS. Each check has the files that it reads as prerequisites, so that
# under make -j it waits for them.
CHECK_LANE_STAGE   ?= 6_final
CHECK_TOP_STAGE    ?= 6_final
CHECK_LANE_NETLIST ?= $(LANE_BUILD)/$(CHECK_LANE_STAGE).v
CHECK_TOP_NETLIST  ?= $(TOP_BUILD)/$(CHECK_TOP_STAGE).v
CHECK_TOP_GDS      ?= $(TOP_BUILD)/6_final.gds

CHECK_FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-flat-$(mode)-$(corner)))

.PHONY: check-scan-lane check-scan-top check-scan-enable check-four-state check-four-state-lane check-four-state-top
.PHONY: check-flat-timing $(CHECK_FLAT_RUNS) check-antenna-top

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
check-scan-lane: $(CHECK_LANE_NETLIST)
	@echo "lane netlist $(CHECK_LANE_NETLIST)"
	python3 $(CHECK_ROOT)/scripts/scan_shift.py lane $(CHECK_LANE_NETLIST) --work $(CHECK_BUILD)

check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@echo "top netlist $(CHECK_TOP_NETLIST), lane netlist $(CHECK_LANE_NETLIST)"
	python3 $(CHECK_ROOT)/scripts/scan_shift.py top $(CHECK_TOP_NETLIST) \
	    --lane-netlist $(CHECK_LANE_NETLIST) --work $(CHECK_BUILD)

# Scan enables of both levels held low in functional mode
check-scan-enable: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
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
# parasitics/CORNER.spef. Both must come from the same chip run. These
# sessions run after the sign-off of both levels: make signoff-release-1.0
# and the ECO checks start them from their recipes.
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
check-antenna-top: $(CHECK_TOP_GDS)
	python3 $(CHECK_ROOT)/scripts/antenna_strict.py $(CHECK_TOP_GDS) orbit_das \
	    --work $(CHECK_BUILD)/antenna_strict --threads $(CHECK_THREADS)
