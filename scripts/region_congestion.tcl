# Global-route usage of the floorplan's named regions
# Reads a saved global route (REGION_DB), finds the macros and the outline by query, and
# writes for each region its size, the usage and capacity that the router left in the
# database's routing cells on M2 to M7, and the number of cells on a layer whose usage
# exceeds its capacity (REGION_REPORT, tab-separated).
#
# Regions, in die coordinates:
#   inner_corner     the 40 x 40 um square centred on the notch's inner corner, inside the L
#   row_n_channels   the pin channels between the pairs of row N and the notch edge
#   middle_band      between row S and row N, from the ingress column to the notch's x
#   control_band     between row S and the notch edge, east of the notch's x
#   output_band      under row S, the full width
#   row_s_channels   the pin channels between the pairs of row S
#   core             the whole L

source [file join [file dirname [info script]] .. flow lib.tcl]
read_db $::env(REGION_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "region_congestion: $::env(REGION_DB) holds no routing cell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

lassign [core_frame] core_x0 core_y0 width height
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set core_xm [expr {$core_x0 + $width / 2}]
set core_ym [expr {$core_y0 + $height / 2}]

# Macro boxes by row, in microns
set row_n {}
set row_s {}
foreach {slot inst} [macro_slots] {
  set box [$inst getBBox]
  set b [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
  if {[lindex $b 1] > $core_ym} {
    lappend row_n $b
  } else {
    lappend row_s $b
  }
}
set row_n [lsort -real -index 0 $row_n]
set row_s [lsort -real -index 0 $row_s]
set row_n_y0 [lindex $row_n 0 1]
set row_n_y1 [lindex $row_n 0 3]
set row_s_y0 [lindex $row_s 0 1]
set row_s_y1 [lindex $row_s 0 3]
set column_width [expr {[lindex $row_n 0 0] - $core_x0}]

# Channels east of each pair's second macro, to the next macro or to the given east limit
proc channels {row east} {
  set boxes {}
  for {set i 1} {$i < [llength $row]} {incr i 2} {
    set x0 [lindex $row $i 2]
    set x1 [expr {$i + 1 < [llength $row] ? [lindex $row [expr {$i + 1}] 0] : $east}]
    if {$x1 > $x0 + 0.5} {
      lappend boxes [list $x0 [lindex $row $i 1] $x1 [lindex $row $i 3]]
    }
  }
  return $boxes
}

set regions [list \
  inner_corner [list [list [expr {$core_xm - 20}] [expr {$core_ym - 20}] [expr {$core_xm + 20}] $core_ym] \
                     [list [expr {$core_xm - 20}] $core_ym $core_xm [expr {$core_ym + 20}]]] \
  row_n_channels [channels $row_n $core_xm] \
  middle_band [list [list [expr {$core_x0 + $column_width}] $row_s_y1 $core_xm $row_n_y0]] \
  control_band [list [list $core_xm $row_s_y1 $core_x1 $core_ym]] \
  output_band [list [list $core_x0 $core_y0 $core_x1 $row_s_y0]] \
  row_s_channels [channels $row_s $core_x1] \
  core [list [list $core_x0 $core_y0 $core_x1 $core_ym] [list $core_x0 $core_ym $core_xm $core_y1]]]

# Routing layers of signals
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}

# Index of the routing cell that holds a coordinate in database units
proc cell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set mid [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $mid] <= $value} {
      set low $mid
    } else {
      set high [expr {$mid - 1}]
    }
  }
  return $low
}

# Sum the cells whose centre lies in a region's boxes
set out [open $::env(REGION_REPORT) w]
puts $out "# Global-route usage by region, M2 to M7, from $::env(REGION_DB)"
puts $out "# region\tboxes\twidth_um\theight_um\tcells\tcapacity\tusage\tusage_pct\toverflow_cells"
foreach {name boxes} $regions {
  set capacity 0
  set usage 0
  set cells 0
  set overflow 0
  set sizes {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend sizes [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set i0 [cell_index $grid_x [expr {round($x0 * $unit)}]]
    set i1 [cell_index $grid_x [expr {round($x1 * $unit) - 1}]]
    set j0 [cell_index $grid_y [expr {round($y0 * $unit)}]]
    set j1 [cell_index $grid_y [expr {round($y1 * $unit) - 1}]]
    for {set i $i0} {$i <= $i1} {incr i} {
      set cx [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2.0 / $unit}]
      if {$cx < $x0 || $cx > $x1} continue
      for {set j $j0} {$j <= $j1} {incr j} {
        set cy [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2.0 / $unit}]
        if {$cy < $y0 || $cy > $y1} continue
        incr cells
        foreach layer $layers {
          set c [$grid getCapacity $layer $i $j]
          set u [$grid getUsage $layer $i $j]
          set capacity [expr {$capacity + $c}]
          set usage [expr {$usage + $u}]
          if {$u > $c} {
            incr overflow
          }
        }
      }
    }
  }
  # Width and height: the mean over the boxes
  set w 0.0
  set h 0.0
  foreach size $sizes {
    set w [expr {$w + [lindex $size 0] / [llength $sizes]}]
    set h [expr {$h + [lindex $size 1] / [llength $sizes]}]
  }
  if {$capacity == 0} {
    error "region_congestion: region $name has no routing capacity"
  }
  set pct [expr {100.0 * $usage / $capacity}]
  puts $out [format "%s\t%d\t%.2f\t%.2f\t%d\t%.0f\t%.0f\t%.1f\t%d" $name [llength $boxes] $w $h $cells $capacity $usage $pct $overflow]
  puts [format "region_congestion: %-15s %d boxes %7.2f x %6.2f um, %6d cells, usage %5.1f%%, %d overflowing" \
    $name [llength $boxes] $w $h $cells $pct $overflow]
}
close $out
