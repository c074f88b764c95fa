# hand-off views
VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODEL_MODES = syn ref
VIEWS_SDC_MODES = syn ref shift
VIEW = $(VIEWS_DIR)/$(DESIGN_NAME)

VIEWS_ENV = VIEWS_ODB=$(FLOW_DIR)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
            SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)"
VIEWS_LOG = $(VIEWS_WORK)/logs
# A session fails on a Tcl error and on any name in the constraints that matched nothing.
VIEWS_RUN = run() { log=$$1; shift; "$$@" > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
            ! grep -H "not found\|^Error" $$log; }; run

VIEWS_MODELS = $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach side,max min,$(VIEW)_$(mode)_$(corner)_$(side).lib)))
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_SDC_MODES),$(VIEW)_$(mode).sdc)
VIEWS_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEWS_SPEFS) $(VIEWS_DIR)/parasitics.txt $(VIEWS_MODELS) $(VIEWS_SDCS)

.PHONY: views check-views check-topmetal2 views-source

views: $(VIEWS_FILES)
	ls -l $(VIEWS_FILES)

# The views take the final layout as it stands and never start the flow again. The list of its files changes only
# when one of them does, and the views follow it.
VIEWS_SOURCE = $(VIEWS_WORK)/source.txt

$(VIEWS_SOURCE): views-source
	mkdir -p $(VIEWS_LOG)
	ls -l --time-style=full-iso $(addprefix $(FLOW_DIR)/6_final.,odb gds v) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(VIEW).gds: $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/6_final.gds $@

$(VIEW).v: $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/6_final.v $@

$(VIEW).lef: $(VIEWS_SOURCE) flow/scripts/views_lef.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOG)
	$(VIEWS_RUN) $(VIEWS_LOG)/lef.log env $(VIEWS_ENV) VIEWS_LEF=$@ $(OPENROAD) flow/scripts/views_lef.tcl

$(VIEWS_SPEFS) $(VIEWS_DIR)/parasitics.txt &: $(VIEWS_SOURCE) flow/scripts/views_extract.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOG)
	$(VIEWS_RUN) $(VIEWS_LOG)/extract.log env $(VIEWS_ENV) $(OPENROAD) flow/scripts/views_extract.tcl

# One session for each mode and corner writes the model and the port figures; views_pair.py turns them into the
# late (max) and early (min) models of the pair.
VIEWS_PAIR = python3 flow/scripts/views_pair.py
VIEWS_MODEL_INPUTS = $(VIEWS_SOURCE) $(SDC_FILE) flow/scripts/views_mode.tcl flow/scripts/views_figures.tcl \
                     flow/scripts/views_pair.py

$(VIEW)_syn_%_max.lib $(VIEW)_syn_%_min.lib: $(VIEW)_%.spef $(VIEWS_MODEL_INPUTS)
	$(VIEWS_RUN) $(VIEWS_LOG)/model_syn_$*.log env $(VIEWS_ENV) VIEWS_MODE=syn VIEWS_CORNER=$* \
	  VIEWS_MODEL=$(VIEWS_WORK)/model_syn_$*.lib nice $(OPENROAD) flow/scripts/views_mode.tcl
	$(VIEWS_PAIR) --model $(VIEWS_WORK)/model_syn_$*.lib --derated $(VIEWS_WORK)/model_syn_$*.lib.derated \
	  --bare $(VIEWS_WORK)/model_syn_$*.lib.bare --late $(VIEW)_syn_$*_max.lib --early $(VIEW)_syn_$*_min.lib

