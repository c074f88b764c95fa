# speed grade: 115 (release 1.1) or 125
GRADE ?= 115
ifeq ($(GRADE),115)
FLOW_CONFIG = flow/config.mk
ECO_RULES = flow/eco.mk
SIGNOFF_CONFIG = signoff/canakkale_pns.toml
RELEASE_DIR = build/release
SIGNOFF_RELEASE_DIR = build/signoff_release
else ifeq ($(GRADE),125)
FLOW_CONFIG = flow/config_125.mk
ECO_RULES = flow/eco_125.mk
SIGNOFF_CONFIG = signoff/canakkale_pns_125.toml
RELEASE_DIR = build/release_125
SIGNOFF_RELEASE_DIR = build/signoff_release_125
FLOW_DIR ?= build/flow_125
VIEWS_DIR ?= build/views_125
else
$(error GRADE is 115 or 125, not $(GRADE))
endif
include $(FLOW_CONFIG)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export PROJECT_ROOT := $(CURDIR)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_DIR ?= build/flow
export NUM_CORES ?= 8
# sign-off's own job count; the stages keep NUM_CORES so that they repeat exactly
SIGNOFF_JOBS ?= $(NUM_CORES)

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_DIR))/orfs
SYNTH_RESULTS = $(FLOW_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
export SYNTH_ODB = $(SYNTH_RESULTS)/1_synth.odb
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
STAGE = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && $(OPENROAD)

include checks/checks.mk tests/registers.mk $(ECO_RULES) flow/views.mk flow/functional_eco.mk

.PHONY: test synth floorplan pdn place cts grt route final cts-trial congestion timing check-floorplan picture early flow power-sources port-table signoff release checksums lint openroad clean

# The unit benches are independent, so `make -j test` runs them side by side.
TESTS = test-model test-front test-phase test-align-125 test-engine test-butterfly test-accumulate test-segment-read \
        test-control test-eco-keep test-eco

.PHONY: $(TESTS)

test: check-registers $(TESTS)

test-model:
	python3 -m pytest -q model

test-front:
	python3 tests/unit/run_front_units.py --build build/unit/front

test-phase:
	python3 tests/unit/run_phase_units.py --build build/unit/phase

test-align-125:
	python3 tests/unit/run_phase_units.py --build build/unit/phase_125 --speed-grade 125 align_loop

test-engine:
	python3 tests/unit/run_spectrum_engine.py --build build/unit/spectrum_engine

test-butterfly:
	python3 tests/unit/run_butterfly.py --build build/unit/butterfly

test-accumulate:
	bash tests/unit/run_accumulate_unit.sh build/unit/accumulate

test-segment-read:
	python3 tests/formal/run_segment_read.py --build build/formal/segment_read

test-control:
	bash tests/unit/run_control_units.sh build/unit/control

test-eco-keep:
	bash tests/unit/run_eco_keep.sh build/unit/eco_keep

synth: $(SYNTH_RESULTS)/1_synth.odb

# A build of the patched copy gives the checksums of the copy's RTL as SYNTH_INPUTS, which change with its content
# only (flow/functional_eco.mk).
SYNTH_INPUTS ?= $(VERILOG_FILES)

$(SYNTH_RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	$(ORFS) synth
	$(PYTHON_EXE) flow/scripts/cell_count.py $(SYNTH_RESULTS)/1_2_yosys.v $(LIB_FILES) > $(FLOW_DIR)/cell_count.txt

floorplan: $(FLOW_DIR)/2_floorplan.odb

FLOORPLAN_SCRIPTS = flow/scripts/floorplan.tcl flow/scripts/macro_place.tcl flow/scripts/pins.tcl flow/scripts/scan_replace.tcl flow/scripts/load.tcl

ifdef OUTLINE_DIE
# The grade's floorplan, and release 1.3's at both grades, is drawn on release 1.1's core, at the utilization that
# the netlist has there, and is checked against that outline before the next stage starts.
export OUTLINE_DIE OUTLINE_CORE OUTLINE_ROWS
$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) flow/scripts/outline_utilization.tcl flow/scripts/check_outline.tcl
	$(STAGE) flow/scripts/outline_utilization.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log
	export CORE_UTILIZATION=$$(cat $(FLOW_DIR)/core_utilization); $(STAGE) flow/scripts/floorplan.tcl 2>&1 | tee -a $(FLOW_DIR)/logs/2_floorplan.log
	CHECK_ODB=$@ $(OPENROAD) flow/scripts/check_outline.tcl 2>&1 | tee -a $(FLOW_DIR)/logs/2_floorplan.log || { rm $@; exit 1; }
else
$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(STAGE) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log
endif

pdn: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/scripts/pdn.tcl flow/scripts/load.tcl
	$(STAGE) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_pdn.log

place: $(FLOW_DIR)/4_place.odb

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/scripts/place.tcl flow/scripts/clock_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/load.tcl
	$(STAGE) flow/scripts/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_place.log

congestion:
	$(STAGE) flow/scripts/congestion.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_congestion.log

timing:
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	for mode in syn ref shift; do \
	  SIGNOFF_MODE=$$mode STAGE_ODB=$(FLOW_DIR)/4_place.odb $(OPENROAD) flow/scripts/report_timing.tcl > $(FLOW_DIR)/logs/4_timing_$$mode.log 2>&1 & \
	done; wait
	grep -h "^mode" $(FLOW_DIR)/logs/4_timing_*.log
	! grep -h "^FAIL\|^Error\|Warning: .*not found" $(FLOW_DIR)/logs/4_timing_*.log

cts-trial: $(FLOW_DIR)/5_cts_trial.odb

$(FLOW_DIR)/5_cts_trial.odb: $(FLOW_DIR)/4_place.odb flow/scripts/cts_trial.tcl flow/scripts/load.tcl
	$(STAGE) flow/scripts/cts_trial.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_cts_trial.log
	for mode in syn ref shift; do \
	  SIGNOFF_MODE=$$mode STAGE_ODB=$(FLOW_DIR)/5_cts_trial.odb $(OPENROAD) flow/scripts/clock_report.tcl > $(FLOW_DIR)/logs/5_clock_$$mode.log 2>&1 & \
	done; wait
	grep -h "^mode" $(FLOW_DIR)/logs/5_clock_*.log

cts: $(FLOW_DIR)/5_cts.odb

$(FLOW_DIR)/5_1_cts_tree.odb: $(FLOW_DIR)/4_place.odb flow/scripts/cts.tcl flow/scripts/clock_tree.tcl flow/scripts/load.tcl
	$(STAGE) flow/scripts/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_1_cts_tree.log

# Two rounds of balancing in each mode: the first inserts delay chains from the cells' nominal delays, the
# second corrects them from what the tree then gives.
$(FLOW_DIR)/5_2_cts_balanced.odb: $(FLOW_DIR)/5_1_cts_tree.odb flow/scripts/cts_balance.tcl
	export SIGNOFF_MODE=syn BALANCE_IN=5_1_cts_tree.odb BALANCE_OUT=5_2_cts_syn_1.odb BALANCE_SHARE=0.8; $(STAGE) flow/scripts/cts_balance.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_2_cts_syn_1.log
	export SIGNOFF_MODE=syn BALANCE_IN=5_2_cts_syn_1.odb BALANCE_OUT=5_2_cts_syn_2.odb BALANCE_SHARE=1.0; $(STAGE) flow/scripts/cts_balance.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_2_cts_syn_2.log
	export SIGNOFF_MODE=shift BALANCE_IN=5_2_cts_syn_2.odb BALANCE_OUT=5_2_cts_shift_1.odb BALANCE_SHARE=0.8; $(STAGE) flow/scripts/cts_balance.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_2_cts_shift_1.log
	export SIGNOFF_MODE=shift BALANCE_IN=5_2_cts_shift_1.odb BALANCE_OUT=5_2_cts_balanced.odb BALANCE_SHARE=1.0; $(STAGE) flow/scripts/cts_balance.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_2_cts_shift_2.log

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_2_cts_balanced.odb flow/scripts/cts_repair.tcl
	$(STAGE) flow/scripts/cts_repair.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_cts_repair.log

grt: $(FLOW_DIR)/5_1_grt.odb

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_cts.odb flow/scripts/grt.tcl
	$(STAGE) flow/scripts/grt.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_4_grt.log

route: $(FLOW_DIR)/5_3_antenna.odb

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb flow/scripts/drt.tcl
	$(STAGE) flow/scripts/drt.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_5_route.log

$(FLOW_DIR)/5_3_antenna.odb: $(FLOW_DIR)/5_2_route.odb flow/scripts/antenna.tcl
	$(STAGE) flow/scripts/antenna.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_6_antenna.log

final: $(FLOW_DIR)/6_final.gds

# Release 1.3 gives its own last stage and final script (flow/functional_eco.mk).
FINAL_INPUT ?= 5_4_eco
FINAL_SCRIPT ?= flow/scripts/final.tcl
export FINAL_INPUT

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/$(FINAL_INPUT).odb $(FINAL_SCRIPT) flow/scripts/final.tcl
	$(STAGE) $(FINAL_SCRIPT) 2>&1 | tee $(FLOW_DIR)/logs/6_final.log

# The kit's stream-out goes through the flow's own klayout step, which reads the DEF from its results folder.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	cp $(FLOW_DIR)/6_final.def $(SYNTH_RESULTS)/6_final.def
	$(ORFS) do-klayout_tech do-klayout do-gds-merged 2>&1 | tee $(FLOW_DIR)/logs/6_gds.log
	cp $(SYNTH_RESULTS)/6_1_merged.gds $@

ifeq ($(GRADE),125)
check-floorplan:
	CORE_UTILIZATION=$$(cat $(FLOW_DIR)/core_utilization) python3 checks/floorplan.py --odb $(FLOW_DIR)/4_place.odb \
	  --threads $(NUM_CORES) --report-utilization
	CHECK_ODB=$(FLOW_DIR)/4_place.odb $(OPENROAD) flow/scripts/check_outline.tcl
else
check-floorplan:
	CHECK_ODB=$(FLOW_DIR)/4_place.odb $(OPENROAD) flow/scripts/check_floorplan.tcl
endif

PICTURE_STAGE ?= 4_place

picture:
	PICTURE_ODB=$(FLOW_DIR)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(FLOW_DIR)/$(PICTURE_STAGE).boxes $(OPENROAD) flow/scripts/picture.tcl
	$(PYTHON_EXE) flow/scripts/picture.py $(FLOW_DIR)/$(PICTURE_STAGE).boxes $(FLOW_DIR)/reports/$(PICTURE_STAGE).png

# the grade's constraints, generated from the 115 MHz constraints and the grade's own exceptions
GRADE_SDC = flow/constraints/canakkale_pns_125.sdc
GRADE_SDC_PATHS ?= $(wildcard flow/constraints/canakkale_pns_125_paths.sdc)
GRADE_SDC_MAKE = tclsh flow/scripts/grade_sdc.tcl flow/constraints/canakkale_pns.sdc $(GRADE_SDC_PATHS)

.PHONY: sdc-125 check-sdc-125

sdc-125:
	$(GRADE_SDC_MAKE) > $(GRADE_SDC).new
	mv $(GRADE_SDC).new $(GRADE_SDC)

# fails on its bad input from tests/cases:
#   make check-sdc-125 GRADE_SDC_PATHS=tests/cases/sdc_125_paths_added.sdc
check-sdc-125:
	mkdir -p build/sdc_125
	$(GRADE_SDC_MAKE) > build/sdc_125/canakkale_pns_125.sdc
	diff -u $(GRADE_SDC) build/sdc_125/canakkale_pns_125.sdc

# The grade's layout, and release 1.3's at both grades, are compared with the 115 MHz floorplan, whose pins and
# outline are release 1.1's.
DROP_IN_START ?= build/flow/2_floorplan.odb

# It is built as a plain `make floorplan` builds it. The variables that the grade's configuration exports are taken
# out of the sub-make's environment: VERILOG_DEFINES left in it made the 115 MHz netlist the grade's, and its
# floorplan a larger die than release 1.1's (run 023, where sign-off's frozen check failed on it). The rule then
# holds the netlist and stage files to release 1.1's (check-release-inputs), so that such a leak stops the grade's
# release in its first minutes; CI builds the floorplan through this rule. The rule stands only where the flow folder
# is not the floorplan's own, whose make builds it as a stage.
GRADE_EXPORTS := $(shell sed -n 's/^export \([A-Za-z0-9_]*\) .*/\1/p' flow/config_125.mk)
ifeq ($(filter VERILOG_DEFINES,$(GRADE_EXPORTS)),)
$(error flow/config_125.mk: no exported VERILOG_DEFINES found to keep out of the 115 MHz floorplan)
endif

.PHONY: drop-in-start
drop-in-start: $(DROP_IN_START)

ifneq ($(abspath $(FLOW_DIR)),$(abspath $(dir $(DROP_IN_START))))
$(DROP_IN_START):
	env $(addprefix -u ,$(GRADE_EXPORTS)) $(MAKE) floorplan GRADE=115 FLOW_DIR=$(patsubst %/,%,$(dir $(DROP_IN_START)))
	env $(addprefix -u ,$(GRADE_EXPORTS)) $(MAKE) check-release-inputs GRADE=115 \
	  FLOW_DIR=$(patsubst %/,%,$(dir $(DROP_IN_START))) || { rm -f $@; exit 1; }
endif

signoff signoff-once: $(DROP_IN_START)

ifeq ($(GRADE),125)
DROP_IN_DIR = build/drop_in_125

# pins, pin order and outline of the placed database, through sign-off's frozen check, which reads the layout as
# its final database; fails on its bad input from tests/cases:
#   make GRADE=125 check-drop-in DROP_IN_EDIT=tests/cases/drop_in_moved_pin.tcl
.PHONY: check-drop-in

check-drop-in: $(DROP_IN_START)
	rm -rf $(DROP_IN_DIR)
	mkdir -p $(DROP_IN_DIR)
ifdef DROP_IN_EDIT
	DROP_IN_SOURCE=$(FLOW_DIR)/4_place.odb DROP_IN_TARGET=$(DROP_IN_DIR)/6_final.odb $(OPENROAD) $(DROP_IN_EDIT)
else
	ln -s $(abspath $(FLOW_DIR)/4_place.odb) $(DROP_IN_DIR)/6_final.odb
endif
	signoff run $(SIGNOFF_CONFIG) --only frozen -D flow=$(DROP_IN_DIR) -D drop_in=$(DROP_IN_START) \
	  --out build/signoff/canakkale_pns_125.drop_in
endif

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.odb

flow: place check-floorplan

lint:
	verilator --lint-only -Wno-fatal --top-module $(DESIGN_NAME) $(VERILOG_FILES) \
	  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(m).v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v

power-sources:
	SOURCES_ODB=$(FLOW_DIR)/3_pdn.odb $(OPENROAD) flow/scripts/power_sources.tcl

port-table:
	PORT_ODB=$(FLOW_DIR)/6_final.odb PORT_DOCUMENT=doc/integration.rst $(OPENROAD) flow/scripts/port_table.tcl

# The whole sign-off run of release 1.3's layout, and every own check on its final views beside it, one after
# another; the target fails if any of them failed, and the checks' lines go to the log named below.
# `make signoff-base` does the same for the released layout of the frozen RTL (releases 1.1 and 1.2).
OWN_CHECKS = check-clock-tree check-utilization check-scan check-fourstate check-switch check-switch-netlist \
             check-switch-timed check-power check-views check-topmetal2

# Release 1.3's sign-off adds the review's testbench cases on its final netlist.
R13_OWN_CHECKS = $(OWN_CHECKS) check-review-netlists

define own_checks
	mkdir -p $(1)/logs
	( status=0; \
	  for check in $(5); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check $(2) || { echo "== $$check FAILED"; status=1; }; \
	  done; exit $$status ) > $(1)/logs/own_checks.log 2>&1 & own=$$!; \
	status=0; \
	signoff run $(3) -j $(SIGNOFF_JOBS) $(4) || status=1; \
	wait $$own || status=1; \
	grep "^== " $(1)/logs/own_checks.log; \
	exit $$status
endef

.PHONY: signoff-base signoff-once

signoff: r13-final
	$(call own_checks,$(R13_DIR),$(R13_VARS),$(R13_CONFIG),--record,$(R13_OWN_CHECKS))

# the release bars in the one sign-off run, where runs/signoff.csv holds the figures of a working build already
signoff-once: r13-final
	$(call own_checks,$(R13_DIR),$(R13_VARS),$(R13_CONFIG),--release --out $(SIGNOFF_RELEASE_DIR),$(R13_OWN_CHECKS))

signoff-base: final
	$(call own_checks,$(FLOW_DIR),SCAN_ODB=$(FLOW_DIR)/6_final.odb SWITCH_NETLIST=$(FLOW_DIR)/6_final.v,$(SIGNOFF_CONFIG),--record,$(OWN_CHECKS))

# A release run: the whole sign-off of release 1.3's layout with its record, then the release bars on the same
# build, and the checksums of what is handed off. With SIGNOFF_ONCE = 1 the release bars are the one sign-off run. The summary
# gives the verdicts and the wall time of each part.
SIGNOFF_ONCE ?= 0

release:
	mkdir -p $(RELEASE_DIR)
	status=0; start=$$(date +%s); \
	if [ "$(SIGNOFF_ONCE)" = 1 ]; then \
	  $(MAKE) --no-print-directory signoff-once > $(RELEASE_DIR)/signoff.log 2>&1 || status=1; \
	  middle=$$(date +%s); cp $(RELEASE_DIR)/signoff.log $(RELEASE_DIR)/release.log; \
	else \
	  $(MAKE) --no-print-directory signoff > $(RELEASE_DIR)/signoff.log 2>&1 || status=1; \
	  middle=$$(date +%s); \
	  signoff run $(R13_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_RELEASE_DIR) \
	    > $(RELEASE_DIR)/release.log 2>&1 || status=1; \
	fi; \
	end=$$(date +%s); \
	$(MAKE) --no-print-directory -s checksums $(R13_VARS) > $(RELEASE_DIR)/checksums.txt || status=1; \
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	  echo "make signoff: $$((middle - start)) s"; grep -h "^SIGNOFF\|^== " $(RELEASE_DIR)/signoff.log; \
	  echo "signoff run --release: $$((end - middle)) s"; grep -h "^SIGNOFF" $(RELEASE_DIR)/release.log; \
	  echo "wall time: $$((end - start)) s"; } | tee $(RELEASE_DIR)/summary.txt; \
	exit $$status

RELEASE_FILES = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(VIEWS_FILES)

checksums:
	python3 flow/scripts/checksums.py $(RELEASE_FILES)

openroad:
	$(STAGE) $(SCRIPT)

clean:
	rm -rf $(FLOW_DIR)
