# Engineering change on the routed database

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] views.tcl]
set ::clock_tree_built 1

set eco_dir $::env(ECO_DIR)
set change_file $::env(ECO_CHANGE)
file mkdir $eco_dir
set step_time [clock milliseconds]

# Print the wall time of the step just finished
proc step_done {label} {
  global step_time
  set now [clock milliseconds]
  puts [format "eco: %s, %.1f s" $label [expr {($now - $step_time) / 1000.0}]]
  set step_time $now
}

# Fill masters, as the final stage places them
set fillers [fill_masters]

proc is_fill {inst} {
  expr {[[$inst getMaster] getName] in $::fillers}
}

# Open the released database
read_stage_modes final
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
step_done "read $pnr_dir/final.odb"

# Record every instance and the wiring of every net
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc cell_print {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_print $inst]
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_print $net]
}
step_done "recorded [dict size $start_cells] instances and [dict size $start_wires] nets"

# Change file procedures
# The change file declares its kind first and then edits through these, which
# collect the nets whose pins change and the cells that are added.
set eco_kind ""
set eco_nets [dict create]
set eco_added [dict create]

proc eco_kind {kind} {
  if {$kind ni {metal_only all_layer}} {
    error "eco: kind $kind is neither metal_only nor all_layer"
  }
  set ::eco_kind $kind
  puts "eco: $kind change"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc touch_net {net} {
  dict set ::eco_nets [$net getName] $net
}

proc create_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch_net $net
  puts "eco: new net $name"
  return $net
}

# Loads of a net as {instance pin} pairs
proc net_loads {name} {
  set loads {}
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Mean place of a net's loads in microns
proc load_center {name} {
  set loads [net_loads $name]
  if {$loads eq {}} {
    error "eco: net $name has no loads"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set box [[find_iterm {*}$load] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [expr {[llength $loads] * double($::unit)}]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Run an edit with the dont-touch flags of its instance and nets lifted
# Spare cells and their tie nets are kept from repair, and the database refuses to
# rewire a kept instance, so the flags are cleared for the edit and set again.
proc with_touch_lifted {objects body} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend kept $object
      $object setDoNotTouch 0
    }
  }
  uplevel 1 $body
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Take a pin off its net
proc disconnect_pin {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  touch_net $net
  with_touch_lifted [list [$iterm getInst] $net] {
    $iterm disconnect
  }
  puts "eco: $inst_name/$pin off [$net getName]"
}

# Put a free pin on a net
proc connect_pin {inst_name pin net_name} {
  set iterm [find_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst_name/$pin is still on [[$iterm getNet] getName]"
  }
  set net [find_net $net_name]
  touch_net $net
  with_touch_lifted [list [$iterm getInst] $net] {
    $iterm connect $net
  }
  puts "eco: $inst_name/$pin on $net_name"
}

# Put an inverter pair between a net and its loads
# The net keeps its driver and feeds the first inverter, and the second inverter
# drives the loads on a new net named after it.
proc insert_inverter_pair {net first second} {
  set loads [net_loads $net]
  connect_pin $first A $net
  create_net ${first}_y
  connect_pin $first Y ${first}_y
  connect_pin $second A ${first}_y
  create_net ${second}_y
  connect_pin $second Y ${second}_y
  foreach load $loads {
    disconnect_pin {*}$load
    connect_pin {*}$load ${second}_y
  }
}

# A spare cell is free while every input is on its module's tie-low net and no
# output is connected
proc spare_free {inst tie_net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Cells of the given roles from the nearest spare module that has them all free
# Modules are the instances spare_<k>_<role>; distance is from the point (microns)
# to the mean place of the chosen cells.
proc spare_cells {roles x y} {
  set block [ord::get_db_block]
  set best {}
  foreach tie [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_tielo$} [$tie getName] -> prefix]} continue
    set tie_net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    set cells {}
    set sum_x 0.0
    set sum_y 0.0
    foreach role $roles {
      set inst [$block findInst ${prefix}_$role]
      if {$inst eq "NULL" || ![spare_free $inst $tie_net]} {
        set cells {}
        break
      }
      lappend cells ${prefix}_$role
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $::unit}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
    }
    if {$cells eq {}} continue
    set count [llength $roles]
    set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $cells]
    }
  }
  if {$best eq {}} {
    error "eco: no spare module has $roles free"
  }
  puts [format "eco: spare cells %s, %.1f um from (%.1f, %.1f)" [lindex $best 1] [lindex $best 0] $x $y]
  return [lindex $best 1]
}

