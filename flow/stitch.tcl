# Scan chain stitching

source [file join [file dirname [info script]] lib.tcl]
read_stage 3_1_gplace

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set chain_count 16

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}
set flop_count [llength $flops]
puts "flow: $flop_count scan flops"

# Order them along a serpentine of horizontal stripes
set stripe 10.8
set stripes {}
foreach flop $flops {
  dict lappend stripes [expr {int([lindex $flop 2] / $stripe)}] $flop
}
set order {}
set forward 1
foreach row [lsort -integer [dict keys $stripes]] {
  set members [lsort -real -index 1 [dict get $stripes $row]]
  if {!$forward} {
    set members [lreverse $members]
  }
  lappend order {*}$members
  set forward [expr {!$forward}]
}

# Cut the order into balanced chains
# The scan outputs are timed against the core clock in the functional modes (ck_fast
# under these constraints and in full mode, ck_slow in reduced mode). A chain whose
# last flop is on another clock, or is the first stage of a synchronizer, would put a
# crossing on its scan output, so the nearest fitting flop before it moves to the end.
set end_clock ck_fast
proc fits_chain_end {inst} {
  global end_clock
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  expr {$clocks eq [list $end_clock] && ![is_sync_first_stage $inst]}
}
proc fits_chain_start {inst} {
  global end_clock
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  expr {$clocks eq [list $end_clock]}
}
set chains {}
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lmap flop [lrange $order $start [expr {$start + $length - 1}]] { lindex $flop 0 }]
  incr start $length
  set last [expr {$length - 1}]

  # Run the chain towards its scan output
  # The scan outputs have less of the cycle than the scan inputs, so the end of the
  # stretch that lies nearer the chain's scan_out pin becomes the chain's end.
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [[lindex $members 0] getLocation] x0 y0
  lassign [[lindex $members end] getLocation] x1 y1
  if {abs($x0 - $pin_x) + abs($y0 - $pin_y) < abs($x1 - $pin_x) + abs($y1 - $pin_y)} {
    set members [lreverse $members]
    puts "flow: chain $chain runs backwards along its stretch, towards scan_out\[$chain\]"
  }
  set move $last
  while {$move >= 0 && ![fits_chain_end [lindex $members $move]]} {
    incr move -1
  }
  if {$move < 0} {
    error "flow: chain $chain has no flop on $end_clock that may end it"
  }
  if {$move != $last} {
    set tail [lindex $members $move]
    set members [lreplace $members $move $move]
    lappend members $tail
    lassign [[lindex $members end-1] getLocation] x0 y0
    lassign [$tail getLocation] x1 y1
    puts [format "flow: chain %d ends on %s, moved from %d places before the end (%.1f um)" \
      $chain [$tail getName] [expr {$last - $move}] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($unit)}]]
  }
  # The scan inputs are timed against the same clock, so a chain also starts on a flop
  # of it: the nearest fitting flop after the head moves to the front
  set head 0
  while {$head < $last && ![fits_chain_start [lindex $members $head]]} {
    incr head
  }
  if {$head == $last} {
    error "flow: chain $chain has no flop on $end_clock that may start it"
  }
  if {$head != 0} {
    set lead [lindex $members $head]
    set members [linsert [lreplace $members $head $head] 0 $lead]
    lassign [[lindex $members 1] getLocation] x0 y0
    lassign [$lead getLocation] x1 y1
    puts [format "flow: chain %d starts on %s, moved from %d places after the head (%.1f um)" \
      $chain [$lead getName] $head [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($unit)}]]
  }
  lappend chains $members
}

# Take the constant drivers off scan_out
# The RTL ties the scan outputs low until the chains exist. Each port's driver chain of
# buffers goes, and tie cells left without loads go after it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $net]
  while {$driver ne ""} {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match TIE* $name]} {
      $driver disconnect
      break
    }
    if {![is_repeater [$inst getMaster]]} {
      error "flow: scan_out\[$chain\] is driven by logic ([$inst getName])"
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    set driver ""
    if {[llength [$input getITerms]] + [llength [$input getBTerms]] == 1} {
      set driver [net_driver $input]
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
  }
}

# Stitch each chain from scan_in to scan_out
# SDFHx1 has only QN, so each flop passes on the complement and the chain inverts.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $pnr_dir/scan_chains.txt w]
puts $report "# chain length first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set last [lindex $members end]
  set output [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$output findITerm A] connect $previous
  [$output findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
  $output setLocation {*}[$last getLocation]
  $output setPlacementStatus PLACED
  puts $report "$chain [llength $members] [[lindex $members 0] getName] [$last getName]"
}
close $report
global_connect
puts "flow: stitched $chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}] flops"

# Check each scan output against its chain end in the timer
# The path into scan_out must start at the chain's last flop and launch on the clock
# that the output delay names, so a change of either side shows here.
proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}
set bad 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [[lindex $chains $chain end] getName]
  set ends [sta::find_timing_paths -path_delay max -to [get_ports "scan_out\[$chain\]"]]
  if {[llength $ends] != 1} {
    puts "flow: FAIL scan_out\[$chain\] has [llength $ends] timed paths"
    incr bad
    continue
  }
  set end [lindex $ends 0]
  set launcher [[sta::sta_to_db_inst [[get_property $end startpoint] instance]] getName]
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [$end target_clk]]
  set verdict [expr {$launcher eq $last && $launch eq $capture && $capture eq $end_clock ? "ok" : "FAIL"}]
  puts "flow: chain $chain end $last, launch $launch, scan_out captured by $capture, $verdict"
  if {$verdict ne "ok"} {
    incr bad
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [[lindex $chains $chain 0] getName]
  set starts [sta::find_timing_paths -path_delay max -from [get_ports "scan_in\[$chain\]"]]
  if {[llength $starts] != 1} {
    puts "flow: FAIL scan_in\[$chain\] has [llength $starts] timed paths"
    incr bad
    continue
  }
  set start [lindex $starts 0]
  set capturer [[sta::sta_to_db_inst [[get_property $start endpoint] instance]] getName]
  set capture [clock_name [$start target_clk]]
  set verdict [expr {$capturer eq $first && $capture eq $end_clock ? "ok" : "FAIL"}]
  puts "flow: chain $chain head $first, scan_in captured by $capture, $verdict"
  if {$verdict ne "ok"} {
    incr bad
  }
}
if {$bad} {
  error "flow: $bad chain ends or heads are not on the clock of their scan port"
}

write_stage 3_2_stitch
