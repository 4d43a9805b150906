ECO_BUILD ?= build/eco1
ECO_TREE := $(ECO_BUILD)/tree
ECO_PATCH := eco/reject_saturate.patch
ECO_START ?= $(BUILD)/final.odb
ECO_PLATFORM ?= $(PLATFORM_DIR)
ECO_THREADS := 4
ECO_OPENROAD := openroad -no_init -threads $(ECO_THREADS) -exit
ECO_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# the bench's run, on the patched RTL or on a gate netlist such as $(ECO_BUILD)/final.v
ECO_TEST ?= test=reject_hold
ECO_NETLIST ?=
ECO_BENCH_DIR := $(ECO_BUILD)/bench$(if $(ECO_NETLIST),_netlist)

# 1 holds every other net's wires while the ECO routes
ECO_HOLD ?= 1

ECO_KLAYOUT_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(ECO_PLATFORM)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(ECO_PLATFORM)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
ECO_KLAYOUT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

.PHONY: eco-rtl eco-cases eco-bench eco-bench-frozen eco-synth eco-layout eco-gds eco-equiv eco-views eco-signoff eco-image eco-paths

# Revision 1.3 patches release 1.2's sources and layout, so its targets stop at a commit whose own
# sources already carry the change, where the patch would not apply.
ECO_TARGETS := eco-rtl eco-cases eco-bench eco-bench-frozen eco-synth eco-layout eco-gds eco-equiv eco-views \
	eco-signoff eco-image eco-paths
ifneq ($(filter $(ECO_TARGETS) $(ECO_BUILD)/%,$(MAKECMDGOALS)),)
ifneq ($(shell grep -l "def case_reject_hold" model/gen_cases.py),)
$(error these sources already hold change request C1 (revision 2.0); build revision 1.3 from its own commit, 44b0414)
endif
endif

# patched copy of the frozen sources
# The committed case tests/cases/reject_hold.hex is what sign-off's bench reads, so it must equal
# the one that the patched model writes.
eco-rtl: $(ECO_TREE)/patched $(ECO_BUILD)/design.json
	cmp $(ECO_TREE)/tests/cases/reject_hold.hex tests/cases/reject_hold.hex

eco-cases: $(ECO_TREE)/patched
	cp $(ECO_TREE)/tests/cases/reject_hold.hex tests/cases/reject_hold.hex

