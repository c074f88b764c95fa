include = ["signoff/canakkale_pns.limits.toml", "signoff/canakkale_pns_common.toml"]
design = "designs/canakkale_pns_eco1.json"
patience = 4

[vars]
flow = "build/eco1"
base = "build/flow"

[files]
synth = "$flow/eco_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "syn"
sdc = ["flow/constraints/canakkale_pns.sdc"]

[[mode]]
name = "ref"
sdc = ["flow/constraints/canakkale_pns.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/canakkale_pns.sdc"]


[[crossing]]
scheme = "reset"
from = ["u_cdc_access.cancel_q"]
to = ["u_cdc_access.u_request_sync.meta_q", "u_cdc_access.u_request_sync.q"]
reason = "the access cancel clears the core-side request synchronizer asynchronously and nothing else, so that a request caught in a stopped clock is never carried out (specification, memory crossing)"
# The ECO changes the released layout in place. Its start is the released final database, which the base flow
# rebuilds from the frozen RTL and scripts.
[frozen]
start = "$base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_segment_writer._1100_", "u_segment_writer._1101_", "u_segment_writer._1103_", "u_segment_writer._1104_",
    "u_segment_writer._1105_", "u_segment_writer._1106_", "u_segment_writer._1107_", "u_segment_writer._1108_",
    "u_segment_writer._1109_", "u_segment_writer._1110_", "u_segment_writer._1111_", "u_segment_writer._1112_",
    "u_segment_writer._1113_", "u_segment_writer._1114_", "u_segment_writer._1115_", "u_segment_writer._1116_",
    "u_segment_writer._1117_", "u_segment_writer._1118_", "u_segment_writer._1119_", "u_segment_writer._1120_",
    "u_segment_writer._1121_", "u_segment_writer._1122_", "u_segment_writer._1129_", "u_segment_writer._1130_",
    "u_segment_writer._1131_", "u_segment_writer._1133_", "u_segment_writer._1134_", "u_segment_writer._1364_",
    "u_segment_writer._1365_", "u_segment_writer._1366_"]
reason = "the segment writer's old pointer logic, whose gates lost every load when eco/release_1_3.tcl gave the pointer registers the next-state cone of the patched netlist, and which the ECO removes"

# The ECO's own targets, from the patch: 32 added gates (a gate each for PR-1, PR-3 and PR-4, and the 29 gates of
# the pointer's cone for PR-2) and the 30 gates of the old cone; no start cell resized or moved. The nets that the
# ECO routes again are those whose connections change, those of the antenna repair and the nets under the clock
# rule, which it routes again from their guides (129 on release 1.1's layout in run 025); the bound leaves room
# for a few more diodes.
[[goal]]
figure = "cells_added"
min = 32
max = 32

[[goal]]
figure = "cells_removed"
min = 30
max = 30

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# Each fix of the patch, taken out of the patched copy again, fails a test that passes with it.
[[fault]]
name = "residual_stale_word"
build = "patch -p1 -F0 -d build/eco/src -i ../../../tests/cases/eco_revert_pr1.patch"
fails = "bench:run/test=design_review"

[[fault]]
name = "writer_pointer_cleared"
build = "patch -p1 -F0 -d build/eco/src -i ../../../tests/cases/eco_revert_pr2.patch"
fails = "bench:run/test=design_review"

[[fault]]
name = "good_run_counts_bad"
build = "patch -p1 -F0 -d build/eco/src -i ../../../tests/cases/eco_revert_pr3.patch"
command = "python3 tests/unit/run_review_cases.py units --rtl build/eco/src/rtl --model-root build/eco/src --build build/unit/review_fault"
says = "align_loop enter below exit at 115 MHz: FAIL"

[[fault]]
name = "access_before_field"
build = "patch -p1 -F0 -d build/eco/src -i ../../../tests/cases/eco_revert_pr4.patch"
command = "python3 tests/unit/run_review_cases.py units --rtl build/eco/src/rtl --model-root build/eco/src --build build/unit/review_fault"
says = "apb_regfile access order seed 1: FAIL"

[[fault]]
name = "cancel_clears_access"
build = "make eco-crossings-fault ECO_FAULT_PATCH=tests/cases/eco_revert_cancel.patch"
fails = "crossings:reset/u_cdc_access.cancel_q"

[[fault]]
name = "cut_transfer_repeated"
build = "patch -p1 -F0 -d build/eco/src -i ../../../tests/cases/eco_revert_orphan.patch"
command = "python3 tests/unit/run_review_cases.py units --rtl build/eco/src/rtl --model-root build/eco/src --build build/unit/review_fault --case apb"
says = "apb_regfile access order seed 1: FAIL"

[[fault]]
name = "alignment_widths_wrap"
build = "patch -p1 -F0 -d build/eco/src -i ../../../tests/cases/eco_revert_widths.patch"
command = "python3 tests/unit/run_review_cases.py units --rtl build/eco/src/rtl --model-root build/eco/src --build build/unit/review_fault --case fullscale"
says = "align_loop full scale at 115 MHz: FAIL"
