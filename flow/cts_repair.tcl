# Repair after the clock tree

source [file join [file dirname [info script]] corners.tcl]

# Time the tree: propagated clocks and port budgets from the mean arrival
set ::clock_tree_built 1
read_stage_modes 4_1_tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_scene_slacks "tree"

# Put a buffer on each port that meets logic directly
# A port counts as buffered when a lone buffer is its only load, or its driver is a
# buffer that drives nothing else. The clock ports keep their trees. The new buffers are
# kept from later repairs, which took them off rst_n, presetn and rate_sel.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in {ck_fast ck_slow pclk scan_clk}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  } elseif {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set_dont_touch [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_net]
  incr buffered
}
puts "flow: $buffered ports buffered"

# Repair slew, load and fanout, keeping 10% of each slew limit for the routed wires
repair_design -slew_margin 10

# Repair setup and hold in both modes at both corners
# Hold is padded 10 ps past the constraint's own margin, for the wires still to come.
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
report_scene_slacks "repaired"
write_stage 4_cts {odb def}
