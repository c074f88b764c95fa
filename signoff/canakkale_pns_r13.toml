include = ["signoff/canakkale_pns.limits.toml", "signoff/canakkale_pns_common.toml"]
design = "designs/canakkale_pns_r13.json"
patience = 4

# Release 1.3 of the 115 MHz design: the RTL with eco/release_1_3.patch (PR-1 to PR-4 and PR-7 to PR-9), laid out by the base
# flow's stages and settings in a folder of its own (make r13-final).
[vars]
flow = "build/flow_r13"
drop_in = "build/flow/2_floorplan.odb"

[files]
synth = "$flow/orfs/results/ihp-sg13g2/canakkale_pns/base/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Release 1.3 drops into release 1.1's place on the chip. The 115 MHz floorplan has the pins and outline of release
# 1.1's final layout (equal on run 015's build), and a clean checkout builds it with make drop-in-start.
[frozen]
start = "$drop_in"
keep = ["pins", "pin_order", "outline"]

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
