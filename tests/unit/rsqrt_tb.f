sim/ICGx1_ASAP7_75t_R.v
rtl/malva_clock_gate.sv
rtl/malva_gated_reg.sv
rtl/malva_rsqrt_multiply.sv
rtl/malva_rsqrt.sv
tests/unit/rsqrt_tb.sv
