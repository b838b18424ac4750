# ===========================================================================
# Makefile   Orbit-DAS build, flow and sign-off targets
# ===========================================================================
SHELL      := /bin/bash
ROOT       := $(CURDIR)
BUILD      := build
PYTHON     ?= python3

# Threads of the lane stages, of the chip and ECO stages, and of every other
# tool that make starts. The runs of record were built at 8, and a run
# repeats exactly at the thread count that it was made with.
NUM_CORES  ?= 8
LANE_CORES ?= 8
TOP_CORES  ?= 8

export NUM_CORES

# One sign-off run at a time: a run with --record rewrites
# runs/signoff.csv, and the run of every chip reads the lane's sign-off
# folder.
SIGNOFF_RUN = mkdir -p $(BUILD) && flock $(BUILD)/signoff.lock signoff run

.PHONY: all cases bench ci early signoff signoff-lane signoff-top signoff-release-1.0 signoff-release-1.1 handoff clean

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
-include eco/rules.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	.ci/run

# ---------------------------------------------------------------------------
# Hand-off views of both levels
# ---------------------------------------------------------------------------
# Taken from a finished build after make signoff and signoff run --release.
# The final files are checked here rather than named as prerequisites,
# because their rules would run the flow again. The folder is assembled
# under another name, so a failed run leaves no hand-off behind.
HANDOFF         := $(BUILD)/handoff
HANDOFF_PART    := $(BUILD)/handoff.part
HANDOFF_LOGS    := $(BUILD)/checks/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS  := das_lane orbit_das
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS   := $(addprefix $(BUILD)/das_lane/views/,das_lane.lef das_lane_slow.lib das_lane_typ.lib das_lane_fast.lib)

# The chip's views come from the database of its latest ECO, whose build
# and sign-off folders carry the ECO's name.
HANDOFF_CHIP_RUN ?= orbit_das_eco2
handoff_run = $(if $(filter orbit_das,$(1)),$(HANDOFF_CHIP_RUN),$(1))

# LEVEL:FILE, each file no older than the level's 6_final.odb
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(foreach run,$(call handoff_run,$(level)),\
                   $(addprefix $(run):$(BUILD)/$(run)/,6_final.gds 6_final.v reports/6_final.hold_cells.rpt) \
                   $(run):$(BUILD)/signoff/$(run)/report.json \
                   $(foreach corner,$(HANDOFF_CORNERS),$(run):$(BUILD)/signoff/$(run)/parasitics/$(corner).spef))) \
                 $(addprefix das_lane:,$(HANDOFF_VIEWS))

