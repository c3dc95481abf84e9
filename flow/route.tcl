# Detailed route

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1

# Start only from a global route without overflow and close to timing
set file [open $pnr_dir/5_1_grt.rpt]
set figures [read $file]
close $file
if {![regexp -line {^overflow (\d+)$} $figures -> overflow] || ![regexp -line {^setup_wns_ps (\S+)$} $figures -> setup_wns]} {
  error "flow: $pnr_dir/5_1_grt.rpt gives no overflow or setup figure"
}
if {$overflow > 0 || $setup_wns < -10.0} {
  error "flow: global route has overflow $overflow and setup WNS $setup_wns ps, not routed in detail"
}
read_stage_modes 5_1_grt

# Route on the global route's guides, M2 to M7
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $pnr_dir/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Repair hold on the extracted wires and route the changes
# Global route estimates left macro address pins 13 ps short of their hold margin at
# the fast corner, 2 ps once extracted.
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_scene_slacks "routed"
global_route -start_incremental
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental
detailed_route -output_drc $pnr_dir/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
extract_parasitics -for_timing -ext_model_file $rules
report_scene_slacks "hold repaired"
write_stage 5_route