# Cells in each row as {x_min x_max instance}, for the search of free sites
proc row_cells {} {
  if {[info exists ::row_index]} {
    return $::row_index
  }
  set ::row_index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict lappend ::row_index [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $::row_index
}

# Nearest place for a master where only fill lies, as {distance x y orient}
proc free_site {master x y} {
  set width [$master getWidth]
  set target_x [expr {round($x * $::unit)}]
  set target_y [expr {round($y * $::unit)}]
  set index [row_cells]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set distance_y [expr {abs($row_y - $target_y)}]
    if {$best ne {} && $distance_y >= [lindex $best 0]} continue
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set taken {}
    if {[dict exists $index $row_y]} {
      foreach cell [dict get $index $row_y] {
        lassign $cell x0 x1 inst
        if {$x1 > [$box xMin] && $x0 < [$box xMax] && ![is_fill $inst]} {
          lappend taken [list $x0 $x1]
        }
      }
    }
    lappend taken [list [$box xMax] [$box xMax]]
    set gap_start [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x0 x1
      set low [expr {$origin + $site * (($gap_start - $origin + $site - 1) / $site)}]
      set high [expr {$x0 - $width}]
      if {$high >= $low} {
        set at [expr {min(max($target_x, $low), $high)}]
        set at [expr {$origin + $site * (($at - $origin) / $site)}]
        if {$at < $low} {
          set at [expr {$at + $site}]
        }
        if {$at <= $high} {
          set distance [expr {abs($at - $target_x) + $distance_y}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $at $row_y [$row getOrient]]
          }
        }
      }
      set gap_start [expr {max($gap_start, $x1)}]
    }
  }
  if {$best eq {}} {
    error "eco: no free sites for [$master getName]"
  }
  return $best
}

# Add a cell in free sites near a point (microns), taking out only the fill under it
proc add_cell {name master_name x y} {
  if {$::eco_kind ne "all_layer"} {
    error "eco: $name can only be added by an all_layer change"
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lassign [free_site $master $x $y] distance at_x at_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $at_x $at_y
  $inst setPlacementStatus PLACED
  set at_end [expr {$at_x + [$master getWidth]}]
  set cleared 0
  set kept {}
  foreach cell [dict get $::row_index $at_y] {
    lassign $cell x0 x1 other
    if {$x1 > $at_x && $x0 < $at_end} {
      odb::dbInst_destroy $other
      incr cleared
    } else {
      lappend kept $cell
    }
  }
  lappend kept [list $at_x $at_end $inst]
  dict set ::row_index $at_y $kept
  dict set ::eco_added $name $inst
  puts [format "eco: added %s (%s) at (%.3f, %.3f) %s, %d fill cells taken out" \
    $name $master_name [expr {$at_x / double($::unit)}] [expr {$at_y / double($::unit)}] $orient $cleared]
}

# Apply the change
global_route -start_incremental
source $change_file
if {$eco_kind eq ""} {
  error "eco: $change_file declares no kind (eco_kind metal_only or all_layer)"
}
step_done "applied $change_file"

# Legalize added cells with every other cell locked
# Unlocked cells may be moved by the legalizer, so all start cells are locked
# around it and get their own status back after.
if {[dict size $eco_added]} {
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $eco_added [$inst getName]]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  global_connect
  step_done "legalized [dict size $eco_added] added cells"
}

