# ===========================================================================
# rules.mk   Make targets of the lane partition flow
# ===========================================================================

LANE_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANE_ROOT    := $(abspath $(LANE_FLOW)/../..)
LANE_BUILD   ?= $(LANE_ROOT)/build/das_lane

LANE_RTL      = $(wildcard $(LANE_ROOT)/rtl/lib/*.sv $(LANE_ROOT)/rtl/lane/*.sv)
LANE_SDC      = $(LANE_ROOT)/constraints/das_lane.func.sdc
LANE_COMMON   = $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/open.tcl
LANE_VIEWS    = $(LANE_BUILD)/views
LANE_CORNERS  = slow typ fast

# One openroad session a stage, each with its own log and run time.
define lane_openroad
	@mkdir -p $(LANE_BUILD)/logs
	cd $(LANE_ROOT) && env LANE_BUILD=$(LANE_BUILD) $(3) \
	    /usr/bin/time -f "$(1): %e s, %M KB peak" -o $(LANE_BUILD)/logs/$(1).time \
	    openroad -no_init -no_splash -threads $(LANE_CORES) $(4) -exit \
	    -log $(LANE_BUILD)/logs/$(1).log $(2)
	@cat $(LANE_BUILD)/logs/$(1).time
endef

# The views come from the routed lane. CI, which stops at placement, sets
# LANE_VIEWS_STAGE=4_place. The database is a prerequisite, so that under
# make -j no view is written before it is finished.
LANE_VIEWS_STAGE ?= 6_final
LANE_VIEWS_DB    ?= $(LANE_BUILD)/$(LANE_VIEWS_STAGE).odb

LANE_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_SRAM     = RM_IHPSG13_1P_512x64_c2_bm_bist
LANE_LEFS     = $(LANE_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                $(LANE_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(LANE_KIT)/sg13g2_sram/lef/$(LANE_SRAM).lef
LANE_GDS_IN   = $(LANE_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(LANE_KIT)/sg13g2_sram/gds/$(LANE_SRAM).gds
LANE_MAP      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-views lane-ci

lane-synth:     $(LANE_BUILD)/1_synth.odb
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-place:     $(LANE_BUILD)/4_place.odb $(LANE_BUILD)/reports/place.png
lane-views:     $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/das_lane_$(corner).lib) $(LANE_VIEWS)/das_lane.lef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# ORFS tracks neither the synthesis script nor this configuration, so its
# results are removed first to make it run again. ORFS runs serially (-j1):
# its rule for 1_2_yosys.v and 1_2_yosys.sdc names two targets of one
# recipe, which make -j would run twice at once into the same files.
$(LANE_BUILD)/1_synth.odb: $(LANE_RTL) $(LANE_SDC) $(LANE_FLOW)/config.mk $(LANE_FLOW)/synth.tcl
	rm -f $(LANE_BUILD)/1_*
	/usr/bin/time -f "synth: %e s, %M KB peak" \
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(LANE_FLOW)/config.mk \
	    WORK_HOME=$(LANE_BUILD) \
	    RESULTS_DIR=$(LANE_BUILD) \
	    LOG_DIR=$(LANE_BUILD)/logs \
	    REPORTS_DIR=$(LANE_BUILD)/reports \
	    OBJECTS_DIR=$(LANE_BUILD)/objects \
	    NUM_CORES=$(LANE_CORES) \
	    synth
	cp $(LANE_BUILD)/1_2_yosys.v $(LANE_BUILD)/1_synth.v

# ---------------------------------------------------------------------------
# Floorplan, scan, grid and placement
# ---------------------------------------------------------------------------
$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/1_synth.odb $(LANE_FLOW)/floorplan.tcl $(LANE_COMMON) $(LANE_SDC)
	$(call lane_openroad,floorplan,$(LANE_FLOW)/floorplan.tcl)

$(LANE_BUILD)/2_scan.odb: $(LANE_BUILD)/2_floorplan.odb $(LANE_FLOW)/scan.tcl
	$(call lane_openroad,scan,$(LANE_FLOW)/scan.tcl)

$(LANE_BUILD)/3_pdn.odb: $(LANE_BUILD)/2_scan.odb $(LANE_FLOW)/pdn.tcl
	$(call lane_openroad,pdn,$(LANE_FLOW)/pdn.tcl)

$(LANE_BUILD)/4_1_global.odb: $(LANE_BUILD)/3_pdn.odb $(LANE_FLOW)/place_global.tcl $(LANE_FLOW)/scan_stitch.tcl
	$(call lane_openroad,place_global,$(LANE_FLOW)/place_global.tcl)

$(LANE_BUILD)/4_place.odb: $(LANE_BUILD)/4_1_global.odb $(LANE_FLOW)/place.tcl
	$(call lane_openroad,place,$(LANE_FLOW)/place.tcl)

# The stage that writes a database writes its netlist too.
$(LANE_BUILD)/4_place.v: $(LANE_BUILD)/4_place.odb ;

$(LANE_BUILD)/reports/place.png: $(LANE_BUILD)/4_place.odb $(LANE_FLOW)/image.tcl
	$(call lane_openroad,image,$(LANE_FLOW)/image.tcl,QT_QPA_PLATFORM=offscreen,-gui)

# ---------------------------------------------------------------------------
# Clock tree and routing
# ---------------------------------------------------------------------------
$(LANE_BUILD)/5_cts.odb: $(LANE_BUILD)/4_place.odb $(LANE_FLOW)/cts.tcl $(LANE_FLOW)/scan_clusters.tcl
	$(call lane_openroad,cts,$(LANE_FLOW)/cts.tcl)

$(LANE_BUILD)/5_1_grt.odb: $(LANE_BUILD)/5_cts.odb $(LANE_FLOW)/route_global.tcl
	$(call lane_openroad,route_global,$(LANE_FLOW)/route_global.tcl)

$(LANE_BUILD)/5_2_route.odb: $(LANE_BUILD)/5_1_grt.odb $(LANE_FLOW)/route.tcl
	$(call lane_openroad,route,$(LANE_FLOW)/route.tcl)

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/5_2_route.odb $(LANE_FLOW)/finish.tcl
	$(call lane_openroad,finish,$(LANE_FLOW)/finish.tcl)

$(LANE_BUILD)/6_final.v: $(LANE_BUILD)/6_final.odb ;

$(LANE_BUILD)/reports/final.png: $(LANE_BUILD)/6_final.odb $(LANE_FLOW)/image.tcl
	$(call lane_openroad,image_final,$(LANE_FLOW)/image.tcl,QT_QPA_PLATFORM=offscreen LANE_IMAGE_DB=$< LANE_IMAGE=final.png,-gui)

# The clock and hold reports fail on a missed target, so they run every time
# rather than leave a report file that make would take as done.
lane-cts: $(LANE_BUILD)/5_cts.odb
	$(call lane_openroad,clock_5_cts,$(LANE_ROOT)/scripts/clock_report.tcl,LANE_REPORT_DB=$<)
	$(call lane_openroad,hold_5_cts,$(LANE_ROOT)/scripts/hold_buffers.tcl,LANE_REPORT_DB=$<)

lane-route: $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/reports/final.png
	$(call lane_openroad,clock_6_final,$(LANE_ROOT)/scripts/clock_report.tcl,LANE_REPORT_DB=$(LANE_BUILD)/6_final.odb)
	$(call lane_openroad,hold_6_final,$(LANE_ROOT)/scripts/hold_buffers.tcl,LANE_REPORT_DB=$(LANE_BUILD)/6_final.odb)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is made for the build folder. Streamed from anywhere else, the GDS would
# lose its vias with only a warning.
$(LANE_BUILD)/objects/klayout.lyt: $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD) --map-files $(LANE_MAP)

# The SRAM's GDS holds empty bit-cell placeholders that the merge may skip.
$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/objects/klayout.lyt
	cd $(LANE_BUILD) && env GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    /usr/bin/time -f "gds: %e s, %M KB peak" -o logs/gds.time \
	    klayout -zz -rd design_name=das_lane -rd in_def=6_final.def \
	    -rd in_files="$(LANE_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=objects/klayout.lyt -rd layer_map=$(LANE_MAP) \
	    -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1
	@cat $(LANE_BUILD)/logs/gds.time

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The views are timed without the input driving cell, which the top's own
# drivers replace.
$(LANE_VIEWS)/das_lane.views.sdc: $(LANE_SDC)
	@mkdir -p $(LANE_VIEWS)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

$(LANE_VIEWS)/das_lane_%.lib: $(LANE_VIEWS_DB) $(LANE_VIEWS)/das_lane.views.sdc $(LANE_FLOW)/views.tcl
	$(call lane_openroad,views_$*,$(LANE_FLOW)/views.tcl,LANE_CORNER=$* LANE_VIEWS_DB=$(LANE_VIEWS_DB))

$(LANE_VIEWS)/das_lane.lef: $(LANE_VIEWS)/das_lane_slow.lib $(LANE_FLOW)/lef_antenna.py
	cd $(LANE_ROOT) && openroad -python -no_splash $(LANE_FLOW)/lef_antenna.py \
	    $(LANE_VIEWS_DB) $(LANE_BUILD)/objects/das_lane.abstract.lef $@ \
	    > $(LANE_BUILD)/logs/lef_antenna.log 2>&1 || { cat $(LANE_BUILD)/logs/lef_antenna.log; false; }
	@grep -v WARNING $(LANE_BUILD)/logs/lef_antenna.log

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
lane-ci: $(LANE_BUILD)/4_place.odb
	$(call lane_openroad,floorplan_check,$(LANE_ROOT)/scripts/floorplan_check.tcl,LANE_CHECK_DB=$<)
