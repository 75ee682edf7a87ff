-f sim/malva_attn_sim.f
tests/reset_sim/malva_reset_tb.sv
