SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

THREADS := 8
BUILD := build/flow
PLATFORM_DIR := build/platform/sky130hd
OPENROAD := openroad -no_init -threads $(THREADS) -exit
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/burgee_smg/base

KIT_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef) \
	$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*.lib)
RTL := $(sort $(wildcard rtl/*.v))
STAGE_COMMON := flow/open.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/platform.sum $(PLATFORM_DIR)/rules.tcl

# A stage's sum file is rewritten only when the content of its inputs changes, so make redoes a
# stage for changed content and never for a touched file.
define content_sum
	mkdir -p $(dir $@)
	sha256sum $(1) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define openroad_stage
	mkdir -p $(BUILD)/logs
	/usr/bin/time -f '$(2): %e s elapsed, %M KB peak' $(OPENROAD) $(1) 2>&1 | tee $(BUILD)/logs/$(2).log
endef

.PHONY: all platform synth floorplan place ci ci-flow check-floorplan check-floorplan-spoiled image FORCE
FORCE:

all: place image

# run-time platform
platform: $(PLATFORM_DIR)/rules.tcl

$(BUILD)/platform.sum: FORCE flow/make_platform.py $(KIT_VIEWS)
	@$(call content_sum,$(filter-out FORCE,$^))

$(PLATFORM_DIR)/rules.tcl: $(BUILD)/platform.sum
	python3 flow/make_platform.py $(PLATFORM_DIR)

# synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/synth.sum: FORCE $(RTL) flow/config.mk flow/synth.tcl flow/abc.script constraints/func.sdc $(BUILD)/platform.sum $(PLATFORM_DIR)/rules.tcl
	@$(call content_sum,$(filter-out FORCE,$^))

$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	test -n "$(RTL)"
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD)/logs
	/usr/bin/time -f '1_synth: %e s elapsed, %M KB peak' $(ORFS) synth 2>&1 | tee $(BUILD)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.new
	cp $(ORFS_WORK)/reports/sky130hd/burgee_smg/base/synth_stat.txt $(BUILD)/reports_synth_stat.txt
	mv $@.new $@

# floorplan, power grid and scan flops
floorplan: $(BUILD)/4_scan.odb

$(BUILD)/floorplan.sum: FORCE flow/floorplan.tcl $(STAGE_COMMON) $(BUILD)/1_synth.v
	@$(call content_sum,$(filter-out FORCE,$^))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum
	$(call openroad_stage,flow/floorplan.tcl,2_floorplan)

$(BUILD)/pdn.sum: FORCE flow/pdn.tcl $(STAGE_COMMON) $(BUILD)/2_floorplan.odb
	@$(call content_sum,$(filter-out FORCE,$^))

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.sum
	$(call openroad_stage,flow/pdn.tcl,3_pdn)

$(BUILD)/scan.sum: FORCE flow/scan.tcl $(STAGE_COMMON) $(BUILD)/3_pdn.odb
	@$(call content_sum,$(filter-out FORCE,$^))

$(BUILD)/4_scan.odb: $(BUILD)/scan.sum
	$(call openroad_stage,flow/scan.tcl,4_scan)

# placement
place: $(BUILD)/7_placed.odb

$(BUILD)/global_place.sum: FORCE flow/global_place.tcl flow/spares.tcl $(STAGE_COMMON) $(BUILD)/4_scan.odb
	@$(call content_sum,$(filter-out FORCE,$^))

$(BUILD)/5_global_place.odb: $(BUILD)/global_place.sum
	$(call openroad_stage,flow/global_place.tcl,5_global_place)

$(BUILD)/repair.sum: FORCE flow/repair.tcl $(STAGE_COMMON) $(BUILD)/5_global_place.odb
	@$(call content_sum,$(filter-out FORCE,$^))

$(BUILD)/6_repair.odb: $(BUILD)/repair.sum
	$(call openroad_stage,flow/repair.tcl,6_repair)

$(BUILD)/detail_place.sum: FORCE flow/detail_place.tcl $(STAGE_COMMON) $(BUILD)/6_repair.odb
	@$(call content_sum,$(filter-out FORCE,$^))

$(BUILD)/7_placed.odb: $(BUILD)/detail_place.sum
	$(call openroad_stage,flow/detail_place.tcl,7_placed)

image: $(BUILD)/7_placed.png

$(BUILD)/7_placed.png: $(BUILD)/7_placed.odb flow/image.py flow/picture.py flow/settings.tcl
	openroad -python -no_init flow/image.py $(BUILD)/7_placed.odb $@

# checks
ci-flow: $(BUILD)/5_global_place.odb
	for mode in func ring shift; do \
		MODE=$$mode CHECK_DB=$(BUILD)/5_global_place.odb $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/logs/ci_$$mode.log; \
	done
	CHECK_DB=$(BUILD)/5_global_place.odb FLOORPLAN_DB=$(BUILD)/4_scan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(BUILD)/logs/check_floorplan_ci.log

check-floorplan: $(BUILD)/7_placed.odb
	CHECK_DB=$(BUILD)/7_placed.odb FLOORPLAN_DB=$(BUILD)/4_scan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(BUILD)/logs/check_floorplan.log

check-floorplan-spoiled: $(BUILD)/7_placed.odb
	tests/cases/check_floorplan_spoiled.sh $(BUILD)/7_placed.odb $(BUILD)/4_scan.odb

# continuous integration: function, own checks and the flow through global placement
ci:
	scripts/ci.sh

include scripts/checks.mk
include flow/stitch.mk
include flow/route.mk
include flow/views.mk
include eco/eco.mk
