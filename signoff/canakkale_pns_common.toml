# shared by the 115 MHz design and the 125 MHz grade, which have the same macros, scan, crossings and grid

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

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned; the byte offset bits are not decoded (interface, register map)"

[[timing.offset]]
name = ["u_reset_control/u_ref_reset/meta_q*"]
reason = "first stage of the clk_ref reset synchronizer, clocked from the clk_ref pin ahead of the mux and the core tree; its only port is the asynchronous rst_n, which has no port budget, so the early clock changes no pin timing"

[[retimed]]
registers = ["u_cordic_vector.stage[0].z_q[21]", "u_cordic_vector.stage[1].z_q[0]", "u_cordic_vector.stage[2].z_q[0]", "u_cordic_vector.stage[3].z_q[0]", "u_cordic_vector.stage[4].z_q[0]", "u_cordic_vector.stage[5].z_q[0]", "u_cordic_vector.stage[6].z_q[0]", "u_cordic_vector.stage[7].z_q[0]", "u_cordic_vector.stage[8].z_q[0]", "u_cordic_vector.stage[10].z_q[0]", "u_cordic_vector.stage[11].z_q[0]", "u_cordic_vector.stage[12].z_q[0]", "u_cordic_vector.stage[13].z_q[0]", "u_cordic_vector.stage[14].z_q[0]", "u_cordic_vector.stage[15].z_q[0]", "u_cordic_vector.stage[16].z_q[0]", "u_cordic_vector.stage[17].z_q[0]", "u_cordic_vector.stage[18].z_q[0]", "u_cordic_vector.stage[19].z_q[0]", "u_cordic_vector.stage[20].z_q[0]", "u_cordic_vector.stage[10].z_in[0]", "phase_a[0]", "phase_b[0]"]
reason = "angle-accumulator bits of the vectoring CORDIC (and the phase outputs' bit 0 that they feed) that synthesis proved constant and removed"

# clock domain crossings (specification, register file and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_access.acknowledge_q", "u_cdc_access.cancel_q", "u_cdc_access.request_q", "u_cdc_access.u_confirm_sync.q", "u_cdc_bundle.acknowledge_q", "u_cdc_bundle.request_q", "u_cdc_snapshot.acknowledge_q", "u_cdc_snapshot.request_q", "u_core_control.core_held", "u_core_control.flags", "u_core_control.unit_status_q"]
reason = "request and acknowledge toggles of the three handshakes, the access cancel and confirm, and the status and flag bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regfile.source_select"]
to = ["u_core_control.u_source_select_sync.meta_q"]
reason = "the clock select into the core's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_apb_regfile.source_select", "u_clock_control.u_clock_mux.syn_meta_q", "u_clock_control.u_clock_mux.ref_meta_q"]
to = ["u_clock_control.u_clock_mux.syn_meta_q", "u_clock_control.u_clock_mux.ref_meta_q"]
reason = "glitch-free mux: each side's first stage takes the select together with the other side's first stage and enable, on the falling edge of its own source, so that a reversal within a switch never starts both sides (specification, glitch-free mux); the switch simulations on RTL and netlists cover it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_reset.meta_q", "u_reset_control.u_core_reset.release_q", "u_reset_control.u_ref_reset.meta_q", "u_reset_control.u_ref_reset.release_q", "u_reset_control.u_syn_reset.meta_q", "u_reset_control.u_syn_reset.release_q", "u_reset_control.core_apb_meta_q"]
modes = ["syn", "ref"]
reason = "rst_n asserts asynchronously and is released through a two-flop synchronizer in each clock domain, and into pclk as well (specification, resets)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_control.u_apb_reset.meta_q", "u_reset_control.u_apb_reset.release_q"]
modes = ["syn", "ref"]
reason = "presetn asserts asynchronously and is released through the pclk reset synchronizer (specification, resets)"

[[crossing]]
scheme = "reset"
from = ["u_core_control.core_reset_q", "u_core_control.res_clock_select"]
reason = "flags that set a synchronizer of the other domain asynchronously: the core's reset flag and clock select are taken into pclk as reset flags (specification, register file and crossings)"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode high every reset synchronizer passes its raw input, and the tester holds both resets inactive while shifting"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_access.mem_write", "u_cdc_access.mem_wdata", "u_cdc_access.mem_addr", "u_cdc_access.error", "u_cdc_access.rdata", "u_cdc_snapshot.hold_q", "u_cdc_bundle.data"]
reason = "held data of the access, snapshot and register-bundle handshakes: it is stable from before the request toggles until the acknowledge returns, and is taken only on the synchronized toggle"

