// SRAM enable monitor in every icache instance. WAY_MEMO connects the memo reads of the
// low-power stepping, which the stepping does not have.
bind icache icache_sram_monitor u_sram_monitor (
  .clk              (clk),
  .rst_n            (core_rst_n),
  .data_enable      ({g_way[3].u_data_sram.memory_enable, g_way[2].u_data_sram.memory_enable,
                      g_way[1].u_data_sram.memory_enable, g_way[0].u_data_sram.memory_enable}),
  .data_write       ({g_way[3].u_data_sram.write, g_way[2].u_data_sram.write,
                      g_way[1].u_data_sram.write, g_way[0].u_data_sram.write}),
  .predecode_enable ({g_way[3].u_predecode_sram.memory_enable, g_way[2].u_predecode_sram.memory_enable,
                      g_way[1].u_predecode_sram.memory_enable, g_way[0].u_predecode_sram.memory_enable}),
  .predecode_write  ({g_way[3].u_predecode_sram.write, g_way[2].u_predecode_sram.write,
                      g_way[1].u_predecode_sram.write, g_way[0].u_predecode_sram.write}),
  .tag_enable       ({g_tag[1].u_tag_sram.memory_enable, g_tag[0].u_tag_sram.memory_enable}),
  .tag_write        ({g_tag[1].u_tag_sram.write, g_tag[0].u_tag_sram.write}),
  .btic_enable      ({u_btic.u_instruction_sram.memory_enable, u_btic.u_target_sram.memory_enable}),
  .btic_write       ({u_btic.u_instruction_sram.write, u_btic.u_target_sram.write}),
`ifdef WAY_MEMO
  .memo_read        (u_fetch_addr.a_valid & ~u_fetch_addr.a_btic & u_fetch_addr.a_memo)
`else
  .memo_read        (1'b0)
`endif
);
