# Macro placement

set macro_width 33.25
set macro_height 84.0
set slots [macro_slots]

# Keep the ingress column to what the ingress stage and the net port need
# Their 1,450 um2 fill 30% of the rows of a 20 um strip over the core height. The
# width that the column gives up goes to the pin channels of row N.
set column 20.0

# Place one row of back-to-back pairs, pin edges facing the channels
# The first macro of a pair keeps its pins on the west edge (R0), the second is mirrored (MY).
proc place_pair_row {slots pairs x y channel} {
  foreach {west east} $pairs {
    place_macro -macro_name [[dict get $slots $west] getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $::macro_width}]
    place_macro -macro_name [[dict get $slots $east] getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $::macro_width + $channel}]
  }
}

# Place row N flush with the top edge, three pairs in the northwest quarter
# Macros snap to the 48 nm grid, so the row is taken down to the grid step below the
# edge to keep it inside the core.
set channel [expr {($half_x - $column - 6 * $macro_width) / 3}]
set top_y [expr {0.048 * floor(($core_y1 - $macro_height) / 0.048)}]
place_pair_row $slots {I2 I3 M0 M1 M2 M3} [expr {$core_x0 + $column}] $top_y $channel

if {$macro_count == 18} {
  # Place row S above the output band, six pairs
  # The output band is 30 um scaled to the core width, or the level's own height. The
  # compact level keeps 29.5 um, since the band holds the egress, replication and landing
  # cells over a width that loses only 6%. The macros snap up to their grid.
  set channel [expr {($width - $column - 12 * $macro_width) / 6}]
  set band [dict get $outline output_band]
  if {$band eq "scaled"} {
    set band [expr {30.0 * $scale}]
  }
  set row_y [expr {$core_y0 + $band}]
  place_pair_row $slots {I0 I1 E0 R0 R1 E1 R2 E2 R3 R4 E3 R5} [expr {$core_x0 + $column}] $row_y $channel
  puts [format "flow: row N at y %.3f with channels %.2f um, row S at y %.3f with channels %.2f um" \
    $top_y [expr {($half_x - $column - 6 * $macro_width) / 3}] $row_y $channel]
} else {
  # Place row S above a 27 um output band, six pairs and R7 alone at the east end
  # R7 keeps its pins on the west edge, so it shares the last channel with R6 E3, and
  # the band is cut from 30 um so that I1 fits between rows S and N.
  set band 27.0
  set channel [expr {($width - $column - 13 * $macro_width) / 6}]
  set row_y [expr {0.048 * ceil(($core_y0 + $band) / 0.048)}]
  place_pair_row $slots {I0 R0 E0 R1 R2 E1 R3 R4 E2 R5 R6 E3} [expr {$core_x0 + $column}] $row_y $channel
  set east_x [expr {$core_x0 + $column + 12 * $macro_width + 6 * $channel}]
  place_macro -macro_name [[dict get $slots R7] getName] -location [list $east_x $row_y] -orientation R0

  # Place I1 between the rows at the ingress column, its pins facing the column
  # It sits in the middle of the spare height, because a wire to its lowest pin broke
  # the M4 spacing to I0's top edge when the two abutted.
  set spare [expr {$top_y - $row_y - 2 * $macro_height}]
  set middle_y [expr {0.048 * round(($row_y + $macro_height + $spare / 2) / 0.048)}]
  if {$middle_y + $macro_height > $top_y} {
    error "flow: I1 at y $middle_y overlaps row N at y $top_y"
  }
  place_macro -macro_name [[dict get $slots I1] getName] -location [list [expr {$core_x0 + $column}] $middle_y] \
    -orientation R0
  puts [format "flow: row S at y %.3f, channels %.2f um, I1 at y %.3f, %.3f um above row S and %.3f um below row N" \
    $row_y $channel $middle_y [expr {$middle_y - $row_y - $macro_height}] [expr {$top_y - $middle_y - $macro_height}]]
}

foreach {slot inst} $slots {
  $inst setPlacementStatus FIRM
}
