30c05fa96437ca4ffc8fd7fedc237aa0  rtl/adc_capture.sv
70b9eaaabccc52835a40eba9a6be1fc4  rtl/align_loop.sv
58560858811c323a99f0d09f346f10dd  rtl/align_multiplier.sv
7056a77a30a3507273530dff6f82d6ff  rtl/apb_regfile.sv
ac2d8f159489ef347dba2bab1cdbfddf  rtl/butterfly.sv
6f0c4737dc3be5af5cf529a6b2768171  rtl/canakkale_pns.sv
92a7ac4bb10011877cb86a80a4ccfa0f  rtl/cdc_access.sv
bff207677c74f6f8ba13ce204f4fd952  rtl/cdc_bundle.sv
cd28c5b54d73e602e8c5697d04309576  rtl/cdc_snapshot.sv
0658357477d250e73dce4cb8c4f649b4  rtl/cic_decimator.sv
d8367dabe60c53120705c55cdc368c3e  rtl/clock_control.sv
fb96a8960d19a34a822eead691b9dfca  rtl/clock_gate.sv
096197bba4aba337ac252c89d36cc43b  rtl/clock_mux.sv
8b2e393be360047747a7146cf3ea6ff7  rtl/clock_select_cell.sv
14bad576cce680b0ead8171c7aaf83c2  rtl/cordic_rotate.sv
495013e060702a7cc64ec09e7a90b2f0  rtl/cordic_vector.sv
5fdde73e29125e8e9276f1367e097a41  rtl/core_control.sv
290d5167e3545246b27dd36c0477801c  rtl/drift_remover.sv
74c72aeeba3623c27116873cef40f74c  rtl/engine_address.sv
e90637c8bb13ffa90ae38e0847cb9bbf  rtl/engine_loader.sv
76b0175688dabde749d81b0f8d2bf1ee  rtl/engine_memory_access.sv
2d82e9762852f856e8aaa46d0d671df1  rtl/engine_sequencer.sv
d660dccbe7b42bc294f08ec728e0e85b  rtl/nco.sv
28cc581986abdb9c31fb5124c74525f8  rtl/phase_decimator.sv
6caa412a0c4c0993c48d7961f90a8da5  rtl/phase_unwrap.sv
ceae91f7589c372cf9672ee1c4e62248  rtl/reset_control.sv
ce67b13d176789454d64ed71b59da759  rtl/reset_sync.sv
57466e536c93db97d75287970d062b14  rtl/residual_out.sv
b74b1190312f5b605d8217feb530a84e  rtl/segment_writer.sv
a9d70f1131bd90a796a38a4c645f8abf  rtl/spectrum_accumulate.sv
cb3278c5169f3b707c34d2ad615a16d9  rtl/spectrum_engine.sv
cb16a0e041d9365015866c60440211d1  rtl/spectrum_split.sv
0d2b40ea2d8b0e7446494f2dcdb8cf28  rtl/sram_dp.sv
7a231e6e72cfc5f12494363439f26062  rtl/sram_sp.sv
6f5dc8c537ecf0577b6fcc16ccdd3697  rtl/sync_cell.sv
4244ce2e150b09a655cb62bb9a90f4f8  tb/canakkale_pns_tb.sv
c6e1ba442e65f70daabc573be4da875f  tests/cases/loss_accumulators.hex
3e3628a6842b30096f3ede1d74b38e61  tests/cases/loss_adc.hex
020decf4633ab82d5252a31a4f92285f  tests/cases/loss_residual.hex
502493dcc39034a606c8bc19a052742a  tests/cases/loss_settings.hex
510c7b83325549e800bed97cfb480f2b  tests/cases/overrange_settings.hex
fdae0b511f5eed3dcaa1245c81015f86  tests/cases/saturation_accumulators.hex
cae0a5329aa3fc0d1735cc1ef6e5bd3f  tests/cases/saturation_adc.hex
7d473a2dd6baefbcbf5fabbf5dc1834d  tests/cases/saturation_residual.hex
83bad2842c655ea4ad81a091de9843ce  tests/cases/saturation_settings.hex
30786a64272328b6bc8e4565cf9f4575  tests/cases/switch_ref_adc.hex
44d08410e2bbb91548911db046aeac75  tests/cases/switch_ref_residual.hex
6fee848b86e50a2ab0ff42d840be177f  tests/cases/switch_slow_loop_registers.hex
7fc49ea0adbdf3d2d4a864a05c436ef3  tests/cases/twiddle.hex
e0f3ca4117a6fa5337e9a1731495a9a2  tests/cases/window_hann.hex
4461b3cf7a5524825648c853cd273469  tests/cases/window_rectangular.hex
d4e863b16acc15891074d17475044c7d  tests/cases/workload_accumulators.hex
acf5208f1824f647237d9c71c858c52d  tests/cases/workload_adc.hex
8c5c890205cf628523d97298f42b445a  tests/cases/workload_residual.hex
15d3c94d26bbfd4973865a2ce4ddbcfb  tests/cases/workload_settings.hex
