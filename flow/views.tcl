# Fill and final views

# Fill masters of every Vt, widest first
proc fill_masters {} {
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  return $fillers
}

# Write the routed layout's database, DEF, netlist and parasitics into a folder
# The database, DEF and netlist are written before extraction, which drops the router's
# patches. The platform has one set of extraction rules, so both corners share the SPEF.
proc write_final_views {dir} {
  global platform_dir
  write_db $dir/final.odb
  write_def $dir/final.def
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R [fill_masters]] $dir/final.v
  puts "flow: wrote $dir/final (odb def v)"

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $dir/final.spef
  puts "flow: wrote $dir/final.spef"
}
