# Macro hold in the core reset

eco_kind metal_only

# Take a spare cell and free its inputs from the module's tie-low net
proc take_spare {module role} {
  set name spare_${module}_$role
  set tie [find_net spare_${module}_lo]
  if {![spare_free [find_inst $name] $tie]} {
    error "eco: $name is not free"
  }
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal]} {
      disconnect_pin $name [[$iterm getMTerm] getName]
    }
  }
  return $name
}

# Drive a new net from a spare buffer whose input joins an existing net
proc spare_buffer {module role from net} {
  set name [take_spare $module $role]
  connect_pin $name A $from
  create_net $net
  connect_pin $name Y $net
  return $name
}

# Collect the buffered copies of test_mode
# The tree holds inverter pairs too, so each net keeps its polarity.
set block [ord::get_db_block]
set test_nets [dict create test_mode 0]
set pending [list test_mode]
while {[llength $pending]} {
  set pending [lassign $pending name]
  foreach iterm [[find_net $name] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} continue
    set out [[[$iterm getInst] findITerm Y] getNet]
    if {$out ne "NULL" && ![dict exists $test_nets [$out getName]]} {
      dict set test_nets [$out getName] [expr {[dict get $test_nets $name] ^ [string match INV* $master]}]
      lappend pending [$out getName]
    }
  }
}

# Find the enable and write gate of each macro
# Each macro's ce_in and we_in come, through buffers at most, from a two-input NOR of
# the wrapper's inverted control flop and a buffered copy of test_mode. That input
# moves to the hold net, so the gate gives enable & ~(test_mode | held).
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  foreach pin {ce_in we_in} {
    set net [[$inst findITerm $pin] getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "eco: [$inst getName]/$pin has no driver"
      }
      set gate [$driver getInst]
      set master [[$gate getMaster] getName]
      if {![regexp {^(BUF|HB)} $master]} break
      set net [[$gate findITerm A] getNet]
    }
    if {![string match NOR2* $master]} {
      error "eco: [$inst getName]/$pin is driven by [$gate getName] ($master), not a NOR2"
    }
    set test_pins {}
    foreach input {A B} {
      set name [[[$gate findITerm $input] getNet] getName]
      if {[dict exists $test_nets $name] && ![dict get $test_nets $name]} {
        lappend test_pins $input
      }
    }
    if {[llength $test_pins] != 1} {
      error "eco: [$gate getName] has [llength $test_pins] inputs on test_mode"
    }
    set box [$gate getBBox]
    lappend gates [list [$gate getName] [lindex $test_pins 0] [$inst getName] $pin \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
  }
}
if {[llength $gates] != 36} {
  error "eco: found [llength $gates] macro gates, expected 36"
}

# Find the held flag's stages
# The OR2 of the two stages, inverted from their QN pins, feeds the fast arm's
# synchronizer. Its inputs come through the core reset's buffer tree, so the
# change takes the two QN nets at the flops and ORs them again in a spare NAND.
set held _36328_
set held_gate [[find_net $held] getFirstOutput]
if {$held_gate eq "NULL" || ![string match OR2* [[[$held_gate getInst] getMaster] getName]]} {
  error "eco: $held is not driven by an OR2"
}
set stage_nets [dict create]
foreach input {A B} {
  set net [[[$held_gate getInst] findITerm $input] getNet]
  set inversions 0
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} break
    incr inversions [string match INV* $master]
    set net [[$driver findITerm A] getNet]
  }
  set stage [string map {\\ ""} [$driver getName]]
  if {![regexp {^u_clock_control\.u_core_reset\.(release|timed)_stage\[1\]} $stage -> kind]
      || $inversions % 2 != 1 || [[$driver findITerm QN] getNet] ne $net} {
    error "eco: $held input $input comes from $stage through $inversions inverters"
  }
  dict set stage_nets $kind [$net getName]
  puts "eco: held flag input $input from $stage/QN ([$net getName])"
}

# OR the stages and test_mode beside the synchronizer
# The NAND of the two QN nets is the held flag. OA21 with B tied high ORs it with
# the copy of test_mode that already runs to the gates of replication macro 2.
# The trunk to the macros under the notch has a root of its own, to avoid loading
# the first root with the wire of the other three trunks.
proc hold_root {module net} {
  set nand [take_spare $module nand0]
  connect_pin $nand A [dict get $::stage_nets release]
  connect_pin $nand B [dict get $::stage_nets timed]
  create_net ${net}_held
  connect_pin $nand Y ${net}_held
  set root [take_spare $module oa0]
  connect_pin $root A1 ${net}_held
  connect_pin $root A2 net27
  connect_pin $root B spare_${module}_hi
  create_net $net
  connect_pin $root Y $net
}
hold_root 27 macro_hold
hold_root 28 macro_hold_top_root

# Buffer the hold net out to the macro gates
# Four trunks leave the synchronizer, with a repeater every 60 to 85 um.
spare_buffer 27 buf0 macro_hold macro_hold_centre
spare_buffer 59 buf1 macro_hold macro_hold_west
spare_buffer 58 buf0 macro_hold_west macro_hold_west_leaf
spare_buffer 57 buf1 macro_hold_west macro_hold_far_west
spare_buffer 30 buf1 macro_hold macro_hold_east
spare_buffer 34 buf1 macro_hold_east macro_hold_far_east
spare_buffer 67 buf1 macro_hold_top_root macro_hold_north
spare_buffer 75 buf1 macro_hold_north macro_hold_top
spare_buffer 75 buf0 macro_hold_top macro_hold_top_right
spare_buffer 74 buf1 macro_hold_top macro_hold_top_centre
spare_buffer 74 buf0 macro_hold_top_centre macro_hold_top_middle
spare_buffer 73 buf1 macro_hold_top_centre macro_hold_top_left

# Move each gate's test_mode input to the nearest leaf of the tree
set leaves {
  macro_hold_centre 268 117
  macro_hold_west_leaf 183 117
  macro_hold_far_west 103 116
  macro_hold_east 351 117
  macro_hold_far_east 426 117
  macro_hold_top_right 253 265
  macro_hold_top_middle 177 265
  macro_hold_top_left 98 265
}
set used [dict create]
foreach gate $gates {
  lassign $gate name input macro pin x y
  set best {}
  foreach {leaf leaf_x leaf_y} $leaves {
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  lassign $best leaf distance
  if {$distance > 30.0} {
    error "eco: $name ($macro/$pin) lies [format %.1f $distance] um from its nearest leaf $leaf"
  }
  disconnect_pin $name $input
  connect_pin $name $input $leaf
  dict incr used $leaf
}
dict for {leaf count} $used {
  puts "eco: $leaf drives $count macro gates"
}
