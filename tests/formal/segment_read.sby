[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 24

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read -formal segment_macro_model.sv
read -formal engine_loader.sv sram_sp.sv
read -formal segment_read_check.sv
prep -top segment_read_check

[files]
segment_macro_model.sv
segment_read_check.sv
../../rtl/engine_loader.sv
../../rtl/sram_sp.sv
