# ===========================================================================
# rules.mk   ECO 1 targets on the routed chip
# ===========================================================================
ECO_BUILD   := $(BUILD)/orbit_das_eco1
ECO_SRC     := $(ECO_BUILD)/src
ECO_ORFS    := $(ECO_BUILD)/orfs
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CHECKS  := $(BUILD)/checks/orbit_das_eco1

# The stage scripts of the chip run here with the ECO's build folder.
define eco_openroad
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/objects
	env $(3) ROOT=$(ROOT) TOP_BUILD=$(ROOT)/$(ECO_BUILD) TOP_SDC=$(ROOT)/$(TOP_SDC) \
	    ECO_START_DB=$(ROOT)/$(TOP_BUILD)/6_final.odb \
	    LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB=$(abspath $(LANE_LIB)) \
	    LANE_TYP_LIB=$(abspath $(LANE_TYP_LIB)) LANE_FAST_LIB=$(abspath $(LANE_FAST_LIB)) \
	    QT_QPA_PLATFORM=offscreen \
	    /usr/bin/time -f "$(4): %e s, %M KB peak" -o $(ECO_BUILD)/logs/$(4).time \
	    openroad -no_init -no_splash -threads $(TOP_CORES) $(2) -exit \
	    -log $(ECO_BUILD)/logs/$(4).log $(1)
	@cat $(ECO_BUILD)/logs/$(4).time
endef

.PHONY: eco1-src eco1-synth eco1-cones eco1-route eco1-gds eco1-image eco1-bench signoff-eco1 eco1-checks

eco1-src:    $(ECO_SRC)/applied
eco1-synth:  $(ECO_BUILD)/1_synth.v
eco1-cones:  $(ECO_BUILD)/objects/cones.tcl
eco1-route:  $(ECO_BUILD)/objects/reroute.done
eco1-gds:    $(ECO_BUILD)/6_final.gds

# ---------------------------------------------------------------------------
# Patched copy of the released sources
# ---------------------------------------------------------------------------
# The released files stay as they are. The copy holds what synthesis and
# the testbench read, with the patches applied.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/*.sv) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/flow
	cp -r rtl tb $(ECO_SRC)/
	cp -r $(TOP_FLOW) $(ECO_SRC)/flow/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --batch --forward < $$patch || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched top, with the released settings
# ---------------------------------------------------------------------------
$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/applied $(TOP_SDC)
	rm -rf $(ECO_ORFS)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	/usr/bin/time -f "synth: %e s, %M KB peak" -o $(ECO_BUILD)/logs/synth.time \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ROOT)/$(ECO_SRC)/flow/orbit_das/config.mk \
	    WORK_HOME=$(ROOT)/$(ECO_ORFS) \
	    RESULTS_DIR=$(ROOT)/$(ECO_ORFS) \
	    LOG_DIR=$(ROOT)/$(ECO_BUILD)/logs \
	    REPORTS_DIR=$(ROOT)/$(ECO_BUILD)/reports \
	    OBJECTS_DIR=$(ROOT)/$(ECO_ORFS)/objects \
	    SDC_FILE=$(ROOT)/$(TOP_SDC) \
	    NUM_CORES=$(TOP_CORES) \
	    $(ROOT)/$(ECO_ORFS)/1_2_yosys.v
	@cat $(ECO_BUILD)/logs/synth.time
	cp $(ECO_ORFS)/1_2_yosys.v $@

