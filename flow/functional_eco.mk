# release 1.3: the patched RTL and its layouts
# The frozen RTL, testbench and flow stay as they are, so that the base flow rebuilds the released final databases.
# eco/release_1_3.patch is applied to a copy of rtl/ and tb/, and the base flow's stages build the copy's layout in
# a folder of its own, on release 1.1's outline and pins at both grades. The functional ECO of the earlier patch
# (PR-1 to PR-4) on the released databases, eco/release_1_3.tcl and eco/release_1_3_fill.tcl, is not part of this
# build; it runs at commit ec0e09e, whose patch it matches (runs 025 to 027).
ECO_PATCH = eco/release_1_3.patch
ECO_SOURCE = build/eco/src
ifeq ($(GRADE),115)
R13_DIR ?= build/flow_r13
R13_CONFIG = signoff/canakkale_pns_r13.toml
R13_DESIGN = designs/canakkale_pns_r13.json
R13_VIEWS_DIR ?= build/views_r13
# release 1.1's die, core and rows, which the grade's configuration gives (one source for both)
R13_OUTLINE = $(foreach name,OUTLINE_DIE OUTLINE_CORE OUTLINE_ROWS,$(name)="$(shell sed -n 's/^export $(name) = //p' flow/config_125.mk)")
else
R13_DIR ?= build/flow_r13_125
R13_CONFIG = signoff/canakkale_pns_125_r13.toml
R13_DESIGN = designs/canakkale_pns_125_r13.json
R13_VIEWS_DIR ?= build/views_r13_125
R13_OUTLINE =
endif
ECO_FROZEN = $(sort $(wildcard rtl/*.sv model/*.py tests/unit/*)) tb/canakkale_pns_tb.sv

.PHONY: eco-source check-eco-patch r13-synth r13-final check-released-start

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

# release 1.3's layout
# A make of its own runs the base flow's stages in R13_DIR on the patched copy's RTL, with the same settings and
# scripts as the released configuration of the grade, and with release 1.1's outline: the floorplan is drawn on
# that core and checked against it (flow/scripts/check_outline.tcl), at 115 MHz as at the grade. Synthesis follows
# the checksums of the copy's RTL.
R13_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(R13_DIR) SYNTH_INPUTS=$(ECO_DIGEST) \
           VERILOG_FILES="$$(echo $(abspath $(ECO_SOURCE))/rtl/*.sv)" $(R13_OUTLINE) \
           FINAL_INPUT=5_6_shift_hold FINAL_SCRIPT=flow/scripts/final_r13.tcl

# closing rounds
# After the flow's ECO stage, two rounds of flow/scripts/eco.tcl on the routed database (flow/scripts/eco_r13.tcl),
# each routed, extracted and judged as the ECO stage's rounds are:
# - skew: the core tree's early groups of sinks get a delay cell in front of their buffer
#   (flow/scripts/eco_clock_skew.tcl), since on both routed layouts the own check read 0.608 and 0.613 ns of skew
#   against 0.6, and repair then mends the hold and setup that this changes;
# - shift: repair in mode shift, whose clocks the flow's constraints define only there, so that hold between the
#   trees, which scan_clk alone joins, is repaired too (sign-off read -0.028 ns at the fast corner in shift on the
#   115 MHz layout, from the memory crossing's write data into the engine's).
SKEW_TARGET ?= 0.55
ECO_R13 = flow/scripts/eco_r13.tcl flow/scripts/eco.tcl

# A round with nothing to change (no group early enough, no repair) writes its input again and extracts nothing, so
# the next round reads its input's parasitics, which are those of the same wires.
$(FLOW_DIR)/5_5_skew.odb: $(FLOW_DIR)/5_4_eco.odb $(ECO_R13) flow/scripts/eco_clock_skew.tcl flow/scripts/clock_tree.tcl
	rm -f $(FLOW_DIR)/5_5_skew_slow.spef $(FLOW_DIR)/5_5_skew_fast.spef
	export ECO_STEP=repair ECO_IN=5_4_eco ECO_OUT=5_5_skew ECO_EDITS=$(CURDIR)/flow/scripts/eco_clock_skew.tcl \
	  SKEW_TARGET=$(SKEW_TARGET); $(STAGE) flow/scripts/eco_r13.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_8_eco_skew.log
	if grep -qx "eco: nothing to change" $(FLOW_DIR)/logs/5_8_eco_skew.log; then \
	  for corner in slow fast; do cp $(FLOW_DIR)/5_4_eco_$$corner.spef $(FLOW_DIR)/5_5_skew_$$corner.spef; done; fi

$(FLOW_DIR)/5_6_shift_hold.odb: $(FLOW_DIR)/5_5_skew.odb $(ECO_R13)
	export SIGNOFF_MODE=shift ECO_STEP=repair ECO_IN=5_5_skew ECO_OUT=5_6_shift_hold; \
	  $(STAGE) flow/scripts/eco_r13.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_9_eco_shift.log

r13-synth: $(ECO_DIGEST)
	$(R13_MAKE) synth

r13-final: $(ECO_DIGEST)
	$(R13_MAKE) final

# The released final databases, as the base flow rebuilds them, are where the layouts of release 1.1 and 1.2 are
# compared with, and where the review's testbench cases fail (check-review-released). Their checksum (the final
# DEF's for the grade, whose database file is not repeatable byte for byte) must be the released one. The check fails
# on its bad input from tests/cases:
#   make check-released-start RELEASED_START_SUMS=tests/cases/eco_start_changed.md5
RELEASED_DIR ?= $(FLOW_DIR)
RELEASED_START_SUMS ?= eco/release_start_$(GRADE).md5

check-released-start:
	cd $(RELEASED_DIR) && md5sum --check --strict $(abspath $(RELEASED_START_SUMS))

# release 1.3's views, own checks and checksums take its folder as the layout's. Its utilization follows from the
# fixed core, as the grade's does, so it is reported from the floorplan's setting and not held.
R13_VARS = FLOW_DIR=$(R13_DIR) SYNTH_INPUTS=$(ECO_DIGEST) VIEWS_DIR=$(R13_VIEWS_DIR) CHECKS_DESIGN=$(R13_DESIGN) \
           CHECKS_DIR=$(R13_DIR)/checks SCAN_ODB=$(R13_DIR)/6_final.odb SWITCH_NETLIST=$(R13_DIR)/6_final.v \
           UTILIZATION_HELD=no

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

# layout picture of release 1.3's final database
.PHONY: r13-picture

r13-picture:
	$(MAKE) --no-print-directory picture $(R13_VARS) PICTURE_STAGE=6_final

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

# The testbench's cases on release 1.3's final netlist, where they pass, and on the released final netlist, where they
# fail (check-review-released, which needs the base flow's final database in RELEASED_DIR).
REVIEW_GRADE = $(GRADE)

.PHONY: check-review-released

check-review-netlists: $(ECO_SOURCE)/patched
	python3 tests/unit/run_review_cases.py bench --rtl $(ECO_SOURCE)/rtl --grade $(REVIEW_GRADE) \
	  --netlist $(FLOW_DIR)/6_final.v --build $(FLOW_DIR)/review/r13

check-review-released: $(ECO_SOURCE)/patched
	python3 tests/unit/run_review_cases.py bench --rtl rtl --grade $(REVIEW_GRADE) --netlist $(RELEASED_DIR)/6_final.v \
	  --build $(RELEASED_DIR)/review/released --expect fail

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
	mkdir -p $(R13_DIR)
	cp build/eco_crossings/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_synth.odb $(R13_DIR)/6_final.odb