# The SDC of each mode is written from the final database with the sign-off
# parasitics, then read back in plain sta with only the kit Liberty and the
# final netlist.
HANDOFF_ENV = LANE_BUILD=$(ROOT)/$(BUILD)/das_lane TOP_BUILD=$(ROOT)/$(BUILD)/$(HANDOFF_CHIP_RUN) \
              LANE_LEF=$(ROOT)/$(BUILD)/das_lane/views/das_lane.lef \
              LANE_LIB=$(ROOT)/$(BUILD)/das_lane/views/das_lane_slow.lib LANE_TYP_LIB= LANE_FAST_LIB=

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_PART) $(HANDOFF_LOGS)
	@for input in $(HANDOFF_INPUTS); do \
	    level=$${input%%:*}; file=$${input#*:}; database=$(BUILD)/$$level/6_final.odb; \
	    test -f $$database || { echo "handoff: $$database is missing, run make signoff first"; exit 1; }; \
	    test -f $$file || { echo "handoff: $$file is missing, run make signoff first"; exit 1; }; \
	    test ! $$file -ot $$database || { echo "handoff: $$file is older than $$database"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_PART)/das_lane $(HANDOFF_PART)/orbit_das $(HANDOFF_LOGS)

	cp $(BUILD)/das_lane/6_final.gds $(HANDOFF_PART)/das_lane/das_lane.gds
	cp $(BUILD)/das_lane/6_final.v $(HANDOFF_PART)/das_lane/das_lane.v
	cp $(HANDOFF_VIEWS) $(HANDOFF_PART)/das_lane/
	cp $(BUILD)/$(HANDOFF_CHIP_RUN)/6_final.gds $(HANDOFF_PART)/orbit_das/orbit_das.gds
	cp $(BUILD)/$(HANDOFF_CHIP_RUN)/6_final.v $(HANDOFF_PART)/orbit_das/orbit_das.v
	cp $(BUILD)/das_lane/6_final.v $(HANDOFF_PART)/orbit_das/das_lane.v
	for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_CORNERS); do \
	    run=$$level; [ $$level = orbit_das ] && run=$(HANDOFF_CHIP_RUN); \
	    cp $(BUILD)/signoff/$$run/parasitics/$$corner.spef $(HANDOFF_PART)/$$level/$${level}_$$corner.spef || exit 1; \
	done; done

	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	    run=$$level; [ $$level = orbit_das ] && run=$(HANDOFF_CHIP_RUN); \
	    env $(HANDOFF_ENV) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode \
	        HANDOFF_DB=$(ROOT)/$(BUILD)/$$run/6_final.odb \
	        HANDOFF_SPEF=$(ROOT)/$(BUILD)/signoff/$$run/parasitics/slow_1p08V_125C.spef \
	        HANDOFF_SDC=$(ROOT)/$(HANDOFF_PART)/$$level/$$level.$$mode.sdc \
	        openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	        -log $(HANDOFF_LOGS)/sdc_$${level}_$$mode.log scripts/handoff_sdc.tcl || exit 1; \
	done; done
	@status=0; for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_LOGS)/sdc_check_$${level}_$$mode.log; \
	    env HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_PART)/$$level/$$level.$$mode.sdc \
	        HANDOFF_NETLIST=$(HANDOFF_PART)/$$level/$$level.v HANDOFF_LANE_LIB=$(HANDOFF_PART)/das_lane/das_lane_slow.lib \
	        sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc_check.tcl > $$log 2>&1 \
	        && grep -q '^CHECK PASS' $$log || status=1; \
	    grep -E '^(NOTE|FIGURE|ERROR|CHECK)' $$log || { echo "ERROR $$log holds no verdict"; status=1; }; \
	done; done; exit $$status

	for level in $(HANDOFF_LEVELS); do \
	    run=$$level; [ $$level = orbit_das ] && run=$(HANDOFF_CHIP_RUN); \
	    python3 scripts/handoff_hold.py $$level $(HANDOFF_PART)/$$level/$$level.hold.rpt --build $(BUILD) --run $$run || exit 1; \
	done
	env PAD_LIST_DB=$(BUILD)/$(HANDOFF_CHIP_RUN)/6_final.odb PAD_LIST=$(HANDOFF_PART)/orbit_das/orbit_das.pads.txt \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	    -log $(HANDOFF_LOGS)/pad_list.log scripts/pad_list.tcl

	cp scripts/handoff_readme.txt $(HANDOFF_PART)/README.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_PART)
	mv $(HANDOFF_PART) $(HANDOFF)

# ---------------------------------------------------------------------------
# Sign-off of every level, lane first, and the project's own checks
# ---------------------------------------------------------------------------
# A release build passes SIGNOFF_FLAGS=--release, so that every level is
# judged by the release bars in the same build.
SIGNOFF_FLAGS ?=

signoff-lane: lane-route lane-views
	$(SIGNOFF_RUN) signoff/das_lane.toml $(SIGNOFF_FLAGS)

signoff-top: signoff-lane top-gds
	$(SIGNOFF_RUN) signoff/orbit_das.toml $(SIGNOFF_FLAGS)

# Every level whose figures runs/signoff.csv records is signed off: the
# lane, the chip of release 1.0 (orbit_das), ECO 1 on it (orbit_das_eco1,
# release 1.1) and ECO 2 on ECO 1 (orbit_das_eco2, release 1.2). The
# project's checks run on the lane and on the chip of the latest release;
# the two targets after this one run them on the earlier releases.
signoff: signoff-lane signoff-top signoff-eco1 signoff-eco2 check-scan-lane check-four-state-lane \
         eco2-checks eco2-fifo-enable

# The chip's checks start once its sign-off has finished, since flat timing
# reads the sign-off folders.
signoff-release-1.0: signoff-top top-trees top-hold
	$(MAKE) --no-print-directory check-scan-lane check-scan-top check-scan-enable check-four-state \
	    check-flat-timing check-antenna-top

signoff-release-1.1: signoff-release-1.0 eco1-checks

clean:
	rm -rf $(BUILD)/*
