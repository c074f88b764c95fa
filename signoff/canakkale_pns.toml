include = ["signoff/canakkale_pns.limits.toml", "signoff/canakkale_pns_common.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/orfs/results/ihp-sg13g2/canakkale_pns/base/1_2_yosys.v"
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

# The released design's access cancel clears the core end of the memory crossing through a reset synchronizer,
# whose output also clears the access flops that the engine takes in the running clock. The ECO's design clears
# the request synchronizer alone, and its configuration names that destination.
[[crossing]]
scheme = "reset"
from = ["u_cdc_access.cancel_q"]
reason = "the access cancel clears the core end of the memory crossing asynchronously (specification, register file and crossings)"
