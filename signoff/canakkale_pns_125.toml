include = ["signoff/canakkale_pns_125.limits.toml", "signoff/canakkale_pns_common.toml"]
design = "designs/canakkale_pns_125.json"
patience = 4

[vars]
flow = "build/flow_125"
drop_in = "build/flow/2_floorplan.odb"

[files]
synth = "$flow/orfs/results/ihp-sg13g2/canakkale_pns/base/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The grade drops into release 1.1's place on the chip. The 115 MHz floorplan has the pins and outline of release
# 1.1's final layout (equal on run 015's build), and a clean checkout builds it with make floorplan.
[frozen]
start = "$drop_in"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "syn"
sdc = ["flow/constraints/canakkale_pns_125.sdc"]

[[mode]]
name = "ref"
sdc = ["flow/constraints/canakkale_pns_125.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/canakkale_pns_125.sdc"]

# The released design's access cancel clears the core end of the memory crossing through a reset synchronizer,
# whose output also clears the access flops that the engine takes in the running clock. The ECO's design clears
# the request synchronizer alone, and its configuration names that destination.
[[crossing]]
scheme = "reset"
from = ["u_cdc_access.cancel_q"]
reason = "the access cancel clears the core end of the memory crossing asynchronously (specification, register file and crossings)"
