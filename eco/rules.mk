# ===========================================================================
# rules.mk   ECO targets on the routed chip
# ===========================================================================
# Each ECO starts from the routed database of the build before it: ECO 1
# from the chip of release 1.0, ECO 2 from ECO 1. Its sources are a copy
# of the released ones with the patches of every ECO up to it applied.
#
# $(1) ECO name, $(2) start build folder, $(3) patches, $(4) options of
# eco/cones.py, $(5) sign-off configuration
define eco_rules
$(1)_BUILD   := $$(BUILD)/orbit_das_$(1)
$(1)_SRC     := $$($(1)_BUILD)/src
$(1)_ORFS    := $$($(1)_BUILD)/orfs
$(1)_START   := $(2)
$(1)_PATCHES := $(3)
$(1)_CHECKS  := $$(BUILD)/checks/orbit_das_$(1)

.PHONY: $(1)-src $(1)-synth $(1)-cones $(1)-route $(1)-gds $(1)-image $(1)-bench signoff-$(1) $(1)-checks

$(1)-src:    $$($(1)_SRC)/applied
$(1)-synth:  $$($(1)_BUILD)/1_synth.v
$(1)-cones:  $$($(1)_BUILD)/objects/cones.tcl
$(1)-route:  $$($(1)_BUILD)/objects/reroute.done
$(1)-gds:    $$($(1)_BUILD)/6_final.gds