$(VIEW)_ref_%_max.lib $(VIEW)_ref_%_min.lib: $(VIEW)_%.spef $(VIEWS_MODEL_INPUTS)
	$(VIEWS_RUN) $(VIEWS_LOG)/model_ref_$*.log env $(VIEWS_ENV) VIEWS_MODE=ref VIEWS_CORNER=$* \
	  VIEWS_MODEL=$(VIEWS_WORK)/model_ref_$*.lib nice $(OPENROAD) flow/scripts/views_mode.tcl
	$(VIEWS_PAIR) --model $(VIEWS_WORK)/model_ref_$*.lib --derated $(VIEWS_WORK)/model_ref_$*.lib.derated \
	  --bare $(VIEWS_WORK)/model_ref_$*.lib.bare --late $(VIEW)_ref_$*_max.lib --early $(VIEW)_ref_$*_min.lib

# The constraints are written at the slow corner. Their port delays name a register's clock pin as the reference,
# which every corner then times with its own latency.
$(VIEW)_%.sdc: $(VIEW)_slow_1p08V_125C.spef $(VIEWS_SOURCE) $(SDC_FILE) flow/scripts/views_mode.tcl
	$(VIEWS_RUN) $(VIEWS_LOG)/sdc_$*.log env $(VIEWS_ENV) VIEWS_MODE=$* VIEWS_CORNER=slow_1p08V_125C VIEWS_SDC=$@ \
	  nice $(OPENROAD) flow/scripts/views_mode.tcl

# checks on the views, each failing on its bad input from tests/cases:
#   make check-views VIEWS_MODEL_FAULT=tests/cases/views_model_slow_outputs.pl
#   make check-views VIEWS_MODEL_CASE=tests/cases/views_release_1_0_models
#   make check-views VIEWS_LEF_FAULT=tests/cases/views_lef_faults.pl
#   make check-views VIEWS_LEF_FAULT=tests/cases/views_lef_antenna.pl
#   make check-topmetal2 TOPMETAL2_CASE=tests/cases/topmetal2_close_lines.py
VIEWS_FIGURES = $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/flat_$(mode)_$(corner).txt))
VIEWS_STA = nice sta -no_init -no_splash -threads $(NUM_CORES) -exit checks/views_flat.tcl

# flat timing from the hand-off netlist, parasitics and constraints
$(VIEWS_WORK)/flat_syn_%.txt: $(VIEW).v $(VIEW)_%.spef $(VIEW)_syn.sdc checks/views_flat.tcl flow/scripts/views_figures.tcl
	$(VIEWS_RUN) $(VIEWS_LOG)/flat_syn_$*.log env $(VIEWS_ENV) VIEWS_MODE=syn VIEWS_CORNER=$* VIEWS_FIGURES=$@.new $(VIEWS_STA)
	mv $@.new $@

$(VIEWS_WORK)/flat_ref_%.txt: $(VIEW).v $(VIEW)_%.spef $(VIEW)_ref.sdc checks/views_flat.tcl flow/scripts/views_figures.tcl
	$(VIEWS_RUN) $(VIEWS_LOG)/flat_ref_$*.log env $(VIEWS_ENV) VIEWS_MODE=ref VIEWS_CORNER=$* VIEWS_FIGURES=$@.new $(VIEWS_STA)
	mv $@.new $@

# a chip around the block that reads each pair, and release 1.0's single models read the same way for the case
VIEWS_CHIPS = $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/chip_$(mode)_$(corner).txt))
VIEWS_CHIP_STA = nice sta -no_init -no_splash -exit checks/views_chip.tcl
VIEWS_CASE = $(VIEWS_WORK)/case

$(VIEWS_WORK)/chip_syn_%.txt: $(VIEW)_syn_%_max.lib $(VIEW)_syn_%_min.lib checks/views_chip.tcl tests/cases/views_chip.v
	$(VIEWS_RUN) $(VIEWS_LOG)/chip_syn_$*.log env $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MAX_LIB=$(VIEW)_syn_$*_max.lib \
	  VIEWS_MIN_LIB=$(VIEW)_syn_$*_min.lib VIEWS_CHIP=$@.new $(VIEWS_CHIP_STA)
	mv $@.new $@

