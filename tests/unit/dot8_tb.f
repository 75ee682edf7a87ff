rtl/malva_pkg.sv
sim/ICGx1_ASAP7_75t_R.v
rtl/malva_clock_gate.sv
rtl/malva_gated_reg.sv
rtl/malva_dot8.sv
tests/unit/dot8_tb.sv
