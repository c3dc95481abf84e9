# Spare cells

source [file join [file dirname [info script]] lib.tcl]
read_stage 3_2_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Module contents, by role
# The flops are the scan flop of the chains, with SE, SI and D tied low, so a change
# that needs a register takes the same cell as its neighbours.
set module_cells {
  dff0 SDFHx1   dff1 SDFHx1
  nand0 NAND2xp5 nand1 NAND2xp5
  nor0 NOR2xp33  nor1 NOR2xp33
  inv0 INVx2     inv1 INVx2
  buf0 BUFx2     buf1 BUFx4
  ao0 AO21x1     oa0 OA21x2
  xor0 XOR2xp5
}

# Module pitch and reach
# Modules stand on a square grid over the whole core, and on a finer grid in the
# control band under the notch edge and in the output band of the landing registers.
set pitch 40.0
set fine_pitch 20.0
set reach [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 40.0}]

# Keep 4 um of the reach for the legalizer, which packs each module's cells beside its place
set planned_reach [expr {$reach - 4.0}]

# Collect the row pieces in microns
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
                       [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}
puts "flow: [llength $pieces] row pieces"

# Nearest row point to a target within a window, as {distance x y} or {}
# A point keeps 3.5 um from each end of its row piece, half a module's width. A piece
# narrower than a module, as in the compact level's 9.99 um channels of row N, offers its
# centre, and the legalizer packs the module over the rows there.
proc nearest_row_point {pieces x y wx0 wy0 wx1 wy1} {
  set best {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set trim [expr {min(3.5, ($x1 - $x0) / 2)}]
    set x0 [expr {max($x0 + $trim, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1 - $trim, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 > $x1 || $y0 >= $y1} continue
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $px $y0]
    }
  }
  return $best
}

# Grid points of one region, each moved to its nearest row
proc grid_points {pieces x0 y0 x1 y1 pitch} {
  set points {}
  set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set cx0 [expr {$x0 + $i * $step_x}]
      set cy0 [expr {$y0 + $j * $step_y}]
      set point [nearest_row_point $pieces [expr {$cx0 + $step_x / 2}] [expr {$cy0 + $step_y / 2}] \
                   $cx0 $cy0 [expr {$cx0 + $step_x}] [expr {$cy0 + $step_y}]]
      if {$point ne {}} {
        lappend points [lrange $point 1 2]
      }
    }
  }
  return $points
}

# Choose module places
# The output band and the control band take the fine grid, the rest of the L the coarse
# one. The bands' heights come from the floorplan: the output band ends at Row S, and the
# control band lies between the middle band's top and the notch edge, east of the middle band.
lassign [core_frame] core_x0 core_y0 core_width core_height
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set half_x [expr {$core_x0 + $core_width / 2}]
set half_y [expr {$core_y0 + $core_height / 2}]
set band_top [expr {$core_y0 + 29.5}]
set control_bottom [expr {$core_y0 + 113.5}]
set places {}
lappend places {*}[grid_points $pieces $core_x0 $core_y0 $core_x1 $band_top $fine_pitch]
lappend places {*}[grid_points $pieces $half_x $control_bottom $core_x1 $half_y $fine_pitch]
lappend places {*}[grid_points $pieces $core_x0 $band_top $core_x1 $control_bottom $pitch]
lappend places {*}[grid_points $pieces $core_x0 $control_bottom $half_x $core_y1 $pitch]

# Add modules where a row point is still out of reach
# Row points are sampled every 2 um along every second row.
proc out_of_reach {pieces places} {
  set worst {0 {}}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {round(($y0 - [lindex $pieces 0 1]) / 0.27) % 2} continue
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 2.0}]} {
      set near 1e9
      foreach place $places {
        lassign $place px py
        set near [expr {min($near, abs($px - $x) + abs($py - $y0))}]
      }
      if {$near > [lindex $worst 0]} {
        set worst [list $near [list $x $y0]]
      }
    }
  }
  return $worst
}
set added 0
while 1 {
  lassign [out_of_reach $pieces $places] worst point
  if {$worst <= $planned_reach || $added >= 20} break
  lassign $point x y
  set near [nearest_row_point $pieces $x $y [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]]
  if {$near eq {}} {
    error [format "flow: no row piece within 20 um of the row point at (%.1f, %.1f) takes a module" $x $y]
  }
  lappend places [lrange $near 1 2]
  incr added
}
puts [format "flow: %d spare modules (%d added for reach), farthest row point %.1f um away" \
  [llength $places] $added $worst]
if {$worst > $planned_reach} {
  error [format "flow: a row point at (%.1f, %.1f) is %.1f um from the nearest spare module, over %.1f um" \
    {*}$point $worst $planned_reach]
}

# Create each module centred on its place, inputs on its tie-low cell and outputs open
# The legalizer later packs the cells beside the place. Gates and ties are kept from
# repair, and the flops are left free, because the tree builder stops on a flop that
# is kept.
set index 0
set area 0.0
foreach place $places {
  lassign $place x y
  set prefix spare_$index
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set cells [concat $module_cells tielo TIELOx1 tiehi TIEHIx1]
  set offset -3.1
  foreach {role cell} $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setLocation [expr {round(($x + $offset) * $unit)}] [expr {round($y * $unit)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth] / double($unit)}]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit) / $unit}]
    foreach iterm [$inst getITerms] {
      set term [$iterm getMTerm]
      if {[$term getSigType] in {POWER GROUND}} continue
      if {$role eq "tielo" && [$term getIoType] eq "OUTPUT"} {
        $iterm connect $low
      } elseif {$role eq "tiehi" && [$term getIoType] eq "OUTPUT"} {
        $iterm connect $high
      } elseif {[$term getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    if {![string match dff* $role]} {
      set_dont_touch [get_cells ${prefix}_$role]
    }
  }
  set_dont_touch [get_nets [list ${prefix}_lo ${prefix}_hi]]
  incr index
}
global_connect
puts [format "flow: %d spare cells of %.1f um2 in %d modules" [expr {$index * ([llength $module_cells] / 2 + 2)}] $area $index]

write_stage 3_3_spares
