# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Measure the synthesized cells and the macros
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($unit * $unit)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the L core from the level's starting utilization, 53% or 60% in the compact level
# The L is a 2:1 box less its northeast quarter, so its area is 1.5 H^2. The height is
# taken down to a whole number of row pairs, so that the notch falls on a row edge and
# the die stays inside the outline goal, at the cost of about 0.1% of utilization.
set utilization [dict get $outline utilization]
set row_height 0.27
set height [expr {sqrt(($cell_area + $macro_area) / $utilization / 1.5)}]
set height [expr {2 * floor($height / 2 / $row_height + 1e-6) * $row_height}]
set width [expr {2 * $height}]
set l_area [expr {0.75 * $width * $height}]
puts [format "flow: cells %.1f um2, macros %.1f um2, L core %.2f x %.2f um, %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $width $height $l_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

# Draw the L outline with the notch in the northeast
set margin 1.08
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set core_xm [expr {$margin + $half_x}]
set core_ym [expr {$margin + $half_y}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
set die_xm [expr {$core_xm + $margin}]
set die_ym [expr {$core_ym + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 0 $die_x1 $die_ym $die_xm $die_ym $die_xm $die_y1 0 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_ym $core_xm $core_ym \
                   $core_xm $core_y1 $core_x0 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Keep signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

source $flow_dir/pins.tcl
source $flow_dir/macros.tcl

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

source $flow_dir/pdn.tcl

write_stage 1_floorplan {odb def}
