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

# Place row S above the output band, six pairs
set channel [expr {($width - $column - 12 * $macro_width) / 6}]
place_pair_row $slots {I0 I1 E0 R0 R1 E1 R2 E2 R3 R4 E3 R5} [expr {$core_x0 + $column}] \
  [expr {$core_y0 + 30.0 * $scale}] $channel

foreach {slot inst} $slots {
  $inst setPlacementStatus FIRM
}
