# Timing view of one mode at one corner

source [file join [file dirname [info script]] lib.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
set ::clock_tree_built 1

# Load one corner, the mode's constraints and the extracted parasitics
# Only one corner is loaded, because with two the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set_thread_count $::env(THREADS)
read_kit_liberty $corner
read_db $pnr_dir/final.odb
if {[[ord::get_db_block] getName] ne $design_top} {
  error "flow: $pnr_dir/final.odb holds [[ord::get_db_block] getName], not $design_top"
}
read_sdc $::env(HANDOFF_SDC)
source $platform_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Write the Liberty model or the constraints as resolved
switch [file extension $output] {
  .lib {
    write_timing_model -library_name ${design_top}_${mode}_${corner} -cell_name $design_top $output
  }
  .sdc {
    write_sdc $output
  }
  default {
    error "flow: no view for $output"
  }
}
puts "flow: wrote $output, $mode mode, $corner corner"
