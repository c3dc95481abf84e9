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
# A chain that would end on the first stage of a synchronizer ends one flop earlier,
# the synchronizer flop taking the place before it.
set chains {}
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lmap flop [lrange $order $start [expr {$start + $length - 1}]] { lindex $flop 0 }]
  incr start $length
  set last [expr {$length - 1}]
  set swap $last
  while {$swap > 0 && [is_sync_first_stage [lindex $members $swap]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set tail [lindex $members $swap]
    set members [lreplace $members $swap $swap]
    lappend members $tail
    puts "flow: chain $chain moved [$tail getName] to its end, away from a synchronizer"
  }
  if {[is_sync_first_stage [lindex $members end]]} {
    error "flow: chain $chain can only end on a synchronizer"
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

write_stage 3_2_stitch
