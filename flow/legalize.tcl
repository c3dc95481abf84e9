# Repair and detailed placement

source [file join [file dirname [info script]] lib.tcl]
read_stage 3_3_spares

# Buffer long and high-fanout nets, scan_en among them
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

# Repair setup on the ingress-to-middle shuffle
# The shuffle crosses from the ingress column to the middle band, so its longest
# wires need repeaters sized by timing, not by slew alone.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Write the placed design and its netlist without taps
write_stage 3_place {odb def}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $pnr_dir/3_place.v
puts "flow: wrote $pnr_dir/3_place.v"
