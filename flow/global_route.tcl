# Global route

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage_modes 4_cts
set report $pnr_dir/5_1_grt.rpt

# Pull the pins inside the die and off the supply straps
# Pins are centred on the die edge, so half of each shape lies outside. Each moves
# inward along its own length and keeps its track. The router takes the notch for a
# wide obstruction, so pins on the notch edge keep 96 nm from it (72 nm spacing). A pin
# on an M5 strap moves along the edge to the next free track, 48 nm at a time.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set notch_x [expr {($die_x0 + $die_x1) / 2}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
    }
  }
}
set clearance [expr {round(0.024 * $unit)}]
set step [expr {round(0.048 * $unit)}]
proc on_strap {x0 x1 y0 y1} {
  foreach strap $::straps {
    lassign $strap sx0 sx1 sy0 sy1
    if {$x0 < $sx1 + $::clearance && $sx0 - $::clearance < $x1 && $y0 < $sy1 && $sy0 < $y1} {
      return 1
    }
  }
  return 0
}
set moves {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set dx 0
      set dy 0
      if {$y0 < $die_y0} {
        set dy [expr {$die_y0 - $y0}]
      } elseif {$x0 < $die_x0} {
        set dx [expr {$die_x0 - $x0}]
      } elseif {$x0 >= $notch_x && $y0 > $die_y0} {
        set dy [expr {($y0 - $y1) / 2 - 2 * $step}]
      }
      set shift 0
      if {$layer eq "M5"} {
        while {[on_strap [expr {$x0 + $dx + $shift}] [expr {$x1 + $dx + $shift}] [expr {$y0 + $dy}] [expr {$y1 + $dy}]]} {
          set shift [expr {$shift > 0 ? -$shift : $step - $shift}]
        }
      }
      if {$dx == 0 && $dy == 0 && $shift == 0} continue
      lappend moves [list [$bterm getName] $layer [expr {($x0 + $x1) / 2 + $dx + $shift}] [expr {($y0 + $y1) / 2 + $dy}]]
    }
  }
}
foreach move $moves {
  lassign $move name layer x y
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}
puts "flow: [llength $moves] pins pulled inside the die or off the straps"

# Keep signals on M2 to M7 and the clock trunks on M6 and M7
# Over the macros M6 carries every wire that crosses a row from east to west, so it
# keeps more of its tracks.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Route, leaving a congestion map where edges overflow
set congestion $pnr_dir/5_1_grt_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_scene_slacks "global route"

# Repair on the routed wires in both modes and update their routes
# Slew is repaired first, keeping 10% of each limit for extraction. Hold is padded
# 15 ps. Short paths that only extraction shows are left to the repair after
# detailed routing.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_scene_slacks "repaired at global route"

# Count antenna violations, though the kit's LEF has no antenna rules
set antennas [check_antennas]

# Count the overflowing edges that the router left
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}

# Write the figures that detailed routing waits for
set out [open $report w]
puts $out "# Global route, flow and shift modes at the slow and fast corners"
puts $out "overflow $overflow"
puts $out [format "setup_wns_before_ps %.1f" $setup_before]
puts $out [format "hold_wns_before_ps %.1f" $hold_before]
puts $out [format "setup_wns_ps %.1f" $setup_wns]
puts $out [format "setup_tns_ps %.1f" $setup_tns]
puts $out [format "hold_wns_ps %.1f" $hold_wns]
puts $out "antenna_violations $antennas"
close $out
puts [format "flow: global route with %d overflowing edges, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, %d antenna violations" \
  $overflow $setup_wns $setup_tns $hold_wns $antennas]
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
write_stage 5_1_grt
