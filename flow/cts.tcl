# Clock tree

source [file join [file dirname [info script]] lib.tcl]

# Build the tree in scan shift, where scan_clk reaches both roots
# The APB tree then comes out as late as the core tree. Built for the flow constraints
# it was 130 ps earlier, and every chain link and crossing from it into the core missed
# hold in shift by up to 110 ps.
set ::clock_tree_built 0
set ::env(PNR_SDC) [file join $flow_dir .. constraints shift.sdc]
read_stage 3_place

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Swap the clock gates and root cells to SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICG|OR[23]x[0-9]+_).*_ASAP7_75t_[RL]$} $name]} continue
  regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL slvt
  if {[string match OR* $name] && ![regexp {^u_clock_control[./]} [$inst getName]]} continue
  $inst swapMaster [$db findMaster $slvt]
  incr swapped
}
puts "flow: $swapped clock gates and root cells swapped to SLVT"

# Note the clock root of the macros
set old_net [[[dict get [macro_slots] I0] findITerm clk] getNet]

# Build the tree from SLVT buffers, its wires valued on M5
# The macros stay on their clock nets, so the builder balances them with the registers
# of the same tree. Taken off and hung on the nearest register leaf afterwards, they
# came 20 to 80 ps after the registers, the far ones behind 100 um of wire.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 -max_skew 40 -apply_ndr none

# Check that every macro hangs on the register tree of its clock
foreach {slot inst} [macro_slots] {
  set net [[$inst findITerm clk] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0
      || [lindex [net_source $net] 0] ne [lindex [net_source $old_net] 0]} {
    error "flow: macro $slot is not clocked from the tree"
  }
  set registers 0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  puts "flow: macro $slot on [$net getName] from [$driver getName], which also clocks $registers registers"
}

# Give the trunks double spacing on M6 and M7
# A trunk net drives only tree buffers and reaches no register or macro, so the
# router keeps it to the clock layers set here. The kit's width tables on M6 and M7
# skip from 32 nm to 160 nm, so the router wrote double-width wires at the least width
# as taper; the trunks keep the least width.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[lsearch -exact $clock_buffers [[[$iterm getInst] getMaster] getName]] >= 0} {
      incr tree_loads
    }
  }
  if {$loads == 0 || $loads != $tree_loads} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
set_routing_layers -clock M6-M7
puts "flow: $trunks trunk nets on M6 and M7 at double spacing"

# Legalize the tree cells
detailed_placement
check_placement

write_stage 4_1_tree