# Patched copy of the released sources
$$($(1)_SRC)/applied: $$($(1)_PATCHES) $$(TOP_RTL) $$(wildcard tb/*.sv) $$(TOP_FLOW)/config.mk $$(TOP_FLOW)/synth_canonicalize.tcl
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)/flow
	cp -r rtl tb $$($(1)_SRC)/
	cp -r $$(TOP_FLOW) $$($(1)_SRC)/flow/
	for patch in $$($(1)_PATCHES); do \
	    patch -d $$($(1)_SRC) -p1 --batch --forward < $$$$patch || exit 1; \
	done
	touch $$@

# Synthesis of the patched top, with the released settings; ORFS runs
# serially, as for the lane and the chip
$$($(1)_BUILD)/1_synth.v: $$($(1)_SRC)/applied $$(TOP_SDC)
	rm -rf $$($(1)_ORFS)
	@mkdir -p $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	/usr/bin/time -f "synth: %e s, %M KB peak" -o $$($(1)_BUILD)/logs/synth.time \
	$$(MAKE) --no-print-directory -j1 -f $$(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$$(ROOT)/$$($(1)_SRC)/flow/orbit_das/config.mk \
	    WORK_HOME=$$(ROOT)/$$($(1)_ORFS) \
	    RESULTS_DIR=$$(ROOT)/$$($(1)_ORFS) \
	    LOG_DIR=$$(ROOT)/$$($(1)_BUILD)/logs \
	    REPORTS_DIR=$$(ROOT)/$$($(1)_BUILD)/reports \
	    OBJECTS_DIR=$$(ROOT)/$$($(1)_ORFS)/objects \
	    SDC_FILE=$$(ROOT)/$$(TOP_SDC) \
	    NUM_CORES=$$(TOP_CORES) \
	    $$(ROOT)/$$($(1)_ORFS)/1_2_yosys.v
	@cat $$($(1)_BUILD)/logs/synth.time
	cp $$($(1)_ORFS)/1_2_yosys.v $$@

# Changed registers and their cones, against the synthesis of the start
$$($(1)_BUILD)/objects/cones.tcl: $$($(1)_BUILD)/1_synth.v $$($(1)_START)/1_synth.v eco/cones.py $$(LANE_LIB)
	@mkdir -p $$(dir $$@) $$($(1)_BUILD)/reports
	python3 eco/cones.py $$($(1)_START)/1_synth.v $$($(1)_BUILD)/1_synth.v $(4) \
	    $$(addprefix --liberty ,$$(ECO_LIBERTY)) --patch $$@ --summary $$($(1)_BUILD)/reports/cones.txt
	head -6 $$($(1)_BUILD)/reports/cones.txt

# Patch, hold repair and open-net check on the start's routed database.
# The hold repair and the open-net check are the chip's own stages.
$$($(1)_BUILD)/6_final.odb: $$($(1)_BUILD)/objects/cones.tcl $$($(1)_START)/objects/reroute.done eco/eco1.tcl $$(TOP_STAGE)
	$$(call eco_openroad,$(1),eco/eco1.tcl,,ECO_NAME=$(1),$(1))

$$($(1)_BUILD)/objects/eco.done: $$($(1)_BUILD)/6_final.odb $$(TOP_FLOW)/eco.tcl
	$$(call eco_openroad,$(1),$$(TOP_FLOW)/eco.tcl,,,eco)
	touch $$@

$$($(1)_BUILD)/objects/reroute.done: $$($(1)_BUILD)/objects/eco.done $$(TOP_FLOW)/reroute.tcl
	$$(call eco_openroad,$(1),$$(TOP_FLOW)/reroute.tcl,,,reroute_check)
	$$(call eco_openroad,$(1),$$(TOP_FLOW)/reroute.tcl,,REROUTE_PASS=1,reroute)
	$$(call eco_openroad,$(1),$$(TOP_FLOW)/reroute.tcl,,,reroute_verify)
	test ! -s $$($(1)_BUILD)/objects/open_nets.txt
	touch $$($(1)_BUILD)/objects/eco.done
	touch $$@

$$($(1)_BUILD)/reports/final.png: $$($(1)_BUILD)/objects/reroute.done $$(TOP_FLOW)/image.tcl
	$$(call eco_openroad,$(1),$$(TOP_FLOW)/image.tcl,-gui,TOP_IMAGE_DB=6_final.odb TOP_IMAGE=final.png,image_final)

# The ECO's own cells, highlighted on the routed chip
$(1)-image: $$($(1)_BUILD)/reports/eco_cells.png
$$($(1)_BUILD)/reports/eco_cells.png: $$($(1)_BUILD)/objects/reroute.done eco/image.tcl
	$$(call eco_openroad,$(1),eco/image.tcl,-gui,ECO_NAME=$(1),image_eco)

# GDS, seal ring and fill, as for the released chip
$$($(1)_BUILD)/objects/klayout.lyt: $$(TOP_KIT)/sg13g2.lyt $$(LANE_LEF)
	@mkdir -p $$(dir $$@)
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	    --lef-files $$(TOP_LEFS) --reference-dir $$(ROOT)/$$($(1)_BUILD) --map-files $$(TOP_MAP)

$$($(1)_BUILD)/objects/6_merged.gds: $$($(1)_BUILD)/objects/reroute.done $$($(1)_BUILD)/objects/klayout.lyt $$(LANE_GDS)
	cd $$($(1)_BUILD) && env GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=orbit_das -rd in_def=6_final.def \
	    -rd in_files="$$(TOP_GDS_IN)" -rd seal_file="" -rd out_file=$$(ROOT)/$$@ \
	    -rd tech_file=objects/klayout.lyt -rd layer_map=$$(TOP_MAP) \
	    -r $$(FLOW_HOME)/util/def2stream.py > logs/merge.log 2>&1

$$($(1)_BUILD)/objects/6_sealed.gds: $$($(1)_BUILD)/objects/6_merged.gds $$(TOP_FLOW)/seal_ring.py
	$$(TOP_KLAYOUT) -r $$(TOP_FLOW)/seal_ring.py -rd input=$$< -rd output=$$@ > $$($(1)_BUILD)/logs/seal_ring.log 2>&1
	@tail -1 $$($(1)_BUILD)/logs/seal_ring.log

$$($(1)_BUILD)/6_final.gds: $$($(1)_BUILD)/objects/6_sealed.gds $$(TOP_FLOW)/fill.py
	klayout -b -r $$(TOP_FLOW)/fill.py -rd input=$$< -rd output=$$(ROOT)/$$@ -rd threads=$$(TOP_CORES) \
	    > $$($(1)_BUILD)/logs/fill.log 2>&1

# Sign-off and the project's checks on the ECO build
$(1)-bench: $(1)-src
	signoff run $(5) --only lock,design,bench -j $$(NUM_CORES) --out $$(BUILD)/ci/orbit_das_$(1)

signoff-$(1): signoff-lane $(1)-gds $$($(1)_BUILD)/reports/final.png
	$$(SIGNOFF_RUN) $(5) $$(SIGNOFF_FLAGS)

# Each check of the released chip, pointed at the ECO's netlist, database,
# parasitics and GDS
$(1)-checks: signoff-$(1)
	$$(MAKE) --no-print-directory CHECK_BUILD=$$(ROOT)/$$($(1)_CHECKS) \
	    CHECK_TOP_NETLIST=$$(ROOT)/$$($(1)_BUILD)/6_final.v CHECK_TOP_GDS=$$(ROOT)/$$($(1)_BUILD)/6_final.gds \
	    CHECK_FLAT_TOP=$$(ROOT)/$$(BUILD)/signoff/orbit_das_$(1) \
	    check-scan-top check-scan-enable check-flat-timing check-antenna-top
	$$(MAKE) --no-print-directory CHECK_BUILD=$$(ROOT)/$$($(1)_CHECKS) FOUR_STATE_DESIGN=orbit_das_$(1) check-four-state-top
	$$(call eco_openroad,$(1),$$(TOP_FLOW)/trees.tcl,,,trees)
	env TOP_REPORT_DB=$$(ROOT)/$$($(1)_BUILD)/6_final.odb \
	    openroad -no_init -no_splash -threads $$(TOP_CORES) -exit \
	    -log $$($(1)_BUILD)/logs/hold_6_final.log scripts/hold_buffers.tcl
endef

# The stage scripts of the chip run with the ECO's build folder.
# $(1) ECO name, $(2) script, $(3) openroad options, $(4) settings, $(5) log
define eco_openroad
	@mkdir -p $($(1)_BUILD)/logs $($(1)_BUILD)/reports $($(1)_BUILD)/objects
	env $(4) ROOT=$(ROOT) TOP_BUILD=$(ROOT)/$($(1)_BUILD) TOP_SDC=$(ROOT)/$(TOP_SDC) \
	    ECO_START_DB=$(ROOT)/$($(1)_START)/6_final.odb \
	    LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB=$(abspath $(LANE_LIB)) \
	    LANE_TYP_LIB=$(abspath $(LANE_TYP_LIB)) LANE_FAST_LIB=$(abspath $(LANE_FAST_LIB)) \
	    QT_QPA_PLATFORM=offscreen \
	    /usr/bin/time -f "$(5): %e s, %M KB peak" -o $($(1)_BUILD)/logs/$(5).time \
	    openroad -no_init -no_splash -threads $(TOP_CORES) $(3) -exit \
	    -log $($(1)_BUILD)/logs/$(5).log $(2)
	@cat $($(1)_BUILD)/logs/$(5).time
endef

ECO_LIBERTY = $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(TOP_KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(TOP_SRAM_KIT)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(TOP_SRAM_KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(LANE_LIB)

# ---------------------------------------------------------------------------
# ECO 1: read pointers kept through a read-side soft reset
# ---------------------------------------------------------------------------
$(eval $(call eco_rules,eco1,$$(TOP_BUILD),eco/rtl.patch eco/bench.patch,,signoff/orbit_das_eco1.toml))

# ---------------------------------------------------------------------------
# ECO 2: soft resets asserted at their domain's clock edge, SPI frame
# disarmed by any rst_n pulse after its first edge
# ---------------------------------------------------------------------------
# The new registers have no register of their bus in ECO 1, so they stand
# beside the registers that they work with. The new synthesis draws the
# reorder turn from more queue pointers than ECO 1's for the same function,
# which ECO 2 does not touch, so that register keeps its cone.
ECO2_OPTIONS = --beside 'u_clock_reset\.u_link_chip_reset\..*=u_clock_reset\.u_link_reset\.stage.1.*' \
               --beside 'u_clock_reset\.spi_.*=u_clock_reset\.spi_disarmed.*' \
               --keep 'u_reorder_merge\.turn.*'

$(eval $(call eco_rules,eco2,$$(eco1_BUILD),eco/rtl.patch eco/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch,$$(ECO2_OPTIONS),signoff/orbit_das_eco2.toml))

# The write enable of sample_fifo is watched by a probe bound inside the
# design, which the signed bench may not reach, so it runs on its own build
# of the chip bench.
.PHONY: eco2-fifo-enable
eco2-fifo-enable: eco2-src
	CHECK_BUILD=$(ROOT)/$(eco2_CHECKS) scripts/fifo_enable.sh $(eco2_SRC)
