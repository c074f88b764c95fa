include = "signoff/canakkale_pns.limits.toml"
design = "design.json"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/canakkale_pns/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "syn"
sdc = ["flow/constraints/canakkale_pns.sdc"]

[[mode]]
name = "ref"
sdc = ["flow/constraints/canakkale_pns.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/canakkale_pns.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement before the grid and stitching after global placement add the scan inputs of every register and drive scan_out, which the RTL ties low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
