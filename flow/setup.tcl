# Design setup

source [file join [file dirname [info script]] lib.tcl]

set_thread_count $::env(THREADS)

# Read the technology and cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_kit_liberty SS

# Link the synthesized netlist
read_verilog $::env(PNR_NETLIST)
link_design $design_top
read_flow_sdc
source $platform_dir/setRC.tcl
