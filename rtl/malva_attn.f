rtl/malva_pkg.sv
rtl/malva_clock_gate.sv
rtl/malva_gated_reg.sv
rtl/malva_sram_256x128.sv
rtl/malva_sram_64x256.sv
rtl/malva_dot8.sv
rtl/malva_fp32_add.sv
rtl/malva_rsqrt_multiply.sv
rtl/malva_rsqrt.sv
rtl/malva_row_stats.sv
rtl/malva_bf16_pack.sv
rtl/malva_bf16_scale.sv
rtl/malva_bf16_mul.sv
rtl/malva_bf16_rotate.sv
rtl/malva_scale_rotate.sv
rtl/malva_row_unit.sv
rtl/malva_tile.sv
rtl/malva_reset_pipe.sv
rtl/malva_stall_register.sv
rtl/malva_input_skid.sv
rtl/malva_parser.sv
rtl/malva_row_table.sv
rtl/malva_drain.sv
rtl/malva_operand_buffer.sv
rtl/malva_table_store.sv
rtl/malva_collector.sv
rtl/malva_output_skid.sv
rtl/malva_attn.sv
