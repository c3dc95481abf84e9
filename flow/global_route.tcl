# Global route

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage_modes 4_cts
set report $pnr_dir/5_1_grt.rpt

# Keep signals on M2 to M7 and the clock trunks on M6 and M7
# Over the macros M6 carries every wire that crosses a row from east to west, so it
# keeps more of its tracks.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Give M4 more of its tracks at the inner corner of the compact outline
# Nets between the two arms turn the corner along the top rows of the east arm, where
# their repair buffers line up under the notch edge. On the compact outline one M4 edge
# there overflowed by a track that the reserve held back.
if {[dict get $outline corner_m4] ne "none"} {
  lassign [core_frame] core_x0 core_y0 width height
  set corner_x [expr {$core_x0 + $width / 2}]
  set corner_y [expr {$core_y0 + $height / 2}]
  set_global_routing_region_adjustment [list [expr {$corner_x - 10}] [expr {$corner_y - 6}] \
      [expr {$corner_x + 60}] $corner_y] -layer M4 -adjustment [dict get $outline corner_m4]
}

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
