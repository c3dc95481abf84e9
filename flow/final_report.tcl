# Routed timing report

source [file join [file dirname [info script]] lib.tcl]
set mode $::env(PNR_MODE)
set corner $::env(PNR_CORNER)
set report $::env(PNR_REPORT)
set ::clock_tree_built 1

# Load one corner with the extracted parasitics
set_thread_count $::env(THREADS)
read_db $pnr_dir/final.odb
read_kit_liberty $corner
set ::env(PNR_SDC) [file join $flow_dir .. constraints $mode.sdc]
read_flow_sdc
source $platform_dir/setRC.tcl
read_spef $pnr_dir/final.spef

# Count cells, Vt and area over the L core
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set areas {cell 0.0 tap 0.0 fill 0.0 macro 0.0}
set counts {cell 0 tap 0 fill 0 macro 0 slvt 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } else {
    set kind cell
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / ($unit * $unit)}]
  dict incr counts $kind
}
lassign [core_frame] core_x0 core_y0 width height
set l_area [expr {0.75 * $width * $height}]
set utilization [expr {100.0 * ([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $l_area}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cell]}]

# Count the router's markers on the filled layout
set markers 0
set file [open $pnr_dir/final_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file

# Write the summary and the worst paths
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set out [open $report w]
puts $out "# Routed timing, $mode mode, $corner corner, extracted parasitics"
puts $out [format "cells %d (%.1f um2), SLVT %d (%.1f%%), taps %d, fill %d, macros %d" \
  [dict get $counts cell] [dict get $areas cell] [dict get $counts slvt] $slvt_share \
  [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]
puts $out [format "utilization %.1f %%" $utilization]
puts $out "router markers $markers"
puts $out [format "setup wns %.1f ps tns %.1f ps" $setup_wns $setup_tns]
puts $out [format "hold wns %.1f ps tns %.1f ps" $hold_wns $hold_tns]
close $out
puts [format "flow: %s mode, %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "flow: %d cells, %.1f um2, SLVT %.1f%%, utilization %.1f%%, %d router markers" \
  [dict get $counts cell] [dict get $areas cell] $slvt_share $utilization $markers]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
