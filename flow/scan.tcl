# Scan flop swap

source [file join [file dirname [info script]] lib.tcl]
read_stage 1_floorplan

# Swap every plain flop for the scan flop of the same drive and Vt
# The rate multiplexer's flops and the reset synchronizers stay plain, and so do the
# asynchronous-clear flops, which have no scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set kept {}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
  set name [$inst getName]
  if {[regexp {^u_clock_control[./]} $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    [$scan findITerm $term] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "flow: swapped $swapped flops to scan flops, kept [llength $kept] plain"
foreach name $kept {
  puts "flow: plain $name"
}

write_stage 2_scan
