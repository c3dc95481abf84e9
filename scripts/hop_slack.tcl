# Worst setup slack into each pipeline stage

source [file join [file dirname [info script]] .. flow lib.tcl]
set ::clock_tree_built 1
set_thread_count $::env(THREADS)

# Load the routed layout at the slow corner in full mode
read_kit_liberty SS
read_db $pnr_dir/final.odb
read_sdc [file join $flow_dir .. constraints full.sdc]
source $platform_dir/setRC.tcl
read_spef $pnr_dir/final.spef

# Report the worst path into each stage's registers
set report [open $::env(HOP_REPORT) w]
puts $report "# Worst setup slack into each stage's registers, full mode, SS, extracted parasitics"
puts $report "stage                slack_ps  startpoint"
foreach {stage pattern} {
  ingress_switch   u_ingress.switch*lanes*
  middle_switch    u_middle.switch*lanes*
  egress_switch    u_egress.switch*lanes*
  replication      u_replication.cluster*
  landing          u_landing.*
} {
  set pins [get_pins -quiet $pattern*/D]
  if {[llength $pins] == 0} {
    error "hop_slack: no register inputs match $pattern"
  }
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $path] != 1} {
    error "hop_slack: no timed path into $pattern"
  }
  puts $report [format "%-20s %8.1f  %s" $stage [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
close $report
puts "flow: wrote $::env(HOP_REPORT)"
