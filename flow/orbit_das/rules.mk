# ===========================================================================
# rules.mk   Chip top flow targets
# ===========================================================================
TOP_FLOW      := flow/orbit_das
TOP_BUILD     := $(BUILD)/orbit_das
TOP_ORFS      := $(TOP_BUILD)/orfs
TOP_SDC       ?= constraints/orbit_das.func.sdc

# The lane's files, named as the lane's rules name them, so that make
# builds them before a stage that reads them
LANE_LEF      ?= $(LANE_VIEWS)/das_lane.lef
LANE_LIB      ?= $(LANE_VIEWS)/das_lane_slow.lib
LANE_TYP_LIB  ?= $(LANE_VIEWS)/das_lane_typ.lib
LANE_FAST_LIB ?= $(LANE_VIEWS)/das_lane_fast.lib
LANE_GDS      ?= $(LANE_BUILD)/6_final.gds

TOP_RTL    = $(wildcard rtl/lib/*.sv rtl/top/*.sv rtl/lane/*.sv)

# libraries.tcl reads the lane's LEF and its Liberty at every corner in
# each stage, so all four views come before any stage under make -j.
LANE_VIEW_FILES = $(LANE_LEF) $(LANE_LIB) $(LANE_TYP_LIB) $(LANE_FAST_LIB)
TOP_COMMON      = $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/plan.tcl $(LANE_VIEW_FILES)

# One openroad session a stage, each with its own log and run time. The
# third argument adds settings, the fourth names the log if not the script.
define top_openroad
	@mkdir -p $(TOP_BUILD)/logs
	env $(3) TOP_BUILD=$(ROOT)/$(TOP_BUILD) TOP_SDC=$(ROOT)/$(TOP_SDC) \
	    LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB=$(abspath $(LANE_LIB)) \
	    LANE_TYP_LIB=$(abspath $(LANE_TYP_LIB)) LANE_FAST_LIB=$(abspath $(LANE_FAST_LIB)) \
	    QT_QPA_PLATFORM=offscreen \
	    /usr/bin/time -f "$(or $(4),$(1)): %e s, %M KB peak" -o $(TOP_BUILD)/logs/$(or $(4),$(1)).time \
	    openroad -no_init -no_splash -threads $(TOP_CORES) $(2) -exit \
	    -log $(TOP_BUILD)/logs/$(or $(4),$(1)).log $(TOP_FLOW)/$(1).tcl
	@cat $(TOP_BUILD)/logs/$(or $(4),$(1)).time
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-corners top-gds top-ci top-hold top-trees
.PHONY: top-floorplan-check

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/reports/place.png
top-cts:       $(TOP_BUILD)/5_cts.odb
top-route:     $(TOP_BUILD)/objects/reroute.done $(TOP_BUILD)/reports/final.png
top-gds:       $(TOP_BUILD)/6_final.gds

# ---------------------------------------------------------------------------
# Synthesis by ORFS
# ---------------------------------------------------------------------------
# ORFS tracks neither this configuration nor the SDC's name, so its results
# are removed first to make it run again. ORFS runs serially (-j1), as for
# the lane.
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl
	rm -rf $(TOP_ORFS)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	/usr/bin/time -f "synth: %e s, %M KB peak" -o $(TOP_BUILD)/logs/synth.time \
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ROOT)/$(TOP_FLOW)/config.mk \
	    WORK_HOME=$(ROOT)/$(TOP_ORFS) \
	    RESULTS_DIR=$(ROOT)/$(TOP_ORFS) \
	    LOG_DIR=$(ROOT)/$(TOP_BUILD)/logs \
	    REPORTS_DIR=$(ROOT)/$(TOP_BUILD)/reports \
	    OBJECTS_DIR=$(ROOT)/$(TOP_ORFS)/objects \
	    SDC_FILE=$(ROOT)/$(TOP_SDC) \
	    NUM_CORES=$(TOP_CORES) \
	    $(ROOT)/$(TOP_ORFS)/1_2_yosys.v
	@cat $(TOP_BUILD)/logs/synth.time
	cp $(TOP_ORFS)/1_2_yosys.v $@

# ---------------------------------------------------------------------------
# Floorplan, scan flops, grid and placement
# ---------------------------------------------------------------------------
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) $(LANE_LEF)
	$(call top_openroad,floorplan)

# Scan flops go in ahead of the grid, because scan_replace crashes after it.
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/scan.tcl $(TOP_COMMON)
	$(call top_openroad,scan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_scan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
	$(call top_openroad,pdn)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_COMMON) $(TOP_SDC) $(LANE_LIB)
	$(call top_openroad,place)

# The stage that writes a database writes its netlist too.
$(TOP_BUILD)/4_place.v: $(TOP_BUILD)/4_place.odb ;

$(TOP_BUILD)/reports/place.png: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/image.tcl
	$(call top_openroad,image,-gui)

# ---------------------------------------------------------------------------
# Clock trees and routing
# ---------------------------------------------------------------------------
TOP_STAGE = $(TOP_COMMON) $(TOP_FLOW)/stage.tcl $(TOP_SDC)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/cts.tcl $(TOP_STAGE) $(LANE_FAST_LIB)
	$(call top_openroad,cts)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_cts.odb $(TOP_FLOW)/route_global.tcl $(TOP_STAGE)
	$(call top_openroad,route_global)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/route.tcl $(TOP_STAGE)
	$(call top_openroad,route)

# The core tree is measured on an extraction of the routed chip, written in a
# session of its own, and trimmed in a second one.
$(TOP_BUILD)/5_3_clock.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_FLOW)/clock_eco.tcl $(TOP_STAGE)
	$(call top_openroad,clock_eco,,,clock_eco_extract)
	$(call top_openroad,clock_eco,,CLOCK_ECO_PASS=1,clock_eco)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_3_clock.odb $(TOP_FLOW)/finish.tcl $(TOP_STAGE)
	$(call top_openroad,finish)

# The hold repair rewrites 6_final.odb in place and leaves a mark.
$(TOP_BUILD)/objects/eco.done: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/eco.tcl $(TOP_STAGE)
	$(call top_openroad,eco)
	@mkdir -p $(dir $@)
	touch $@

# Extraction finds nets that the router left open. They are routed again,
# and the stage fails unless a second extraction finds none. It rewrites
# 6_final.odb in place, as the hold repair does.
$(TOP_BUILD)/objects/reroute.done: $(TOP_BUILD)/objects/eco.done $(TOP_FLOW)/reroute.tcl
	$(call top_openroad,reroute,,,reroute_check)
	$(call top_openroad,reroute,,REROUTE_PASS=1,reroute)
	$(call top_openroad,reroute,,,reroute_verify)
	test ! -s $(TOP_BUILD)/objects/open_nets.txt
	touch $(TOP_BUILD)/objects/eco.done
	touch $@

$(TOP_BUILD)/6_final.v: $(TOP_BUILD)/objects/reroute.done ;

$(TOP_BUILD)/reports/final.png: $(TOP_BUILD)/objects/reroute.done $(TOP_FLOW)/image.tcl
	$(call top_openroad,image,-gui,TOP_IMAGE_DB=6_final.odb TOP_IMAGE=final.png,image_final)

# Insertion and skew of the final chip's trees against their targets
top-trees: $(TOP_BUILD)/objects/reroute.done
	$(call top_openroad,trees)

# Hold-cell share of the routed top's cell area
top-hold: $(TOP_BUILD)/objects/reroute.done
	env TOP_REPORT_DB=$(ROOT)/$(TOP_BUILD)/6_final.odb \
	    openroad -no_init -no_splash -threads $(TOP_CORES) -exit \
	    -log $(TOP_BUILD)/logs/hold_6_final.log scripts/hold_buffers.tcl

# Each corner in a session of its own, since the forwarded clock's latency
# mixes the corners of one session.
TOP_CORNERS = slow typ fast
TOP_REPORT_DB ?= 6_final.odb

top-corners: $(foreach corner,$(TOP_CORNERS),top-corner-$(corner))
	cat $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/$(basename $(TOP_REPORT_DB))_$(corner).ddr.rpt)

top-corner-%: $(TOP_BUILD)/$(TOP_REPORT_DB)
	$(call top_openroad,corner_report,,TOP_CORNER=$* TOP_REPORT_DB=$(TOP_REPORT_DB),corner_$*)

# ---------------------------------------------------------------------------
# GDS, seal ring and fill
# ---------------------------------------------------------------------------
TOP_KIT      = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_LEFS     = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef \
               $(TOP_KIT)/lef/sg13g2_io.lef $(TOP_KIT)/lef/bondpad_70x70.lef \
               $(TOP_SRAM_KIT)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(abspath $(LANE_LEF))
TOP_GDS_IN   = $(TOP_KIT)/gds/sg13g2_stdcell.gds $(TOP_KIT)/gds/sg13g2_io.gds \
               $(TOP_KIT)/gds/bondpad_70x70.gds $(TOP_KIT)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
               $(TOP_SRAM_KIT)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(abspath $(LANE_GDS))
TOP_MAP      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TOP_KLAYOUT  = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
TOP_DRC      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is made for the build folder. Streamed from anywhere else, the GDS
# would lose its vias with only a warning.
$(TOP_BUILD)/objects/klayout.lyt: $(TOP_KIT)/sg13g2.lyt $(LANE_LEF)
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TOP_LEFS) --reference-dir $(ROOT)/$(TOP_BUILD) --map-files $(TOP_MAP)

# The SRAMs' GDS holds empty bit-cell placeholders that the merge may skip.
$(TOP_BUILD)/objects/6_merged.gds: $(TOP_BUILD)/objects/reroute.done $(TOP_BUILD)/objects/klayout.lyt $(LANE_GDS)
	cd $(TOP_BUILD) && env GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    /usr/bin/time -f "merge: %e s, %M KB peak" -o logs/merge.time \
	    klayout -zz -rd design_name=orbit_das -rd in_def=6_final.def \
	    -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd out_file=$(ROOT)/$@ \
	    -rd tech_file=objects/klayout.lyt -rd layer_map=$(TOP_MAP) \
	    -r $(FLOW_HOME)/util/def2stream.py > logs/merge.log 2>&1
	@cat $(TOP_BUILD)/logs/merge.time

$(TOP_BUILD)/objects/6_sealed.gds: $(TOP_BUILD)/objects/6_merged.gds $(TOP_FLOW)/seal_ring.py
	$(TOP_KLAYOUT) -r $(TOP_FLOW)/seal_ring.py -rd input=$< -rd output=$@ > $(TOP_BUILD)/logs/seal_ring.log 2>&1
	@tail -1 $(TOP_BUILD)/logs/seal_ring.log

# Own fill in place of the kit's filler, whose Activ and GatPoly step ran
# for over half an hour on this die and whose Metal2 fill stayed under the
# global minimum. Activ and GatPoly go outside every cell, metal everywhere
# but over the pads and SRAMs.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/objects/6_sealed.gds $(TOP_FLOW)/fill.py
	/usr/bin/time -f "fill: %e s, %M KB peak" -o $(TOP_BUILD)/logs/fill.time \
	klayout -b -r $(TOP_FLOW)/fill.py -rd input=$< -rd output=$(ROOT)/$@ -rd threads=$(TOP_CORES) \
	    > $(TOP_BUILD)/logs/fill.log 2>&1
	@cat $(TOP_BUILD)/logs/fill.time

# The kit's density deck (global and 800 um windows) and its fill rules.
# fill.py holds the fill to the 5 nm grid itself.
# The density deck takes about 20 minutes on this die.
.PHONY: top-density
top-density: $(TOP_BUILD)/6_final.gds
	rm -rf $(TOP_BUILD)/density $(TOP_BUILD)/fill_rules
	python3 $(TOP_DRC) --path=$< --topcell=orbit_das --run_dir=$(TOP_BUILD)/density \
	    --density_only --density_thr=$(TOP_CORES)
	python3 $(TOP_DRC) --path=$< --topcell=orbit_das --run_dir=$(TOP_BUILD)/fill_rules \
	    --table=activfiller --table=gatpolyfiller --table=metalnfiller \
	    --table=topmetal1filler --table=topmetal2filler --table=sealring \
	    --mp=$(TOP_CORES)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The grid stage already holds the pads, lanes, buffer macros, blockages
# and supply shapes, so the floorplan check runs without placement.
TOP_CHECK_DB  ?= $(TOP_BUILD)/3_pdn.odb
TOP_CHECK_LOG  = $(TOP_BUILD)/logs/floorplan_check_$(basename $(notdir $(TOP_CHECK_DB))).log

top-floorplan-check: $(TOP_CHECK_DB)
	@mkdir -p $(TOP_BUILD)/logs
	env TOP_BUILD=$(ROOT)/$(TOP_BUILD) TOP_CHECK_DB=$(abspath $<) \
	    LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB=$(abspath $(LANE_LIB)) \
	    openroad -no_init -no_splash -threads $(TOP_CORES) -exit \
	    -log $(TOP_CHECK_LOG) scripts/floorplan_check_top.tcl
	grep -q '^CHECK PASS floorplan_top' $(TOP_CHECK_LOG)

top-ci: top-floorplan-check top-place
	cat $(TOP_BUILD)/reports/place_summary.rpt
