# Fill and final views

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage_modes 5_route

# Fill every row, widest cells first
# Plain fillers alone took 1.6 million cells and tripled the database. Decap cells placed
# after routing can break spacing to wires, so the router's checker runs on the result.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Count what the router's checker finds on the filled layout
detailed_route -check_only -output_drc $pnr_dir/final_drc.rpt -verbose 1

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $pnr_dir/final.v
puts "flow: wrote final (odb def v)"

# Extract with the platform's rules, one set for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
puts "flow: wrote $pnr_dir/final.spef"
