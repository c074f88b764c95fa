# engineering change stage of the 125 MHz grade, in place of flow/eco.mk (whose lines are release 1.1's)
.PHONY: eco

eco: $(FLOW_DIR)/5_4_eco.odb

# Two rounds as in flow/eco.mk, each from the better of the previous round's input and output
# (flow/scripts/eco_keep.py): run 020's two rounds each left setup worse, and the stage kept the last. Round 1
# repairs setup by cell size and pin swap only (ECO_SETUP_ARGS_1, see flow/scripts/eco_125.tcl): on run 020's
# routed database it went from -0.164 to +0.071 ns of setup and from -0.028 to +0.038 ns of hold, routed and
# extracted (run 022). Round 2 repairs as release 1.1's rounds do (ECO_SETUP_ARGS_2 empty). A round is kept only if
# it is better once routed and extracted.
ECO_125_SCRIPTS = flow/scripts/eco.tcl flow/scripts/eco_125.tcl flow/scripts/eco_keep.py

$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_3_antenna.odb $(ECO_125_SCRIPTS)
	export ECO_STEP=extract ECO_IN=5_3_antenna; $(STAGE) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_7_eco_extract.log
	export ECO_STEP=repair ECO_IN=5_3_antenna ECO_OUT=5_4_eco_1 ECO_SETUP_ARGS="$(ECO_SETUP_ARGS_1)"; $(STAGE) flow/scripts/eco_125.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_7_eco_1.log
	python3 flow/scripts/eco_keep.py --dir $(FLOW_DIR) --log $(FLOW_DIR)/logs/5_7_eco_1.log --input 5_3_antenna --output 5_4_eco_1 --kept 5_4_eco_1_kept | tee -a $(FLOW_DIR)/logs/5_7_eco_1.log
	export ECO_STEP=repair ECO_IN=5_4_eco_1_kept ECO_OUT=5_4_eco_2 ECO_SETUP_ARGS="$(ECO_SETUP_ARGS_2)"; $(STAGE) flow/scripts/eco_125.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_7_eco_2.log
	python3 flow/scripts/eco_keep.py --dir $(FLOW_DIR) --log $(FLOW_DIR)/logs/5_7_eco_2.log --input 5_4_eco_1_kept --output 5_4_eco_2 --kept 5_4_eco | tee -a $(FLOW_DIR)/logs/5_7_eco_2.log