# written by flow/scripts/power_sources.tcl (make power-sources) from the block's TopMetal1 straps
[power]
sources.VDD = [
    ["TopMetal1", 2217.76, 67.50],
    ["TopMetal1", 2217.76, 217.50],
    ["TopMetal1", 2217.76, 367.50],
    ["TopMetal1", 2217.76, 517.50],
    ["TopMetal1", 2217.76, 667.50],
    ["TopMetal1", 2217.76, 817.50],
    ["TopMetal1", 2217.76, 967.50],
    ["TopMetal1", 2217.76, 1117.50],
    ["TopMetal1", 2217.76, 1267.50],
    ["TopMetal1", 2217.76, 1417.50],
    ["TopMetal1", 2167.36, 67.50],
    ["TopMetal1", 2167.36, 217.50],
    ["TopMetal1", 2167.36, 367.50],
    ["TopMetal1", 2167.36, 517.50],
    ["TopMetal1", 2167.36, 667.50],
    ["TopMetal1", 2167.36, 817.50],
    ["TopMetal1", 2167.36, 967.50],
    ["TopMetal1", 2167.36, 1117.50],
    ["TopMetal1", 2167.36, 1267.50],
    ["TopMetal1", 2167.36, 1417.50],
    ["TopMetal1", 2116.96, 67.50],
    ["TopMetal1", 2116.96, 217.50],
    ["TopMetal1", 2116.96, 367.50],
    ["TopMetal1", 2116.96, 517.50],
    ["TopMetal1", 2116.96, 667.50],
    ["TopMetal1", 2116.96, 817.50],
    ["TopMetal1", 2116.96, 967.50],
    ["TopMetal1", 2116.96, 1117.50],
    ["TopMetal1", 2116.96, 1267.50],
    ["TopMetal1", 2116.96, 1417.50],
    ["TopMetal1", 2066.56, 67.50],
    ["TopMetal1", 2066.56, 217.50],
    ["TopMetal1", 2066.56, 367.50],
    ["TopMetal1", 2066.56, 517.50],
    ["TopMetal1", 2066.56, 667.50],
    ["TopMetal1", 2066.56, 817.50],
    ["TopMetal1", 2066.56, 967.50],
    ["TopMetal1", 2066.56, 1117.50],
    ["TopMetal1", 2066.56, 1267.50],
    ["TopMetal1", 2066.56, 1417.50],
    ["TopMetal1", 2016.16, 67.50],
    ["TopMetal1", 2016.16, 217.50],
    ["TopMetal1", 2016.16, 367.50],
    ["TopMetal1", 2016.16, 517.50],
    ["TopMetal1", 2016.16, 667.50],
    ["TopMetal1", 2016.16, 817.50],
    ["TopMetal1", 2016.16, 967.50],
    ["TopMetal1", 2016.16, 1117.50],
    ["TopMetal1", 2016.16, 1267.50],
    ["TopMetal1", 2016.16, 1417.50],
    ["TopMetal1", 1965.76, 67.50],
    ["TopMetal1", 1965.76, 217.50],
    ["TopMetal1", 1965.76, 367.50],
    ["TopMetal1", 1965.76, 517.50],
    ["TopMetal1", 1965.76, 667.50],
    ["TopMetal1", 1965.76, 817.50],
    ["TopMetal1", 1965.76, 967.50],
    ["TopMetal1", 1965.76, 1117.50],
    ["TopMetal1", 1965.76, 1267.50],
    ["TopMetal1", 1965.76, 1417.50],
    ["TopMetal1", 1915.36, 67.50],
    ["TopMetal1", 1915.36, 217.50],
    ["TopMetal1", 1915.36, 367.50],
    ["TopMetal1", 1915.36, 517.50],
    ["TopMetal1", 1915.36, 667.50],
    ["TopMetal1", 1915.36, 817.50],
    ["TopMetal1", 1915.36, 967.50],
    ["TopMetal1", 1915.36, 1117.50],
    ["TopMetal1", 1915.36, 1267.50],
    ["TopMetal1", 1915.36, 1417.50],
    ["TopMetal1", 1864.96, 67.50],
    ["TopMetal1", 1864.96, 217.50],
    ["TopMetal1", 1864.96, 367.50],
    ["TopMetal1", 1864.96, 517.50],
    ["TopMetal1", 1864.96, 667.50],
    ["TopMetal1", 1864.96, 817.50],
    ["TopMetal1", 1864.96, 967.50],
    ["TopMetal1", 1864.96, 1117.50],
    ["TopMetal1", 1864.96, 1267.50],
    ["TopMetal1", 1864.96, 1417.50],
    ["TopMetal1", 1814.56, 67.50],
    ["TopMetal1", 1814.56, 217.50],
    ["TopMetal1", 1814.56, 367.50],
    ["TopMetal1", 1814.56, 517.50],
    ["TopMetal1", 1814.56, 667.50],
    ["TopMetal1", 1814.56, 817.50],
    ["TopMetal1", 1814.56, 967.50],
    ["TopMetal1", 1814.56, 1117.50],
    ["TopMetal1", 1814.56, 1267.50],
    ["TopMetal1", 1814.56, 1417.50],
    ["TopMetal1", 1764.16, 67.50],
    ["TopMetal1", 1764.16, 217.50],
    ["TopMetal1", 1764.16, 367.50],
    ["TopMetal1", 1764.16, 517.50],
    ["TopMetal1", 1764.16, 667.50],
    ["TopMetal1", 1764.16, 817.50],
    ["TopMetal1", 1764.16, 967.50],
    ["TopMetal1", 1764.16, 1117.50],
    ["TopMetal1", 1764.16, 1267.50],
    ["TopMetal1", 1764.16, 1417.50],
    ["TopMetal1", 1713.76, 67.50],
    ["TopMetal1", 1713.76, 217.50],
    ["TopMetal1", 1713.76, 367.50],
    ["TopMetal1", 1713.76, 517.50],
    ["TopMetal1", 1713.76, 667.50],
    ["TopMetal1", 1713.76, 817.50],
    ["TopMetal1", 1713.76, 967.50],
    ["TopMetal1", 1713.76, 1117.50],
    ["TopMetal1", 1713.76, 1267.50],
    ["TopMetal1", 1713.76, 1417.50],
    ["TopMetal1", 1663.36, 67.50],
    ["TopMetal1", 1663.36, 217.50],
    ["TopMetal1", 1663.36, 367.50],
    ["TopMetal1", 1663.36, 517.50],
    ["TopMetal1", 1663.36, 667.50],
    ["TopMetal1", 1663.36, 817.50],
    ["TopMetal1", 1663.36, 967.50],
    ["TopMetal1", 1663.36, 1117.50],
    ["TopMetal1", 1663.36, 1267.50],
    ["TopMetal1", 1663.36, 1417.50],
    ["TopMetal1", 1612.96, 67.50],
    ["TopMetal1", 1612.96, 217.50],
    ["TopMetal1", 1612.96, 367.50],
    ["TopMetal1", 1612.96, 517.50],
    ["TopMetal1", 1612.96, 667.50],
    ["TopMetal1", 1612.96, 817.50],
    ["TopMetal1", 1612.96, 967.50],
    ["TopMetal1", 1612.96, 1117.50],
    ["TopMetal1", 1612.96, 1267.50],
    ["TopMetal1", 1612.96, 1417.50],
    ["TopMetal1", 1562.56, 67.50],
    ["TopMetal1", 1562.56, 217.50],
    ["TopMetal1", 1562.56, 367.50],
    ["TopMetal1", 1562.56, 517.50],
    ["TopMetal1", 1562.56, 667.50],
    ["TopMetal1", 1562.56, 817.50],
    ["TopMetal1", 1562.56, 967.50],
    ["TopMetal1", 1562.56, 1117.50],
    ["TopMetal1", 1562.56, 1267.50],
    ["TopMetal1", 1562.56, 1417.50],
    ["TopMetal1", 1512.16, 67.50],
    ["TopMetal1", 1512.16, 217.50],
    ["TopMetal1", 1512.16, 367.50],
    ["TopMetal1", 1512.16, 517.50],
    ["TopMetal1", 1512.16, 667.50],
    ["TopMetal1", 1512.16, 817.50],
    ["TopMetal1", 1512.16, 967.50],
    ["TopMetal1", 1512.16, 1117.50],
    ["TopMetal1", 1512.16, 1267.50],
    ["TopMetal1", 1512.16, 1417.50],
    ["TopMetal1", 1461.76, 67.50],
    ["TopMetal1", 1461.76, 217.50],
    ["TopMetal1", 1461.76, 367.50],
    ["TopMetal1", 1461.76, 517.50],
    ["TopMetal1", 1461.76, 667.50],
    ["TopMetal1", 1461.76, 817.50],
    ["TopMetal1", 1461.76, 967.50],
    ["TopMetal1", 1461.76, 1117.50],
    ["TopMetal1", 1461.76, 1267.50],
    ["TopMetal1", 1461.76, 1417.50],
    ["TopMetal1", 1411.36, 67.50],
    ["TopMetal1", 1411.36, 217.50],
    ["TopMetal1", 1411.36, 367.50],
    ["TopMetal1", 1411.36, 517.50],
    ["TopMetal1", 1411.36, 667.50],
    ["TopMetal1", 1411.36, 817.50],
    ["TopMetal1", 1411.36, 967.50],
    ["TopMetal1", 1411.36, 1117.50],
    ["TopMetal1", 1411.36, 1267.50],
    ["TopMetal1", 1411.36, 1417.50],
    ["TopMetal1", 1360.96, 67.50],
    ["TopMetal1", 1360.96, 217.50],
    ["TopMetal1", 1360.96, 367.50],
    ["TopMetal1", 1360.96, 517.50],
    ["TopMetal1", 1360.96, 667.50],
    ["TopMetal1", 1360.96, 817.50],
    ["TopMetal1", 1360.96, 967.50],
    ["TopMetal1", 1360.96, 1117.50],
    ["TopMetal1", 1360.96, 1267.50],
    ["TopMetal1", 1360.96, 1417.50],
    ["TopMetal1", 1310.56, 67.50],
    ["TopMetal1", 1310.56, 217.50],
    ["TopMetal1", 1310.56, 367.50],
    ["TopMetal1", 1310.56, 517.50],
    ["TopMetal1", 1310.56, 667.50],
    ["TopMetal1", 1310.56, 817.50],
    ["TopMetal1", 1310.56, 967.50],
    ["TopMetal1", 1310.56, 1117.50],
    ["TopMetal1", 1310.56, 1267.50],
    ["TopMetal1", 1310.56, 1417.50],
    ["TopMetal1", 1260.16, 67.50],
    ["TopMetal1", 1260.16, 217.50],
    ["TopMetal1", 1260.16, 367.50],
    ["TopMetal1", 1260.16, 517.50],
    ["TopMetal1", 1260.16, 667.50],
    ["TopMetal1", 1260.16, 817.50],
    ["TopMetal1", 1260.16, 967.50],
    ["TopMetal1", 1260.16, 1117.50],
    ["TopMetal1", 1260.16, 1267.50],
    ["TopMetal1", 1260.16, 1417.50],
    ["TopMetal1", 1209.76, 67.50],
    ["TopMetal1", 1209.76, 217.50],
    ["TopMetal1", 1209.76, 367.50],
    ["TopMetal1", 1209.76, 517.50],
    ["TopMetal1", 1209.76, 667.50],
    ["TopMetal1", 1209.76, 817.50],
    ["TopMetal1", 1209.76, 967.50],
    ["TopMetal1", 1209.76, 1117.50],
    ["TopMetal1", 1209.76, 1267.50],
    ["TopMetal1", 1209.76, 1417.50],
    ["TopMetal1", 1159.36, 67.50],
    ["TopMetal1", 1159.36, 217.50],
    ["TopMetal1", 1159.36, 367.50],
    ["TopMetal1", 1159.36, 517.50],
    ["TopMetal1", 1159.36, 667.50],
    ["TopMetal1", 1159.36, 817.50],
    ["TopMetal1", 1159.36, 967.50],
    ["TopMetal1", 1159.36, 1117.50],
    ["TopMetal1", 1159.36, 1267.50],
    ["TopMetal1", 1159.36, 1417.50],
    ["TopMetal1", 1108.96, 67.50],
    ["TopMetal1", 1108.96, 217.50],
    ["TopMetal1", 1108.96, 367.50],
    ["TopMetal1", 1108.96, 517.50],
    ["TopMetal1", 1108.96, 667.50],
    ["TopMetal1", 1108.96, 817.50],
    ["TopMetal1", 1108.96, 967.50],
    ["TopMetal1", 1108.96, 1117.50],
    ["TopMetal1", 1108.96, 1267.50],
    ["TopMetal1", 1108.96, 1417.50],
    ["TopMetal1", 1058.56, 67.50],
    ["TopMetal1", 1058.56, 217.50],
    ["TopMetal1", 1058.56, 367.50],
    ["TopMetal1", 1058.56, 517.50],
    ["TopMetal1", 1058.56, 667.50],
    ["TopMetal1", 1058.56, 817.50],
    ["TopMetal1", 1058.56, 967.50],
    ["TopMetal1", 1058.56, 1117.50],
    ["TopMetal1", 1058.56, 1267.50],
    ["TopMetal1", 1058.56, 1417.50],
    ["TopMetal1", 1008.16, 67.50],
    ["TopMetal1", 1008.16, 217.50],
    ["TopMetal1", 1008.16, 367.50],
    ["TopMetal1", 1008.16, 517.50],
    ["TopMetal1", 1008.16, 667.50],
    ["TopMetal1", 1008.16, 817.50],
    ["TopMetal1", 1008.16, 967.50],
    ["TopMetal1", 1008.16, 1117.50],
    ["TopMetal1", 1008.16, 1267.50],
    ["TopMetal1", 1008.16, 1417.50],
    ["TopMetal1", 957.76, 67.50],
    ["TopMetal1", 957.76, 217.50],
    ["TopMetal1", 957.76, 367.50],
    ["TopMetal1", 957.76, 517.50],
    ["TopMetal1", 957.76, 667.50],
    ["TopMetal1", 957.76, 817.50],
    ["TopMetal1", 957.76, 967.50],
    ["TopMetal1", 957.76, 1117.50],
    ["TopMetal1", 957.76, 1267.50],
    ["TopMetal1", 957.76, 1417.50],
    ["TopMetal1", 907.36, 67.50],
    ["TopMetal1", 907.36, 217.50],
    ["TopMetal1", 907.36, 367.50],
    ["TopMetal1", 907.36, 517.50],
    ["TopMetal1", 907.36, 667.50],
    ["TopMetal1", 907.36, 817.50],
    ["TopMetal1", 907.36, 967.50],
    ["TopMetal1", 907.36, 1117.50],
    ["TopMetal1", 907.36, 1267.50],
    ["TopMetal1", 907.36, 1417.50],
    ["TopMetal1", 856.96, 67.50],
    ["TopMetal1", 856.96, 217.50],
    ["TopMetal1", 856.96, 367.50],
    ["TopMetal1", 856.96, 517.50],
    ["TopMetal1", 856.96, 667.50],
    ["TopMetal1", 856.96, 817.50],
    ["TopMetal1", 856.96, 967.50],
    ["TopMetal1", 856.96, 1117.50],
    ["TopMetal1", 856.96, 1267.50],
    ["TopMetal1", 856.96, 1417.50],
    ["TopMetal1", 806.56, 67.50],
    ["TopMetal1", 806.56, 217.50],
    ["TopMetal1", 806.56, 367.50],
    ["TopMetal1", 806.56, 517.50],
    ["TopMetal1", 806.56, 667.50],
    ["TopMetal1", 806.56, 817.50],
    ["TopMetal1", 806.56, 967.50],
    ["TopMetal1", 806.56, 1117.50],
    ["TopMetal1", 806.56, 1267.50],
    ["TopMetal1", 806.56, 1417.50],
    ["TopMetal1", 756.16, 67.50],
    ["TopMetal1", 756.16, 217.50],
    ["TopMetal1", 756.16, 367.50],
    ["TopMetal1", 756.16, 517.50],
    ["TopMetal1", 756.16, 667.50],
    ["TopMetal1", 756.16, 817.50],
    ["TopMetal1", 756.16, 967.50],
    ["TopMetal1", 756.16, 1117.50],
    ["TopMetal1", 756.16, 1267.50],
    ["TopMetal1", 756.16, 1417.50],
    ["TopMetal1", 705.76, 67.50],
    ["TopMetal1", 705.76, 217.50],
    ["TopMetal1", 705.76, 367.50],
    ["TopMetal1", 705.76, 517.50],
    ["TopMetal1", 705.76, 667.50],
    ["TopMetal1", 705.76, 817.50],
    ["TopMetal1", 705.76, 967.50],
    ["TopMetal1", 705.76, 1117.50],
    ["TopMetal1", 705.76, 1267.50],
    ["TopMetal1", 705.76, 1417.50],
    ["TopMetal1", 655.36, 67.50],
    ["TopMetal1", 655.36, 217.50],
    ["TopMetal1", 655.36, 367.50],
    ["TopMetal1", 655.36, 517.50],
    ["TopMetal1", 655.36, 667.50],
    ["TopMetal1", 655.36, 817.50],
    ["TopMetal1", 655.36, 967.50],
    ["TopMetal1", 655.36, 1117.50],
    ["TopMetal1", 655.36, 1267.50],
    ["TopMetal1", 655.36, 1417.50],
    ["TopMetal1", 604.96, 67.50],
    ["TopMetal1", 604.96, 217.50],
    ["TopMetal1", 604.96, 367.50],
    ["TopMetal1", 604.96, 517.50],
    ["TopMetal1", 604.96, 667.50],
    ["TopMetal1", 604.96, 817.50],
    ["TopMetal1", 604.96, 967.50],
    ["TopMetal1", 604.96, 1117.50],
    ["TopMetal1", 604.96, 1267.50],
    ["TopMetal1", 604.96, 1417.50],
    ["TopMetal1", 554.56, 67.50],
    ["TopMetal1", 554.56, 217.50],
    ["TopMetal1", 554.56, 367.50],
    ["TopMetal1", 554.56, 517.50],
    ["TopMetal1", 554.56, 667.50],
    ["TopMetal1", 554.56, 817.50],
    ["TopMetal1", 554.56, 967.50],
    ["TopMetal1", 554.56, 1117.50],
    ["TopMetal1", 554.56, 1267.50],
    ["TopMetal1", 554.56, 1417.50],
    ["TopMetal1", 504.16, 67.50],
    ["TopMetal1", 504.16, 217.50],
    ["TopMetal1", 504.16, 367.50],
    ["TopMetal1", 504.16, 517.50],
    ["TopMetal1", 504.16, 667.50],
    ["TopMetal1", 504.16, 817.50],
    ["TopMetal1", 504.16, 967.50],
    ["TopMetal1", 504.16, 1117.50],
    ["TopMetal1", 504.16, 1267.50],
    ["TopMetal1", 504.16, 1417.50],
    ["TopMetal1", 453.76, 67.50],
    ["TopMetal1", 453.76, 217.50],
    ["TopMetal1", 453.76, 367.50],
    ["TopMetal1", 453.76, 517.50],
    ["TopMetal1", 453.76, 667.50],
    ["TopMetal1", 453.76, 817.50],
    ["TopMetal1", 453.76, 967.50],
    ["TopMetal1", 453.76, 1117.50],
    ["TopMetal1", 453.76, 1267.50],
    ["TopMetal1", 453.76, 1417.50],
    ["TopMetal1", 403.36, 67.50],
    ["TopMetal1", 403.36, 217.50],
    ["TopMetal1", 403.36, 367.50],
    ["TopMetal1", 403.36, 517.50],
    ["TopMetal1", 403.36, 667.50],
    ["TopMetal1", 403.36, 817.50],
    ["TopMetal1", 403.36, 967.50],
    ["TopMetal1", 403.36, 1117.50],
    ["TopMetal1", 403.36, 1267.50],
    ["TopMetal1", 403.36, 1417.50],
    ["TopMetal1", 352.96, 67.50],
    ["TopMetal1", 352.96, 217.50],
    ["TopMetal1", 352.96, 367.50],
    ["TopMetal1", 352.96, 517.50],
    ["TopMetal1", 352.96, 667.50],
    ["TopMetal1", 352.96, 817.50],
    ["TopMetal1", 352.96, 967.50],
    ["TopMetal1", 352.96, 1117.50],
    ["TopMetal1", 352.96, 1267.50],
    ["TopMetal1", 352.96, 1417.50],
    ["TopMetal1", 302.56, 67.50],
    ["TopMetal1", 302.56, 217.50],
    ["TopMetal1", 302.56, 367.50],
    ["TopMetal1", 302.56, 517.50],
    ["TopMetal1", 302.56, 667.50],
    ["TopMetal1", 302.56, 817.50],
    ["TopMetal1", 302.56, 967.50],
    ["TopMetal1", 302.56, 1117.50],
    ["TopMetal1", 302.56, 1267.50],
    ["TopMetal1", 302.56, 1417.50],
    ["TopMetal1", 252.16, 67.50],
    ["TopMetal1", 252.16, 217.50],
    ["TopMetal1", 252.16, 367.50],
    ["TopMetal1", 252.16, 517.50],
    ["TopMetal1", 252.16, 667.50],
    ["TopMetal1", 252.16, 817.50],
    ["TopMetal1", 252.16, 967.50],
    ["TopMetal1", 252.16, 1117.50],
    ["TopMetal1", 252.16, 1267.50],
    ["TopMetal1", 252.16, 1417.50],
    ["TopMetal1", 201.76, 67.50],
    ["TopMetal1", 201.76, 217.50],
    ["TopMetal1", 201.76, 367.50],
    ["TopMetal1", 201.76, 517.50],
    ["TopMetal1", 201.76, 667.50],
    ["TopMetal1", 201.76, 817.50],
    ["TopMetal1", 201.76, 967.50],
    ["TopMetal1", 201.76, 1117.50],
    ["TopMetal1", 201.76, 1267.50],
    ["TopMetal1", 201.76, 1417.50],
    ["TopMetal1", 151.36, 67.50],
    ["TopMetal1", 151.36, 217.50],
    ["TopMetal1", 151.36, 367.50],
    ["TopMetal1", 151.36, 517.50],
    ["TopMetal1", 151.36, 667.50],
    ["TopMetal1", 151.36, 817.50],
    ["TopMetal1", 151.36, 967.50],
    ["TopMetal1", 151.36, 1117.50],
    ["TopMetal1", 151.36, 1267.50],
    ["TopMetal1", 151.36, 1417.50],
    ["TopMetal1", 100.96, 67.50],
    ["TopMetal1", 100.96, 217.50],
    ["TopMetal1", 100.96, 367.50],
    ["TopMetal1", 100.96, 517.50],
    ["TopMetal1", 100.96, 667.50],
    ["TopMetal1", 100.96, 817.50],
    ["TopMetal1", 100.96, 967.50],
    ["TopMetal1", 100.96, 1117.50],
    ["TopMetal1", 100.96, 1267.50],
    ["TopMetal1", 100.96, 1417.50],
    ["TopMetal1", 50.56, 67.50],
    ["TopMetal1", 50.56, 217.50],
    ["TopMetal1", 50.56, 367.50],
    ["TopMetal1", 50.56, 517.50],
    ["TopMetal1", 50.56, 667.50],
    ["TopMetal1", 50.56, 817.50],
    ["TopMetal1", 50.56, 967.50],
    ["TopMetal1", 50.56, 1117.50],
    ["TopMetal1", 50.56, 1267.50],
    ["TopMetal1", 50.56, 1417.50],
]
sources.VSS = [
    ["TopMetal1", 2242.96, 82.50],
    ["TopMetal1", 2242.96, 232.50],
    ["TopMetal1", 2242.96, 382.50],
    ["TopMetal1", 2242.96, 532.50],
    ["TopMetal1", 2242.96, 682.50],
    ["TopMetal1", 2242.96, 832.50],
    ["TopMetal1", 2242.96, 982.50],
    ["TopMetal1", 2242.96, 1132.50],
    ["TopMetal1", 2242.96, 1282.50],
    ["TopMetal1", 2242.96, 1432.50],
    ["TopMetal1", 2192.56, 82.50],
    ["TopMetal1", 2192.56, 232.50],
    ["TopMetal1", 2192.56, 382.50],
    ["TopMetal1", 2192.56, 532.50],
    ["TopMetal1", 2192.56, 682.50],
    ["TopMetal1", 2192.56, 832.50],
    ["TopMetal1", 2192.56, 982.50],
    ["TopMetal1", 2192.56, 1132.50],
    ["TopMetal1", 2192.56, 1282.50],
    ["TopMetal1", 2192.56, 1432.50],
    ["TopMetal1", 2142.16, 82.50],
    ["TopMetal1", 2142.16, 232.50],
    ["TopMetal1", 2142.16, 382.50],
    ["TopMetal1", 2142.16, 532.50],
    ["TopMetal1", 2142.16, 682.50],
    ["TopMetal1", 2142.16, 832.50],
    ["TopMetal1", 2142.16, 982.50],
    ["TopMetal1", 2142.16, 1132.50],
    ["TopMetal1", 2142.16, 1282.50],
    ["TopMetal1", 2142.16, 1432.50],
    ["TopMetal1", 2091.76, 82.50],
    ["TopMetal1", 2091.76, 232.50],
    ["TopMetal1", 2091.76, 382.50],
    ["TopMetal1", 2091.76, 532.50],
    ["TopMetal1", 2091.76, 682.50],
    ["TopMetal1", 2091.76, 832.50],
    ["TopMetal1", 2091.76, 982.50],
    ["TopMetal1", 2091.76, 1132.50],
    ["TopMetal1", 2091.76, 1282.50],
    ["TopMetal1", 2091.76, 1432.50],
    ["TopMetal1", 2041.36, 82.50],
    ["TopMetal1", 2041.36, 232.50],
    ["TopMetal1", 2041.36, 382.50],
    ["TopMetal1", 2041.36, 532.50],
    ["TopMetal1", 2041.36, 682.50],
    ["TopMetal1", 2041.36, 832.50],
    ["TopMetal1", 2041.36, 982.50],
    ["TopMetal1", 2041.36, 1132.50],
    ["TopMetal1", 2041.36, 1282.50],
    ["TopMetal1", 2041.36, 1432.50],
    ["TopMetal1", 1990.96, 82.50],
    ["TopMetal1", 1990.96, 232.50],
    ["TopMetal1", 1990.96, 382.50],
    ["TopMetal1", 1990.96, 532.50],
    ["TopMetal1", 1990.96, 682.50],
    ["TopMetal1", 1990.96, 832.50],
    ["TopMetal1", 1990.96, 982.50],
    ["TopMetal1", 1990.96, 1132.50],
    ["TopMetal1", 1990.96, 1282.50],
    ["TopMetal1", 1990.96, 1432.50],
    ["TopMetal1", 1940.56, 82.50],
    ["TopMetal1", 1940.56, 232.50],
    ["TopMetal1", 1940.56, 382.50],
    ["TopMetal1", 1940.56, 532.50],
    ["TopMetal1", 1940.56, 682.50],
    ["TopMetal1", 1940.56, 832.50],
    ["TopMetal1", 1940.56, 982.50],
    ["TopMetal1", 1940.56, 1132.50],
    ["TopMetal1", 1940.56, 1282.50],
    ["TopMetal1", 1940.56, 1432.50],
    ["TopMetal1", 1890.16, 82.50],
    ["TopMetal1", 1890.16, 232.50],
    ["TopMetal1", 1890.16, 382.50],
    ["TopMetal1", 1890.16, 532.50],
    ["TopMetal1", 1890.16, 682.50],
    ["TopMetal1", 1890.16, 832.50],
    ["TopMetal1", 1890.16, 982.50],
    ["TopMetal1", 1890.16, 1132.50],
    ["TopMetal1", 1890.16, 1282.50],
    ["TopMetal1", 1890.16, 1432.50],
    ["TopMetal1", 1839.76, 82.50],
    ["TopMetal1", 1839.76, 232.50],
    ["TopMetal1", 1839.76, 382.50],
    ["TopMetal1", 1839.76, 532.50],
    ["TopMetal1", 1839.76, 682.50],
    ["TopMetal1", 1839.76, 832.50],
    ["TopMetal1", 1839.76, 982.50],
    ["TopMetal1", 1839.76, 1132.50],
    ["TopMetal1", 1839.76, 1282.50],
    ["TopMetal1", 1839.76, 1432.50],
    ["TopMetal1", 1789.36, 82.50],
    ["TopMetal1", 1789.36, 232.50],
    ["TopMetal1", 1789.36, 382.50],
    ["TopMetal1", 1789.36, 532.50],
    ["TopMetal1", 1789.36, 682.50],
    ["TopMetal1", 1789.36, 832.50],
    ["TopMetal1", 1789.36, 982.50],
    ["TopMetal1", 1789.36, 1132.50],
    ["TopMetal1", 1789.36, 1282.50],
    ["TopMetal1", 1789.36, 1432.50],
    ["TopMetal1", 1738.96, 82.50],
    ["TopMetal1", 1738.96, 232.50],
    ["TopMetal1", 1738.96, 382.50],
    ["TopMetal1", 1738.96, 532.50],
    ["TopMetal1", 1738.96, 682.50],
    ["TopMetal1", 1738.96, 832.50],
    ["TopMetal1", 1738.96, 982.50],
    ["TopMetal1", 1738.96, 1132.50],
    ["TopMetal1", 1738.96, 1282.50],
    ["TopMetal1", 1738.96, 1432.50],
    ["TopMetal1", 1688.56, 82.50],
    ["TopMetal1", 1688.56, 232.50],
    ["TopMetal1", 1688.56, 382.50],
    ["TopMetal1", 1688.56, 532.50],
    ["TopMetal1", 1688.56, 682.50],
    ["TopMetal1", 1688.56, 832.50],
    ["TopMetal1", 1688.56, 982.50],
    ["TopMetal1", 1688.56, 1132.50],
    ["TopMetal1", 1688.56, 1282.50],
    ["TopMetal1", 1688.56, 1432.50],
    ["TopMetal1", 1638.16, 82.50],
    ["TopMetal1", 1638.16, 232.50],
    ["TopMetal1", 1638.16, 382.50],
    ["TopMetal1", 1638.16, 532.50],
    ["TopMetal1", 1638.16, 682.50],
    ["TopMetal1", 1638.16, 832.50],
    ["TopMetal1", 1638.16, 982.50],
    ["TopMetal1", 1638.16, 1132.50],
    ["TopMetal1", 1638.16, 1282.50],
    ["TopMetal1", 1638.16, 1432.50],
    ["TopMetal1", 1587.76, 82.50],
    ["TopMetal1", 1587.76, 232.50],
    ["TopMetal1", 1587.76, 382.50],
    ["TopMetal1", 1587.76, 532.50],
    ["TopMetal1", 1587.76, 682.50],
    ["TopMetal1", 1587.76, 832.50],
    ["TopMetal1", 1587.76, 982.50],
    ["TopMetal1", 1587.76, 1132.50],
    ["TopMetal1", 1587.76, 1282.50],
    ["TopMetal1", 1587.76, 1432.50],
    ["TopMetal1", 1537.36, 82.50],
    ["TopMetal1", 1537.36, 232.50],
    ["TopMetal1", 1537.36, 382.50],
    ["TopMetal1", 1537.36, 532.50],
    ["TopMetal1", 1537.36, 682.50],
    ["TopMetal1", 1537.36, 832.50],
    ["TopMetal1", 1537.36, 982.50],
    ["TopMetal1", 1537.36, 1132.50],
    ["TopMetal1", 1537.36, 1282.50],
    ["TopMetal1", 1537.36, 1432.50],
    ["TopMetal1", 1486.96, 82.50],
    ["TopMetal1", 1486.96, 232.50],
    ["TopMetal1", 1486.96, 382.50],
    ["TopMetal1", 1486.96, 532.50],
    ["TopMetal1", 1486.96, 682.50],
    ["TopMetal1", 1486.96, 832.50],
    ["TopMetal1", 1486.96, 982.50],
    ["TopMetal1", 1486.96, 1132.50],
    ["TopMetal1", 1486.96, 1282.50],
    ["TopMetal1", 1486.96, 1432.50],
    ["TopMetal1", 1436.56, 82.50],
    ["TopMetal1", 1436.56, 232.50],
    ["TopMetal1", 1436.56, 382.50],
    ["TopMetal1", 1436.56, 532.50],
    ["TopMetal1", 1436.56, 682.50],
    ["TopMetal1", 1436.56, 832.50],
    ["TopMetal1", 1436.56, 982.50],
    ["TopMetal1", 1436.56, 1132.50],
    ["TopMetal1", 1436.56, 1282.50],
    ["TopMetal1", 1436.56, 1432.50],
    ["TopMetal1", 1386.16, 82.50],
    ["TopMetal1", 1386.16, 232.50],
    ["TopMetal1", 1386.16, 382.50],
    ["TopMetal1", 1386.16, 532.50],
    ["TopMetal1", 1386.16, 682.50],
    ["TopMetal1", 1386.16, 832.50],
    ["TopMetal1", 1386.16, 982.50],
    ["TopMetal1", 1386.16, 1132.50],
    ["TopMetal1", 1386.16, 1282.50],
    ["TopMetal1", 1386.16, 1432.50],
    ["TopMetal1", 1335.76, 82.50],
    ["TopMetal1", 1335.76, 232.50],
    ["TopMetal1", 1335.76, 382.50],
    ["TopMetal1", 1335.76, 532.50],
    ["TopMetal1", 1335.76, 682.50],
    ["TopMetal1", 1335.76, 832.50],
    ["TopMetal1", 1335.76, 982.50],
    ["TopMetal1", 1335.76, 1132.50],
    ["TopMetal1", 1335.76, 1282.50],
    ["TopMetal1", 1335.76, 1432.50],
    ["TopMetal1", 1285.36, 82.50],
    ["TopMetal1", 1285.36, 232.50],
    ["TopMetal1", 1285.36, 382.50],
    ["TopMetal1", 1285.36, 532.50],
    ["TopMetal1", 1285.36, 682.50],
    ["TopMetal1", 1285.36, 832.50],
    ["TopMetal1", 1285.36, 982.50],
    ["TopMetal1", 1285.36, 1132.50],
    ["TopMetal1", 1285.36, 1282.50],
    ["TopMetal1", 1285.36, 1432.50],
    ["TopMetal1", 1234.96, 82.50],
    ["TopMetal1", 1234.96, 232.50],
    ["TopMetal1", 1234.96, 382.50],
    ["TopMetal1", 1234.96, 532.50],
    ["TopMetal1", 1234.96, 682.50],
    ["TopMetal1", 1234.96, 832.50],
    ["TopMetal1", 1234.96, 982.50],
    ["TopMetal1", 1234.96, 1132.50],
    ["TopMetal1", 1234.96, 1282.50],
    ["TopMetal1", 1234.96, 1432.50],
    ["TopMetal1", 1184.56, 82.50],
    ["TopMetal1", 1184.56, 232.50],
    ["TopMetal1", 1184.56, 382.50],
    ["TopMetal1", 1184.56, 532.50],
    ["TopMetal1", 1184.56, 682.50],
    ["TopMetal1", 1184.56, 832.50],
    ["TopMetal1", 1184.56, 982.50],
    ["TopMetal1", 1184.56, 1132.50],
    ["TopMetal1", 1184.56, 1282.50],
    ["TopMetal1", 1184.56, 1432.50],
    ["TopMetal1", 1134.16, 82.50],
    ["TopMetal1", 1134.16, 232.50],
    ["TopMetal1", 1134.16, 382.50],
    ["TopMetal1", 1134.16, 532.50],
    ["TopMetal1", 1134.16, 682.50],
    ["TopMetal1", 1134.16, 832.50],
    ["TopMetal1", 1134.16, 982.50],
    ["TopMetal1", 1134.16, 1132.50],
    ["TopMetal1", 1134.16, 1282.50],
    ["TopMetal1", 1134.16, 1432.50],
    ["TopMetal1", 1083.76, 82.50],
    ["TopMetal1", 1083.76, 232.50],
    ["TopMetal1", 1083.76, 382.50],
    ["TopMetal1", 1083.76, 532.50],
    ["TopMetal1", 1083.76, 682.50],
    ["TopMetal1", 1083.76, 832.50],
    ["TopMetal1", 1083.76, 982.50],
    ["TopMetal1", 1083.76, 1132.50],
    ["TopMetal1", 1083.76, 1282.50],
    ["TopMetal1", 1083.76, 1432.50],
    ["TopMetal1", 1033.36, 82.50],
    ["TopMetal1", 1033.36, 232.50],
    ["TopMetal1", 1033.36, 382.50],
    ["TopMetal1", 1033.36, 532.50],
    ["TopMetal1", 1033.36, 682.50],
    ["TopMetal1", 1033.36, 832.50],
    ["TopMetal1", 1033.36, 982.50],
    ["TopMetal1", 1033.36, 1132.50],
    ["TopMetal1", 1033.36, 1282.50],
    ["TopMetal1", 1033.36, 1432.50],
    ["TopMetal1", 982.96, 82.50],
    ["TopMetal1", 982.96, 232.50],
    ["TopMetal1", 982.96, 382.50],
    ["TopMetal1", 982.96, 532.50],
    ["TopMetal1", 982.96, 682.50],
    ["TopMetal1", 982.96, 832.50],
    ["TopMetal1", 982.96, 982.50],
    ["TopMetal1", 982.96, 1132.50],
    ["TopMetal1", 982.96, 1282.50],
    ["TopMetal1", 982.96, 1432.50],
    ["TopMetal1", 932.56, 82.50],
    ["TopMetal1", 932.56, 232.50],
    ["TopMetal1", 932.56, 382.50],
    ["TopMetal1", 932.56, 532.50],
    ["TopMetal1", 932.56, 682.50],
    ["TopMetal1", 932.56, 832.50],
    ["TopMetal1", 932.56, 982.50],
    ["TopMetal1", 932.56, 1132.50],
    ["TopMetal1", 932.56, 1282.50],
    ["TopMetal1", 932.56, 1432.50],
    ["TopMetal1", 882.16, 82.50],
    ["TopMetal1", 882.16, 232.50],
    ["TopMetal1", 882.16, 382.50],
    ["TopMetal1", 882.16, 532.50],
    ["TopMetal1", 882.16, 682.50],
    ["TopMetal1", 882.16, 832.50],
    ["TopMetal1", 882.16, 982.50],
    ["TopMetal1", 882.16, 1132.50],
    ["TopMetal1", 882.16, 1282.50],
    ["TopMetal1", 882.16, 1432.50],
    ["TopMetal1", 831.76, 82.50],
    ["TopMetal1", 831.76, 232.50],
    ["TopMetal1", 831.76, 382.50],
    ["TopMetal1", 831.76, 532.50],
    ["TopMetal1", 831.76, 682.50],
    ["TopMetal1", 831.76, 832.50],
    ["TopMetal1", 831.76, 982.50],
    ["TopMetal1", 831.76, 1132.50],
    ["TopMetal1", 831.76, 1282.50],
    ["TopMetal1", 831.76, 1432.50],
    ["TopMetal1", 781.36, 82.50],
    ["TopMetal1", 781.36, 232.50],
    ["TopMetal1", 781.36, 382.50],
    ["TopMetal1", 781.36, 532.50],
    ["TopMetal1", 781.36, 682.50],
    ["TopMetal1", 781.36, 832.50],
    ["TopMetal1", 781.36, 982.50],
    ["TopMetal1", 781.36, 1132.50],
    ["TopMetal1", 781.36, 1282.50],
    ["TopMetal1", 781.36, 1432.50],
    ["TopMetal1", 730.96, 82.50],
    ["TopMetal1", 730.96, 232.50],
    ["TopMetal1", 730.96, 382.50],
    ["TopMetal1", 730.96, 532.50],
    ["TopMetal1", 730.96, 682.50],
    ["TopMetal1", 730.96, 832.50],
    ["TopMetal1", 730.96, 982.50],
    ["TopMetal1", 730.96, 1132.50],
    ["TopMetal1", 730.96, 1282.50],
    ["TopMetal1", 730.96, 1432.50],
    ["TopMetal1", 680.56, 82.50],
    ["TopMetal1", 680.56, 232.50],
    ["TopMetal1", 680.56, 382.50],
    ["TopMetal1", 680.56, 532.50],
    ["TopMetal1", 680.56, 682.50],
    ["TopMetal1", 680.56, 832.50],
    ["TopMetal1", 680.56, 982.50],
    ["TopMetal1", 680.56, 1132.50],
    ["TopMetal1", 680.56, 1282.50],
    ["TopMetal1", 680.56, 1432.50],
    ["TopMetal1", 630.16, 82.50],
    ["TopMetal1", 630.16, 232.50],
    ["TopMetal1", 630.16, 382.50],
    ["TopMetal1", 630.16, 532.50],
    ["TopMetal1", 630.16, 682.50],
    ["TopMetal1", 630.16, 832.50],
    ["TopMetal1", 630.16, 982.50],
    ["TopMetal1", 630.16, 1132.50],
    ["TopMetal1", 630.16, 1282.50],
    ["TopMetal1", 630.16, 1432.50],
    ["TopMetal1", 579.76, 82.50],
    ["TopMetal1", 579.76, 232.50],
    ["TopMetal1", 579.76, 382.50],
    ["TopMetal1", 579.76, 532.50],
    ["TopMetal1", 579.76, 682.50],
    ["TopMetal1", 579.76, 832.50],
    ["TopMetal1", 579.76, 982.50],
    ["TopMetal1", 579.76, 1132.50],
    ["TopMetal1", 579.76, 1282.50],
    ["TopMetal1", 579.76, 1432.50],
    ["TopMetal1", 529.36, 82.50],
    ["TopMetal1", 529.36, 232.50],
    ["TopMetal1", 529.36, 382.50],
    ["TopMetal1", 529.36, 532.50],
    ["TopMetal1", 529.36, 682.50],
    ["TopMetal1", 529.36, 832.50],
    ["TopMetal1", 529.36, 982.50],
    ["TopMetal1", 529.36, 1132.50],
    ["TopMetal1", 529.36, 1282.50],
    ["TopMetal1", 529.36, 1432.50],
    ["TopMetal1", 478.96, 82.50],
    ["TopMetal1", 478.96, 232.50],
    ["TopMetal1", 478.96, 382.50],
    ["TopMetal1", 478.96, 532.50],
    ["TopMetal1", 478.96, 682.50],
    ["TopMetal1", 478.96, 832.50],
    ["TopMetal1", 478.96, 982.50],
    ["TopMetal1", 478.96, 1132.50],
    ["TopMetal1", 478.96, 1282.50],
    ["TopMetal1", 478.96, 1432.50],
    ["TopMetal1", 428.56, 82.50],
    ["TopMetal1", 428.56, 232.50],
    ["TopMetal1", 428.56, 382.50],
    ["TopMetal1", 428.56, 532.50],
    ["TopMetal1", 428.56, 682.50],
    ["TopMetal1", 428.56, 832.50],
    ["TopMetal1", 428.56, 982.50],
    ["TopMetal1", 428.56, 1132.50],
    ["TopMetal1", 428.56, 1282.50],
    ["TopMetal1", 428.56, 1432.50],
    ["TopMetal1", 378.16, 82.50],
    ["TopMetal1", 378.16, 232.50],
    ["TopMetal1", 378.16, 382.50],
    ["TopMetal1", 378.16, 532.50],
    ["TopMetal1", 378.16, 682.50],
    ["TopMetal1", 378.16, 832.50],
    ["TopMetal1", 378.16, 982.50],
    ["TopMetal1", 378.16, 1132.50],
    ["TopMetal1", 378.16, 1282.50],
    ["TopMetal1", 378.16, 1432.50],
    ["TopMetal1", 327.76, 82.50],
    ["TopMetal1", 327.76, 232.50],
    ["TopMetal1", 327.76, 382.50],
    ["TopMetal1", 327.76, 532.50],
    ["TopMetal1", 327.76, 682.50],
    ["TopMetal1", 327.76, 832.50],
    ["TopMetal1", 327.76, 982.50],
    ["TopMetal1", 327.76, 1132.50],
    ["TopMetal1", 327.76, 1282.50],
    ["TopMetal1", 327.76, 1432.50],
    ["TopMetal1", 277.36, 82.50],
    ["TopMetal1", 277.36, 232.50],
    ["TopMetal1", 277.36, 382.50],
    ["TopMetal1", 277.36, 532.50],
    ["TopMetal1", 277.36, 682.50],
    ["TopMetal1", 277.36, 832.50],
    ["TopMetal1", 277.36, 982.50],
    ["TopMetal1", 277.36, 1132.50],
    ["TopMetal1", 277.36, 1282.50],
    ["TopMetal1", 277.36, 1432.50],
    ["TopMetal1", 226.96, 82.50],
    ["TopMetal1", 226.96, 232.50],
    ["TopMetal1", 226.96, 382.50],
    ["TopMetal1", 226.96, 532.50],
    ["TopMetal1", 226.96, 682.50],
    ["TopMetal1", 226.96, 832.50],
    ["TopMetal1", 226.96, 982.50],
    ["TopMetal1", 226.96, 1132.50],
    ["TopMetal1", 226.96, 1282.50],
    ["TopMetal1", 226.96, 1432.50],
    ["TopMetal1", 176.56, 82.50],
    ["TopMetal1", 176.56, 232.50],
    ["TopMetal1", 176.56, 382.50],
    ["TopMetal1", 176.56, 532.50],
    ["TopMetal1", 176.56, 682.50],
    ["TopMetal1", 176.56, 832.50],
    ["TopMetal1", 176.56, 982.50],
    ["TopMetal1", 176.56, 1132.50],
    ["TopMetal1", 176.56, 1282.50],
    ["TopMetal1", 176.56, 1432.50],
    ["TopMetal1", 126.16, 82.50],
    ["TopMetal1", 126.16, 232.50],
    ["TopMetal1", 126.16, 382.50],
    ["TopMetal1", 126.16, 532.50],
    ["TopMetal1", 126.16, 682.50],
    ["TopMetal1", 126.16, 832.50],
    ["TopMetal1", 126.16, 982.50],
    ["TopMetal1", 126.16, 1132.50],
    ["TopMetal1", 126.16, 1282.50],
    ["TopMetal1", 126.16, 1432.50],
    ["TopMetal1", 75.76, 82.50],
    ["TopMetal1", 75.76, 232.50],
    ["TopMetal1", 75.76, 382.50],
    ["TopMetal1", 75.76, 532.50],
    ["TopMetal1", 75.76, 682.50],
    ["TopMetal1", 75.76, 832.50],
    ["TopMetal1", 75.76, 982.50],
    ["TopMetal1", 75.76, 1132.50],
    ["TopMetal1", 75.76, 1282.50],
    ["TopMetal1", 75.76, 1432.50],
    ["TopMetal1", 25.36, 82.50],
    ["TopMetal1", 25.36, 232.50],
    ["TopMetal1", 25.36, 382.50],
    ["TopMetal1", 25.36, 532.50],
    ["TopMetal1", 25.36, 682.50],
    ["TopMetal1", 25.36, 832.50],
    ["TopMetal1", 25.36, 982.50],
    ["TopMetal1", 25.36, 1132.50],
    ["TopMetal1", 25.36, 1282.50],
    ["TopMetal1", 25.36, 1432.50],
]
