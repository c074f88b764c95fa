# functional ECO of release 1.3 on the released layout
# The frozen RTL, testbench and flow stay as they are, so that the base flow rebuilds the released final database.
# eco/release_1_3.patch is applied to a copy of rtl/ and tb/, the copy is synthesized, and eco/release_1_3.tcl
# changes the released database into the ECO's, which the final stage and the views then take as their layout.
ECO_PATCH = eco/release_1_3.patch
ECO_SOURCE = build/eco/src
ECO_BASE ?= $(FLOW_DIR)
ifeq ($(GRADE),115)
ECO_DIR ?= build/eco1
ECO_CONFIG = signoff/canakkale_pns_eco1.toml
ECO_DESIGN = designs/canakkale_pns_eco1.json
ECO_VIEWS_DIR ?= build/views_eco1
else
ECO_DIR ?= build/eco1_125
ECO_CONFIG = signoff/canakkale_pns_125_eco1.toml
ECO_DESIGN = designs/canakkale_pns_125_eco1.json
ECO_VIEWS_DIR ?= build/views_eco1_125
endif
ECO_SYNTH_RESULTS = $(ECO_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(ECO_DIR))/orfs
ECO_STAGE = mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports && FLOW_DIR=$(ECO_DIR) $(OPENROAD)
ECO_FROZEN = $(sort $(wildcard rtl/*.sv model/*.py tests/unit/*)) tb/canakkale_pns_tb.sv

.PHONY: eco-source check-eco-patch eco-synth eco-start check-eco-start eco-route eco-final

# patched copy
# The copy is made again whenever a frozen file or the patch changes. The checksums of its RTL change only with their
# content, and the synthesis follows them, not the copy's dates.
ECO_DIGEST = build/eco/rtl.md5

eco-source: $(ECO_SOURCE)/patched

$(ECO_DIGEST): $(ECO_SOURCE)/patched
	test -f $@

$(ECO_SOURCE)/patched: $(ECO_PATCH) $(ECO_FROZEN)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/unit $(ECO_SOURCE)/tests/
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@
	cd $(ECO_SOURCE) && md5sum rtl/*.sv > rtl.md5.new
	if cmp -s $(ECO_SOURCE)/rtl.md5.new $(ECO_DIGEST); then rm $(ECO_SOURCE)/rtl.md5.new; \
	  else mkdir -p $(dir $(ECO_DIGEST)) && mv $(ECO_SOURCE)/rtl.md5.new $(ECO_DIGEST); fi

# The patch must apply to the frozen RTL and testbench exactly, without offsets taken on trust. It fails on its bad
# input from tests/cases:
#   make check-eco-patch ECO_PATCH=tests/cases/eco_patch_stale.patch
check-eco-patch:
	rm -rf build/eco_patch_check
	mkdir -p build/eco_patch_check
	mkdir -p build/eco_patch_check/tests
	cp -r rtl tb model build/eco_patch_check/
	cp -r tests/unit build/eco_patch_check/tests/
	patch -p1 -F0 --no-backup-if-mismatch -d build/eco_patch_check < $(ECO_PATCH) | tee build/eco_patch_check/patch.log
	! grep -i "offset\|fuzz\|reject\|reversed" build/eco_patch_check/patch.log

# synthesis of the patched copy, which equivalence takes as the ECO's reference netlist
eco-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v

$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(ECO_DIGEST)
	export VERILOG_FILES="$$(echo $(abspath $(ECO_SOURCE))/rtl/*.sv)"; $(ECO_ORFS) synth

# The ECO's reference netlist takes the modules that the patch changes from that synthesis and every other module
# from the released one (flow/scripts/eco_splice.py); sign-off's equivalence compares the ECO with it.
ECO_RELEASED_SYNTH = $(ECO_BASE)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v

# The released netlist is the base flow's synthesis, which its final database follows.
$(ECO_DIR)/eco_synth.v: $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(ECO_BASE)/6_final.odb $(ECO_PATCH) flow/scripts/eco_splice.py
	test -f $(ECO_RELEASED_SYNTH)
	python3 flow/scripts/eco_splice.py --released $(ECO_RELEASED_SYNTH) --patched $< --patch $(ECO_PATCH) > $@.new
	mv $@.new $@

# The next-state logic of the segment writer's pointer is copied from the reference netlist.
$(ECO_DIR)/eco_cone.tcl: $(ECO_DIR)/eco_synth.v flow/scripts/eco_cone.py
	python3 flow/scripts/eco_cone.py --netlist $< --top $(DESIGN_NAME) --instance u_segment_writer \
	  --registers '^write_pointer\[\d+\]' --prefix u_segment_writer/eco_pointer > $@.new
	mv $@.new $@

# The ECO starts from the released final database, as the base flow rebuilds it. Its checksum (the final DEF's for
# the grade, whose database file is not repeatable byte for byte) must be the released one. The check fails on its
# bad input from tests/cases:
#   make check-eco-start ECO_START_SUMS=tests/cases/eco_start_changed.md5
ECO_START_SUMS ?= eco/release_start_$(GRADE).md5

check-eco-start:
	cd $(ECO_BASE) && md5sum --check --strict $(abspath $(ECO_START_SUMS))

# The rules for the ECO's files stand only where its folder is not the base flow's, since the views and own checks
# of the ECO are made by a sub-make that takes the ECO's folder as FLOW_DIR.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_DIR)))
$(ECO_DIR)/7_2_route.odb: $(ECO_BASE)/6_final.odb $(ECO_DIR)/eco_cone.tcl eco/release_1_3.tcl
	$(MAKE) --no-print-directory check-eco-start
	export ECO_START=$(ECO_BASE)/6_final.odb ECO_CONE=$(ECO_DIR)/eco_cone.tcl; \
	  $(ECO_STAGE) eco/release_1_3.tcl 2>&1 | tee $(ECO_DIR)/logs/7_eco.log
	if [ -f $(ECO_BASE)/core_utilization ]; then cp $(ECO_BASE)/core_utilization $(ECO_DIR)/; fi

# Fill reads the removed cells' places from the start database.
$(ECO_DIR)/5_4_eco.odb: $(ECO_DIR)/7_2_route.odb eco/release_1_3_fill.tcl $(ECO_BASE)/6_final.odb
	export ECO_START=$(ECO_BASE)/6_final.odb; $(ECO_STAGE) eco/release_1_3_fill.tcl 2>&1 | tee $(ECO_DIR)/logs/7_fill.log

eco-route: $(ECO_DIR)/5_4_eco.odb

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_4_eco.odb flow/scripts/final.tcl
	$(ECO_STAGE) flow/scripts/final.tcl 2>&1 | tee $(ECO_DIR)/logs/6_final.log

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	cp $(ECO_DIR)/6_final.def $(ECO_SYNTH_RESULTS)/6_final.def
	$(ECO_ORFS) do-klayout_tech do-klayout do-gds-merged 2>&1 | tee $(ECO_DIR)/logs/6_gds.log
	cp $(ECO_SYNTH_RESULTS)/6_1_merged.gds $@
endif

eco-final: $(ECO_DIR)/6_final.gds

# The ECO's views, own checks and checksums take its folder as the layout's.
ECO_VARS = FLOW_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) VIEWS_DIR=$(ECO_VIEWS_DIR) CHECKS_DESIGN=$(ECO_DESIGN) CHECKS_DIR=$(ECO_DIR)/checks \
           SCAN_ODB=$(ECO_DIR)/6_final.odb SWITCH_NETLIST=$(ECO_DIR)/6_final.v

# The frozen design's RTL, testbench and vectors are the files of release 1.2's commit (b00029e), whose RTL builds
# release 1.1's netlist as well. The list is written once, from that commit:
#   git ls-tree -r --name-only b00029e rtl tb tests/cases | grep '\.sv$\|\.hex$' | xargs md5sum > eco/released_sources.md5
# It fails on its bad input from tests/cases:
#   make check-released-sources RELEASED_SOURCES=tests/cases/released_sources_changed.md5
RELEASED_SOURCES ?= eco/released_sources.md5

.PHONY: check-released-sources

check-released-sources:
	md5sum --check --strict --quiet $(RELEASED_SOURCES)
	echo "released sources: $$(grep -c . $(RELEASED_SOURCES)) files equal"

# layout picture of the ECO's final database, its added cells marked
.PHONY: eco-picture

eco-picture:
	PICTURE_ODB=$(ECO_DIR)/6_final.odb PICTURE_ADDED=$(ECO_DIR)/reports/eco_added.txt \
	  PICTURE_BOXES=$(ECO_DIR)/6_final.boxes $(OPENROAD) flow/scripts/eco_picture.tcl
	$(PYTHON_EXE) flow/scripts/eco_picture.py $(ECO_DIR)/6_final.boxes $(ECO_DIR)/reports/6_final_eco.png

# tests of the patched copy
# The phase-path unit benches of the copy, with its model of the writer's pointer, and the cases of the review of
# the released RTL (tests/unit/run_review_cases.py) against the copy's reference model: the alignment loop at enter
# shifts below the exit shift and at wrapping ones (PR-3) and at full scale, and the order and count of memory
# accesses and register writes after register writes and resets (PR-4, and transfers that presetn cuts).
.PHONY: test-eco check-review-cases check-review-netlists

test-eco: $(ECO_SOURCE)/patched
	python3 $(ECO_SOURCE)/tests/unit/run_phase_units.py --build build/unit/eco_phase
	python3 $(ECO_SOURCE)/tests/unit/run_phase_units.py --build build/unit/eco_phase_125 --speed-grade 125 align_loop
	python3 tests/unit/run_review_cases.py units --rtl $(ECO_SOURCE)/rtl --model-root $(ECO_SOURCE) --build build/unit/review

# Each case of the review fails on the released RTL with its own message and passes on the patched copy: the unit
# benches, and the testbench's cases stop_in_commit (PR-1) and restart_in_pass (PR-2) in both configurations.
check-review-cases: $(ECO_SOURCE)/patched
	python3 tests/unit/run_review_cases.py units --rtl rtl --model-root $(ECO_SOURCE) --build build/review/units_released \
	  --expect fail
	python3 tests/unit/run_review_cases.py units --rtl $(ECO_SOURCE)/rtl --model-root $(ECO_SOURCE) \
	  --build build/review/units_patched
	python3 tests/unit/run_review_cases.py bench --rtl rtl --build build/review/bench_released --expect fail
	python3 tests/unit/run_review_cases.py bench --rtl $(ECO_SOURCE)/rtl --build build/review/bench_patched

# The testbench's cases on the released final netlist, where they fail, and on the ECO's, where they pass.
REVIEW_GRADE = $(GRADE)

check-review-netlists: $(ECO_SOURCE)/patched
	python3 tests/unit/run_review_cases.py bench --rtl rtl --grade $(REVIEW_GRADE) --netlist $(ECO_BASE)/6_final.v \
	  --build $(FLOW_DIR)/review/released --expect fail
	python3 tests/unit/run_review_cases.py bench --rtl $(ECO_SOURCE)/rtl --grade $(REVIEW_GRADE) \
	  --netlist $(FLOW_DIR)/6_final.v --build $(FLOW_DIR)/review/eco

# A fault of the memory crossing needs no layout: the patched copy, with the fault planted by a patch from
# tests/cases, is synthesized, and its netlist takes the place of the final database that the crossings check
# reads. Only a sign-off fault runs it, in its copy of the project.
ECO_FAULT_PATCH ?=

.PHONY: eco-crossings-fault

eco-crossings-fault:
	test -n "$(ECO_FAULT_PATCH)"
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $(ECO_FAULT_PATCH))
	rm -rf build/eco_crossings
	export VERILOG_FILES="$$(echo $(abspath $(ECO_SOURCE))/rtl/*.sv)"; \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath build/eco_crossings)/orfs synth
	mkdir -p $(ECO_DIR)
	cp build/eco_crossings/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_synth.odb $(ECO_DIR)/6_final.odb
