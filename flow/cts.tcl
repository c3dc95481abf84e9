# Trial clock tree

source [file join [file dirname [info script]] lib.tcl]
set ::clock_tree_built 0
read_stage 3_place

set block [ord::get_db_block]
set db [ord::get_db]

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

# Take the macros off the clock before the tree is built
# The tree builder puts macros on a tree of their own, which clocked them far earlier
# than the registers. They join the register tree afterwards.
set macro_clocks {}
foreach {slot inst} [macro_slots] {
  set iterm [$inst findITerm clk]
  dict set macro_clocks $slot [list $inst [$iterm getNet]]
  $iterm disconnect
}

# Build the tree from SLVT buffers, its wires valued on M5
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 -max_skew 40

# Hang each macro on the nearest leaf of its own clock's tree
# A leaf is a tree buffer that drives register clock pins; it must trace back to the
# net that clocked the macro before the tree was built.
set unit [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {!$sinks} continue
  set root_net [[$inst findITerm A] getNet]
  while {[set source [net_source $root_net]] ne {} && [lindex $source 0] ne "port"
         && [lsearch -exact $clock_buffers [[[lindex $source 0] getMaster] getName]] >= 0} {
    set root_net [[[lindex $source 0] findITerm A] getNet]
  }
  lappend leaves [list $net [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] [net_source $root_net]]
}
dict for {slot entry} $macro_clocks {
  lassign $entry inst old_net
  set want [net_source $old_net]
  set pin [[$inst findITerm clk] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y source
    if {$source ne $want} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    [$inst findITerm clk] connect $old_net
    puts "flow: macro $slot back on [$old_net getName], no leaf of its tree"
  } else {
    [$inst findITerm clk] connect $best
    puts [format "flow: macro %s on leaf %s, %.1f um away" $slot [$best getName] [expr {$best_distance / double($unit)}]]
  }
}

# Legalize the tree cells
detailed_placement
check_placement
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_clock_skew
write_stage 4_cts {odb def}