# Take the wires off every touched net and route them again
# The router may also reroute neighbours of the touched nets.
set_routing_layers -signal M2-M7 -clock M6-M7
foreach net [dict values $eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
step_done "global route of [dict size $eco_nets] touched nets"
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
step_done "detailed route"

# Refill the rows around added cells
if {$eco_kind eq "all_layer"} {
  filler_placement -prefix ECO_FILLER_ $fillers
  global_connect
  check_placement
  step_done "refill"
}

# Count the router checker's markers on the result
proc marker_count {file} {
  if {![file exists $file]} {
    return none
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
detailed_route -check_only -output_drc $eco_dir/final_drc.rpt -verbose 1
set markers [marker_count $eco_dir/final_drc.rpt]
set start_markers [marker_count $pnr_dir/final_drc.rpt]
step_done "router check"

# Compare every instance and net with the start
set changes [dict create]
foreach kind {added removed moved resized rerouted} {
  dict set changes $kind {}
}
set fill_changes [dict create added 0 removed 0]
set now_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set print [cell_print $inst]
  dict set now_cells $name 1
  if {![dict exists $start_cells $name]} {
    if {[is_fill $inst]} {
      dict incr fill_changes added
    } else {
      dict lappend changes added $name
    }
    continue
  }
  set start [dict get $start_cells $name]
  if {[lindex $start 0] ne [lindex $print 0]} {
    dict lappend changes resized $name
  }
  if {[lrange $start 1 end] ne [lrange $print 1 end]} {
    dict lappend changes moved $name
  }
}
dict for {name print} $start_cells {
  if {![dict exists $now_cells $name]} {
    if {[lindex $print 0] in $fillers} {
      dict incr fill_changes removed
    } else {
      dict lappend changes removed $name
    }
  }
}
set new_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name]} {
    lappend new_nets $name
  } elseif {[dict get $start_wires $name] ne [wire_print $net]} {
    dict lappend changes rerouted $name
  }
}

# Print and keep the changes
set report [open $eco_dir/changes.txt w]
foreach kind {added removed moved resized} {
  set names [dict get $changes $kind]
  puts "eco: cells $kind [llength $names][expr {[llength $names] ? ": [lrange $names 0 19]" : ""}]"
  puts $report "cells_$kind [llength $names] $names"
}
puts "eco: fill cells added [dict get $fill_changes added], removed [dict get $fill_changes removed]"
puts $report "fill_added [dict get $fill_changes added]"
puts $report "fill_removed [dict get $fill_changes removed]"
set rerouted [dict get $changes rerouted]
set touched [lsort [dict keys $eco_nets]]
set neighbours {}
foreach name $rerouted {
  if {$name ni $touched} {
    lappend neighbours $name
  }
}
puts "eco: nets touched [llength $touched]: $touched"
puts "eco: nets new [llength $new_nets], rerouted [llength $rerouted] ([llength $neighbours] of them untouched neighbours)"
puts $report "nets_touched [llength $touched] $touched"
puts $report "nets_new [llength $new_nets] $new_nets"
puts $report "nets_rerouted [llength $rerouted] $rerouted"
puts "eco: router markers $markers (start $start_markers)"
puts $report "router_markers $markers"
puts $report "router_markers_start $start_markers"
close $report

# Stop a metal-only change that altered the base layers
if {$eco_kind eq "metal_only"} {
  set altered [expr {[dict get $fill_changes added] + [dict get $fill_changes removed]}]
  foreach kind {added removed moved resized} {
    incr altered [llength [dict get $changes $kind]]
  }
  if {$altered} {
    error "eco: the metal_only change altered $altered cells of the base layers"
  }
}

# Write the views as the final stage does
write_final_views $eco_dir
step_done "wrote the views in $eco_dir"
