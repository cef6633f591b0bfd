# Verilog netlist of a placed or routed level, from its DEF

set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# Fillers and decaps of a routed level hold no logic, and the simulator would
# build them all, more than a million at the top
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $env(NETLIST)