# ---------------------------------------------------------------------------
# Changed registers and their cones
# ---------------------------------------------------------------------------
ECO_LIBERTY = $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(TOP_KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(TOP_SRAM_KIT)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(TOP_SRAM_KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(LANE_LIB)

$(ECO_BUILD)/objects/cones.tcl: $(ECO_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v eco/cones.py $(LANE_LIB)
	@mkdir -p $(dir $@) $(ECO_BUILD)/reports
	python3 eco/cones.py $(TOP_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --patch $@ --summary $(ECO_BUILD)/reports/cones.txt
	head -6 $(ECO_BUILD)/reports/cones.txt

# ---------------------------------------------------------------------------
# Patch, hold repair and open-net check on the released routed database
# ---------------------------------------------------------------------------
# The hold repair and the open-net check are the chip's own stages, run on
# the patched database.
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/objects/cones.tcl $(TOP_BUILD)/objects/reroute.done eco/eco1.tcl $(TOP_STAGE)
	$(call eco_openroad,eco/eco1.tcl,,,eco1)

$(ECO_BUILD)/objects/eco.done: $(ECO_BUILD)/6_final.odb $(TOP_FLOW)/eco.tcl
	$(call eco_openroad,$(TOP_FLOW)/eco.tcl,,,eco)
	touch $@

$(ECO_BUILD)/objects/reroute.done: $(ECO_BUILD)/objects/eco.done $(TOP_FLOW)/reroute.tcl
	$(call eco_openroad,$(TOP_FLOW)/reroute.tcl,,,reroute_check)
	$(call eco_openroad,$(TOP_FLOW)/reroute.tcl,,REROUTE_PASS=1,reroute)
	$(call eco_openroad,$(TOP_FLOW)/reroute.tcl,,,reroute_verify)
	test ! -s $(ECO_BUILD)/objects/open_nets.txt
	touch $(ECO_BUILD)/objects/eco.done
	touch $@

$(ECO_BUILD)/reports/final.png: $(ECO_BUILD)/objects/reroute.done $(TOP_FLOW)/image.tcl
	$(call eco_openroad,$(TOP_FLOW)/image.tcl,-gui,TOP_IMAGE_DB=6_final.odb TOP_IMAGE=final.png,image_final)

# The ECO's own cells, highlighted on the routed chip
eco1-image: $(ECO_BUILD)/reports/eco_cells.png
$(ECO_BUILD)/reports/eco_cells.png: $(ECO_BUILD)/objects/reroute.done eco/image.tcl
	$(call eco_openroad,eco/image.tcl,-gui,,image_eco)

# ---------------------------------------------------------------------------
# GDS, seal ring and fill, as for the released chip
# ---------------------------------------------------------------------------
$(ECO_BUILD)/objects/klayout.lyt: $(TOP_KIT)/sg13g2.lyt $(LANE_LEF)
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TOP_LEFS) --reference-dir $(ROOT)/$(ECO_BUILD) --map-files $(TOP_MAP)

$(ECO_BUILD)/objects/6_merged.gds: $(ECO_BUILD)/objects/reroute.done $(ECO_BUILD)/objects/klayout.lyt $(LANE_GDS)
	cd $(ECO_BUILD) && env GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=orbit_das -rd in_def=6_final.def \
	    -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd out_file=$(ROOT)/$@ \
	    -rd tech_file=objects/klayout.lyt -rd layer_map=$(TOP_MAP) \
	    -r $(FLOW_HOME)/util/def2stream.py > logs/merge.log 2>&1

$(ECO_BUILD)/objects/6_sealed.gds: $(ECO_BUILD)/objects/6_merged.gds $(TOP_FLOW)/seal_ring.py
	$(TOP_KLAYOUT) -r $(TOP_FLOW)/seal_ring.py -rd input=$< -rd output=$@ > $(ECO_BUILD)/logs/seal_ring.log 2>&1
	@tail -1 $(ECO_BUILD)/logs/seal_ring.log

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/objects/6_sealed.gds $(TOP_FLOW)/fill.py
	klayout -b -r $(TOP_FLOW)/fill.py -rd input=$< -rd output=$(ROOT)/$@ -rd threads=$(TOP_CORES) \
	    > $(ECO_BUILD)/logs/fill.log 2>&1

# ---------------------------------------------------------------------------
# Sign-off and the project's checks on the ECO build
# ---------------------------------------------------------------------------
eco1-bench: eco1-src
	signoff run signoff/orbit_das_eco1.toml --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/ci/orbit_das_eco1

signoff-eco1: signoff-lane eco1-gds $(ECO_BUILD)/reports/final.png
	signoff run signoff/orbit_das_eco1.toml $(SIGNOFF_FLAGS)

# Each check of the released chip, pointed at the ECO's netlist, database,
# parasitics and GDS
ECO_CHECK_VARIABLES = CHECK_BUILD=$(ROOT)/$(ECO_CHECKS) \
                      CHECK_TOP_NETLIST=$(ROOT)/$(ECO_BUILD)/6_final.v \
                      CHECK_TOP_GDS=$(ROOT)/$(ECO_BUILD)/6_final.gds \
                      CHECK_FLAT_TOP=$(ROOT)/$(BUILD)/signoff/orbit_das_eco1

eco1-checks: signoff-eco1
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) check-scan-top check-scan-enable check-flat-timing check-antenna-top
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) FOUR_STATE_DESIGN=orbit_das_eco1 check-four-state-top
	$(call eco_openroad,$(TOP_FLOW)/trees.tcl,,,trees)
	env TOP_REPORT_DB=$(ROOT)/$(ECO_BUILD)/6_final.odb \
	    openroad -no_init -no_splash -threads $(TOP_CORES) -exit \
	    -log $(ECO_BUILD)/logs/hold_6_final.log scripts/hold_buffers.tcl
