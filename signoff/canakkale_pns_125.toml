include = ["signoff/canakkale_pns_125.limits.toml", "signoff/canakkale_pns_common.toml"]
design = "designs/canakkale_pns_125.json"
patience = 4

[vars]
flow = "build/flow_125"

[files]
synth = "$flow/orfs/results/ihp-sg13g2/canakkale_pns/base/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "syn"
sdc = ["flow/constraints/canakkale_pns_125.sdc"]

[[mode]]
name = "ref"
sdc = ["flow/constraints/canakkale_pns_125.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/canakkale_pns_125.sdc"]
