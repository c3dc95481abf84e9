# Placed timing report

source [file join [file dirname [info script]] lib.tcl]
set mode $::env(PNR_MODE)
set ::env(PNR_SDC) [file join $flow_dir .. constraints $mode.sdc]
read_stage $::env(PNR_STAGE)
estimate_parasitics -placement
set report $::env(PNR_REPORT)

# Measure utilization over the L core
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set areas {cell 0.0 tap 0.0 macro 0.0}
set counts {cell 0 tap 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master getType] eq "BLOCK" ? "macro" : ([string match TAPCELL* [$master getName]] ? "tap" : "cell")}]
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / ($unit * $unit)}]
  dict incr counts $kind
}
lassign [core_frame] core_x0 core_y0 width height
set l_area [expr {0.75 * $width * $height}]
set utilization [expr {100.0 * ([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $l_area}]

# Write the summary and the worst paths
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set out [open $report w]
puts $out "# Placed timing, $mode mode, slow corner, $::env(PNR_STAGE)"
puts $out [format "core %.2f x %.2f um L, %.1f um2" $width $height $l_area]
puts $out [format "cells %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2)" \
  [dict get $counts cell] [dict get $areas cell] [dict get $counts tap] [dict get $areas tap] \
  [dict get $counts macro] [dict get $areas macro]]
puts $out [format "utilization %.1f %%" $utilization]
puts $out [format "setup wns %.1f ps tns %.1f ps" $setup_wns $setup_tns]
puts $out [format "hold wns %.1f ps tns %.1f ps" $hold_wns $hold_tns]
close $out
puts [format "flow: %s mode, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, utilization %.1f%%" \
  $mode $setup_wns $setup_tns $hold_wns $utilization]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
