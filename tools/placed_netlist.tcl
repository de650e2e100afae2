# Netlist of a placed design

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PLACED_DEF)

write_verilog $::env(PLACED_NETLIST)
