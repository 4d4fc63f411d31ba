# Verilog netlist of a placed DEF for the equivalence check, without the ports in DROP_PORTS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $sram_views/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
  if {$port in $::env(DROP_PORTS)} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST)
