# Fill and final views

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] views.tcl]
set ::clock_tree_built 1
read_stage_modes 5_route

# Fill every row, widest cells first
# Plain fillers alone took 1.6 million cells and tripled the database. Decap cells placed
# after routing can break spacing to wires, so the router's checker runs on the result.
filler_placement [fill_masters]
global_connect
check_placement

# Count what the router's checker finds on the filled layout
detailed_route -check_only -output_drc $pnr_dir/final_drc.rpt -verbose 1

# Write the views
write_final_views $pnr_dir