$(ECO_TREE)/patched: $(ECO_PATCH) $(sort $(wildcard rtl/*.v tb/*.sv tb/models/*.v model/*.py doc/*.rst))
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb model doc $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch -r - < $(ECO_PATCH)
	python3 $(ECO_TREE)/model/test_model.py
	python3 $(ECO_TREE)/model/gen_cases.py
	touch $@

# design description of the patched revision, for signoff/burgee_smg_eco1.toml
$(ECO_BUILD)/design.json: design.json $(ECO_TREE)/patched
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); tree = sys.argv[1]; \
		design["files"] = [tree + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [tree + "/" + name for name in design["bench"]["files"]]; \
		design["bench"]["plusargs"].append("+test=reject_hold"); \
		design["spec"] = tree + "/" + design["spec"]; \
		design["model"] = tree + "/" + design["model"]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_TREE) $@

# One run of the bench with Icarus and the kit's functional models, from the patched tree, whose
# tests/cases the bench reads.
eco-bench: $(ECO_TREE)/patched $(ECO_NETLIST)
	mkdir -p $(ECO_BENCH_DIR)
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s burgee_smg_tb -o $(ECO_BENCH_DIR)/bench.vvp \
		$(ECO_TREE)/tb/burgee_smg_tb.sv $(or $(ECO_NETLIST),$(ECO_TREE)/rtl/*.v) $(ECO_TREE)/tb/models/*.v \
		$(ECO_CELLS)/primitives.v $(ECO_CELLS)/sky130_fd_sc_hd.v > $(ECO_BENCH_DIR)/compile.log 2>&1
	cd $(ECO_TREE) && timeout 1800 vvp -n $(abspath $(ECO_BENCH_DIR))/bench.vvp +$(ECO_TEST) \
		> $(abspath $(ECO_BENCH_DIR))/run.log 2>&1 || true
	tail -n 3 $(ECO_BENCH_DIR)/run.log
	grep -q "^BENCH PASS" $(ECO_BENCH_DIR)/run.log

# the same run on the frozen RTL, which must fail on STATUS
eco-bench-frozen: $(ECO_TREE)/patched
	mkdir -p $(ECO_BUILD)/bench_frozen
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s burgee_smg_tb -o $(ECO_BUILD)/bench_frozen/bench.vvp \
		$(ECO_TREE)/tb/burgee_smg_tb.sv rtl/*.v tb/models/*.v \
		$(ECO_CELLS)/primitives.v $(ECO_CELLS)/sky130_fd_sc_hd.v > $(ECO_BUILD)/bench_frozen/compile.log 2>&1
	cd $(ECO_TREE) && timeout 1800 vvp -n $(abspath $(ECO_BUILD))/bench_frozen/bench.vvp +test=reject_hold \
		> $(abspath $(ECO_BUILD))/bench_frozen/run.log 2>&1 || true
	if grep -q "^BENCH PASS" $(ECO_BUILD)/bench_frozen/run.log; then \
		echo "reject_hold passed on the frozen RTL"; exit 1; fi
	grep -m 1 "ring_dout is" $(ECO_BUILD)/bench_frozen/run.log
	grep "^BENCH FAIL" $(ECO_BUILD)/bench_frozen/run.log

# synthesis of the patched RTL, with the flow's own script and settings
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_TREE)/patched $(ECO_PLATFORM)/rules.tcl flow/config.mk flow/synth.tcl flow/abc.script \
		constraints/func.sdc
	rm -rf $(ECO_BUILD)/orfs
	mkdir -p $(ECO_BUILD)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(abspath $(ECO_BUILD))/orfs NUM_CORES=$(ECO_THREADS) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) \
		VERILOG_FILES="$$(echo $(abspath $(ECO_TREE))/rtl/*.v)" synth 2>&1 | tee $(ECO_BUILD)/logs/1_synth.log
	cp $(ECO_BUILD)/orfs/results/sky130hd/burgee_smg/base/1_2_yosys.v $@

# the layout ECO on the release's final database
eco-layout: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.odb: $(ECO_START) eco/metal_eco.tcl flow/trunk.tcl $(ECO_PLATFORM)/rules.tcl
	mkdir -p $(ECO_BUILD)/logs
	ECO_START=$(ECO_START) ECO_OUT=$(ECO_BUILD) ECO_PLATFORM=$(ECO_PLATFORM) ECO_HOLD=$(ECO_HOLD) \
		/usr/bin/time -f 'metal_eco: %e s elapsed, %M KB peak' $(ECO_OPENROAD) eco/metal_eco.tcl 2>&1 \
		| tee $(ECO_BUILD)/logs/metal_eco.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb
	test -s $@

# KLayout finds the LEFs relative to the DEF's folder, as in the flow's GDS stage.
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(ECO_KLAYOUT_LEFS) $(ECO_KLAYOUT_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--output $(ECO_BUILD)/klayout.lyt --lef-files $(ECO_KLAYOUT_LEFS) --reference-dir $(ECO_BUILD)
	klayout -zz -rd design_name=burgee_smg \
		-rd in_def=$(ECO_BUILD)/final.def -rd in_files="$(ECO_KLAYOUT_GDS)" -rd seal_file="" \
		-rd out_file=$(ECO_BUILD)/final.partial.gds -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/logs/gds.log
	! grep -qi "error\|not found\|could not find" $(ECO_BUILD)/logs/gds.log
	mv $(ECO_BUILD)/final.partial.gds $@

# sign-off's equivalence of the ECO's netlist with the patched RTL's synthesis
eco-equiv: $(ECO_BUILD)/final.odb $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/design.json
	signoff run signoff/burgee_smg_eco1.toml --only equiv -D eco=$(ECO_BUILD) -D start=$(ECO_START) \
		-D platform=$(ECO_PLATFORM) -j $(ECO_THREADS) --out $(ECO_BUILD)/signoff/equiv

# views of the revision from the ECO's database, compared by its sign-off with the committed ones
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(ECO_VIEWS)/burgee_smg.lef $(VIEW_CORNERS:%=$(ECO_VIEWS)/burgee_smg_%.lib) \
	$(VIEW_MODES:%=$(ECO_VIEWS)/burgee_smg_%.sdc)
ECO_VIEW_ARGS := VIEWS_DIR=$(ECO_VIEWS) VIEWS_BUILD=$(ECO_VIEWS) VIEWS_DB=$(ECO_BUILD)/final.odb VIEWS_DEF=$(ECO_BUILD)/final.def

eco-views: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory $(ECO_VIEW_ARGS) $(ECO_VIEW_FILES)

# sign-off of the revision: its own configuration, then the project's checks on the ECO's database
# and, for the four-state check, on the patched RTL, and the bench's reject_hold run on the ECO's
# netlist and on the frozen RTL, where it must fail. Every check runs whatever the others gave.
ECO_CHECKS := check-rules check-clock check-scan check-abstract
ECO_DATABASES := CHECKS=$(ECO_BUILD)/checks RULES_DB=$(ECO_BUILD)/final.odb CLOCK_DB=$(ECO_BUILD)/final.odb \
	CLOCK_SPEF=$(ECO_VIEWS)/burgee_smg_ss_100C_1v60.spef SCAN_DB=$(ECO_BUILD)/final.odb $(ECO_VIEW_ARGS)
ECO_FAILED := $(ECO_BUILD)/checks/signoff_failed

eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/design.json $(BUILD)/8_stitched.chains
	mkdir -p $(ECO_BUILD)/checks
	rm -f $(ECO_FAILED)
	$(MAKE) --no-print-directory eco-views || echo views >> $(ECO_FAILED)
	signoff run signoff/burgee_smg_eco1.toml $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_BUILD)/checks/signoff.log \
		|| echo signoff >> $(ECO_FAILED)
	for check in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(ECO_DATABASES) || echo $$check >> $(ECO_FAILED); \
	done
	RTL_DIR=$(ECO_TREE)/rtl $(MAKE) --no-print-directory check-fourstate CHECKS=$(ECO_BUILD)/checks \
		|| echo check-fourstate >> $(ECO_FAILED)
	$(MAKE) --no-print-directory eco-bench ECO_NETLIST=$(ECO_BUILD)/final.v || echo eco-bench-netlist >> $(ECO_FAILED)
	$(MAKE) --no-print-directory eco-bench-frozen || echo eco-bench-frozen >> $(ECO_FAILED)
	if [ -s $(ECO_FAILED) ]; then echo "failed:" $$(cat $(ECO_FAILED)); exit 1; fi
	echo "every check passed"

ifneq ($(ECO_PLATFORM),$(PLATFORM_DIR))
$(ECO_PLATFORM)/rules.tcl: flow/make_platform.py
	python3 flow/make_platform.py $(ECO_PLATFORM)
endif

# picture of the ECO's window, for its run record
eco-image: $(ECO_BUILD)/eco1.png

$(ECO_BUILD)/eco1.png: $(ECO_BUILD)/final.odb eco/eco_image.py flow/picture.py
	openroad -python -no_init eco/eco_image.py $< $(ECO_BUILD)/metal_eco.rpt $@

# slack through the ECO's gates in func at ss and ff, for its run record
eco-paths: $(ECO_BUILD)/paths.txt

$(ECO_BUILD)/paths.txt: $(ECO_BUILD)/final.odb eco/eco_paths.tcl constraints/func.sdc
	rm -f $@.partial
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		ECO_DB=$< ECO_REPORT=$(ECO_BUILD)/metal_eco.rpt ECO_CORNER=$${corner%%_*} ECO_PLATFORM=$(ECO_PLATFORM) \
		ECO_SPEF=$(ECO_VIEWS)/burgee_smg_$$corner.spef $(ECO_OPENROAD) eco/eco_paths.tcl > $(ECO_BUILD)/paths_$$corner.log 2>&1 \
		|| { tail -n 5 $(ECO_BUILD)/paths_$$corner.log; exit 1; }; \
		grep " slack " $(ECO_BUILD)/paths_$$corner.log >> $@.partial; \
	done
	mv $@.partial $@
	cat $@
