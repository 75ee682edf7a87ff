rtl/malva_pkg.sv
sim/ICGx1_ASAP7_75t_R.v
rtl/malva_clock_gate.sv
rtl/malva_gated_reg.sv
rtl/malva_bf16_pack.sv
rtl/malva_bf16_rotate.sv
tests/unit/bf16_rotate_tb.sv
