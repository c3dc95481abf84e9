# Abstract and physical netlist

source [file join [file dirname [info script]] lib.tcl]
set out_dir $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)
read_db $pnr_dir/final.odb
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
if {[$block getName] ne $design_top} {
  error "flow: $pnr_dir/final.odb holds [$block getName], not $design_top"
}
set raw_lef $out_dir/${design_top}_raw.lef
set lef $out_dir/$design_top.lef

# Write the abstract with pins, size and the M9 supply pins
write_abstract_lef -bloat_occupied_layers $raw_lef

# Cut the outline into bands between its corner heights
set corners [[$block getDieAreaPolygon] getPoints]
set heights [lsort -integer -unique [lmap point $corners { lindex $point 1 }]]
set edges {}
foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  if {[lindex $a 0] == [lindex $b 0]} {
    lappend edges [list [lindex $a 0] [expr {min([lindex $a 1], [lindex $b 1])}] [expr {max([lindex $a 1], [lindex $b 1])}]]
  }
}
set bands {}
foreach y0 [lrange $heights 0 end-1] y1 [lrange $heights 1 end] {
  set middle [expr {($y0 + $y1) / 2.0}]
  set crossings [lsort -integer [lmap edge $edges {
    lassign $edge x low high
    if {$low < $middle && $middle < $high} { set x } else { continue }
  }]]
  foreach {x0 x1} $crossings {
    lappend bands [list $x0 $y0 $x1 $y1]
  }
}
puts "flow: outline has [llength $corners] corners, [llength $bands] bands"

# Obstruct M1 to M7 over the L, and M8 where the supply straps run
# The kit's technology LEF defines no OVERLAP layer, so a LEF that gives the L on it
# loses that shape on reading (ODB-0176). The L is therefore carried by the routing
# obstructions alone, and SIZE stays the bounding box.
set obs "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obs "    LAYER $layer ;\n"
  foreach band $bands {
    append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $band { expr {$value / $unit} }]]
  }
}
append obs "    LAYER M8 ;\n"
set straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
        [expr {[$wire xMin] / $unit}] [expr {[$wire yMin] / $unit}] [expr {[$wire xMax] / $unit}] [expr {[$wire yMax] / $unit}]]
      incr straps
    }
  }
}
append obs "  END\n"
puts "flow: obstructions over [llength $bands] bands on M1 to M7, $straps M8 straps"

# Replace the abstract's obstructions, which cover the bounding box on every layer
set file [open $raw_lef]
set text [read $file]
close $file
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obs" text] != 1} {
  error "flow: no single OBS section in $raw_lef"
}
regsub {\nVERSION} $text "\n# Obstructions over the L outline by flow/handoff_abstract.tcl\nVERSION" text
set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $raw_lef
puts "flow: wrote $lef"

# Write the netlist with fill, decap, taps and supply connections
write_verilog -include_pwr_gnd $out_dir/${design_top}_physical.v
puts "flow: wrote $out_dir/${design_top}_physical.v"
