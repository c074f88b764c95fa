# engineering change stage on the routed database
.PHONY: eco

eco: $(FLOW_DIR)/5_4_eco.odb

# Two rounds, after an extraction as sign-off extracts in a session of its own. Each round repairs on the extracted
# parasitics, routes what it changed, and extracts its result again for the next. New nets are estimated from
# placement while they are repaired, and their routed wires can cost more: run 013's one round reached +0.167 ns of
# setup on its estimates and -0.099 ns once routed (fanout buffers on the butterfly's operand selects), so the second
# round mends what the first round's wires cost, on their extraction. A round with nothing left to mend writes its
# input again.
$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_3_antenna.odb flow/scripts/eco.tcl
	export ECO_STEP=extract ECO_IN=5_3_antenna; $(STAGE) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_7_eco_extract.log
	export ECO_STEP=repair ECO_IN=5_3_antenna ECO_OUT=5_4_eco_1; $(STAGE) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_7_eco_1.log
	export ECO_STEP=repair ECO_IN=5_4_eco_1 ECO_OUT=5_4_eco; $(STAGE) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_7_eco_2.log
