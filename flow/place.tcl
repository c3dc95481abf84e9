# Global placement

source [file join [file dirname [info script]] lib.tcl]
read_stage 2_scan

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Move the clock roots to the inner corner of the L
# The arm gates and the merging OR cells of both roots sit in a row just south-east of
# the corner, under the clock pins, so that the trunks start there and the clock nets
# drop straight from their pins. West of the corner, the pins' nets crowded the one
# routing cell beside the notch's corner. Detailed placement legalizes them.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [core_frame] core_x0 core_y0 width height
set corner_x [expr {$core_x0 + $width / 2}]
set corner_y [expr {$core_y0 + $height / 2}]
set offset 4
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_control[./]} [$inst getName]]} continue
  if {![regexp {^(ICG|OR[23])} [[$inst getMaster] getName]]} continue
  $inst setLocation [expr {round(($corner_x + $offset) * $unit)}] [expr {round(($corner_y - 3) * $unit)}]
  $inst setPlacementStatus PLACED
  incr offset 3
}

write_stage 3_1_gplace