$(VIEWS_WORK)/chip_ref_%.txt: $(VIEW)_ref_%_max.lib $(VIEW)_ref_%_min.lib checks/views_chip.tcl tests/cases/views_chip.v
	$(VIEWS_RUN) $(VIEWS_LOG)/chip_ref_$*.log env $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MAX_LIB=$(VIEW)_ref_$*_max.lib \
	  VIEWS_MIN_LIB=$(VIEW)_ref_$*_min.lib VIEWS_CHIP=$@.new $(VIEWS_CHIP_STA)
	mv $@.new $@

.PHONY: views-case
views-case:
	mkdir -p $(VIEWS_CASE) $(VIEWS_LOG)
	for mode in $(VIEWS_MODEL_MODES); do for corner in $(VIEWS_CORNERS); do \
	  model=$(VIEWS_CASE)/$(DESIGN_NAME)_$${mode}_$$corner.lib; \
	  gunzip -c $(VIEWS_MODEL_CASE)/$(DESIGN_NAME)_$${mode}_$$corner.lib.gz > $$model || exit 1; \
	  $(VIEWS_RUN) $(VIEWS_LOG)/case_chip_$${mode}_$$corner.log env $(VIEWS_ENV) VIEWS_CORNER=$$corner \
	    VIEWS_MAX_LIB=$$model VIEWS_MIN_LIB=$$model VIEWS_CHIP=$(VIEWS_WORK)/case_chip_$${mode}_$$corner.txt \
	    $(VIEWS_CHIP_STA) || exit 1; \
	done; done

# Shift has no timing model, and its constraints are only read on the netlist.
$(VIEWS_WORK)/shift_read.txt: $(VIEW).v $(VIEW)_slow_1p08V_125C.spef $(VIEW)_shift.sdc checks/views_flat.tcl
	$(VIEWS_RUN) $(VIEWS_LOG)/flat_shift.log env $(VIEWS_ENV) VIEWS_MODE=shift VIEWS_CORNER=slow_1p08V_125C $(VIEWS_STA)
	tail -1 $(VIEWS_LOG)/flat_shift.log > $@

check-views: $(VIEWS_MODELS) $(VIEWS_FIGURES) $(VIEWS_CHIPS) $(VIEWS_WORK)/shift_read.txt $(VIEW).lef $(VIEW).gds \
             $(if $(VIEWS_MODEL_CASE),views-case)
	status=0; \
	echo "== timing models against flat timing"; \
	python3 checks/views_models.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) --design $(DESIGN_NAME) \
	  --modes $(VIEWS_MODEL_MODES) --corners $(VIEWS_CORNERS) $(if $(VIEWS_MODEL_FAULT),--fault $(VIEWS_MODEL_FAULT)) \
	  $(if $(VIEWS_MODEL_CASE),--models $(VIEWS_CASE) --single --chip case_chip) || status=1; \
	echo "== LEF against GDS and netlist"; \
	$(PYTHON_EXE) checks/views_lef.py --lef $(VIEW).lef --gds $(VIEW).gds --design $(DESIGN_NAME) --work $(VIEWS_WORK) \
	  --netlist $(VIEW).v --cell-lefs $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  $(if $(VIEWS_LEF_FAULT),--fault $(VIEWS_LEF_FAULT)) || status=1; \
	exit $$status

TOPMETAL2_GDS ?= $(FLOW_DIR)/6_final.gds
TOPMETAL2_CASE_GDS = $(VIEWS_WORK)/$(basename $(notdir $(TOPMETAL2_CASE))).gds

check-topmetal2:
ifdef TOPMETAL2_CASE
	mkdir -p $(VIEWS_LOG)
	$(PYTHON_EXE) $(TOPMETAL2_CASE) $(TOPMETAL2_CASE_GDS)
	$(PYTHON_EXE) checks/topmetal2.py --gds $(TOPMETAL2_CASE_GDS)
else
	$(PYTHON_EXE) checks/topmetal2.py --gds $(TOPMETAL2_GDS) --top $(DESIGN_NAME)
endif
