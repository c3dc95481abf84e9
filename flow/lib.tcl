# Flow procedures

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set pnr_dir $::env(PNR_DIR)
set flow_dir [file dirname [file normalize [info script]]]

# Level and its macro count
set design_top umeara_nx
if {[info exists ::env(PNR_TOP)] && $::env(PNR_TOP) ne ""} {
  set design_top $::env(PNR_TOP)
}
set macro_count [dict get {umeara_nx 18 umeara_nx_w16 20} $design_top]

# Level and its outline settings
# The compact level lays out the netlist of umeara_nx on a smaller outline, so the level,
# which the flow's caller names in PNR_LEVEL, chooses the outline and the top does not.
# utilization     starting utilization of the L core
# output_band     height of the output band under row S in um, or scaled: 30 um scaled to
#                 the core width
# landing_pitch   pitch of the landing pins along the south edge in um
# corner_m4       M4 adjustment of global routing at the inner corner, or none for the layer's own
set level $design_top
if {[info exists ::env(PNR_LEVEL)] && $::env(PNR_LEVEL) ne ""} {
  set level $::env(PNR_LEVEL)
}
set outline [dict get {
  umeara_nx         {top umeara_nx     utilization 0.53 output_band scaled landing_pitch 0.768 corner_m4 none}
  umeara_nx_w16     {top umeara_nx_w16 utilization 0.53 output_band scaled landing_pitch 0.768 corner_m4 none}
  umeara_nx_compact {top umeara_nx     utilization 0.60 output_band 29.5   landing_pitch 0.72  corner_m4 0.15}
} $level]
if {[dict get $outline top] ne $design_top} {
  error "flow: level $level lays out [dict get $outline top], not $design_top"
}

# Read the slow or fast corner of every Vt, the macro last
proc read_kit_liberty {corner {scene ""}} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                 SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}${suffix}
    }
  }
  lappend files $lib_dir/fakeram7_256x256.lib
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Read the flow's constraints, which must exist
proc read_flow_sdc {} {
  set sdc $::env(PNR_SDC)
  if {![file exists $sdc]} {
    error "flow: constraints $sdc not found"
  }
  read_sdc $sdc
}

# Open a saved stage
proc read_stage {name} {
  global pnr_dir lib_dir platform_dir
  set_thread_count $::env(THREADS)
  read_db $pnr_dir/$name.odb
  read_kit_liberty SS
  read_flow_sdc
  source $platform_dir/setRC.tcl
}

# Save a stage
proc write_stage {name {formats {odb}}} {
  global pnr_dir
  foreach format $formats {
    switch $format {
      odb { write_db $pnr_dir/$name.odb }
      def { write_def $pnr_dir/$name.def }
      v   { write_verilog $pnr_dir/$name.v }
    }
  }
  puts "flow: wrote $name ($formats)"
}

# Macros by slot, found by instance name
proc macro_slots {} {
  set slots {}
  set prefix {ingress I middle M egress E replication R}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    if {![regexp {^u_(ingress|middle|egress|replication)[./](?:.*[./])?u_sram_([0-9]+)[./]u_macro$} $name -> stage index]} {
      error "flow: macro $name has no slot"
    }
    dict set slots "[dict get $prefix $stage]$index" $inst
  }
  if {[dict size $slots] != $::macro_count} {
    error "flow: found [dict size $slots] macros, expected $::macro_count"
  }
  return $slots
}

# Core outline as x0 y0 width height in microns (bounding box of the L)
proc core_frame {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
       [expr {[$core dx] / double($unit)}] [expr {[$core dy] / double($unit)}]
}

# Place ports in a row along a die edge from (x, y), one step apart, on the layer's tracks
# Each pin lies inside the die with its outer end on the edge. Inward is 1 where the die
# lies above or east of the edge and -1 where it lies below or west.
proc place_pin_row {ports layer x y step_x step_y inward} {
  set pitch [dict get {M4 0.048 M5 0.048} $layer]
  set width 0.024
  set length 0.084
  foreach port $ports {
    if {$step_x != 0} {
      set at_x [expr {0.012 + $pitch * round(($x - 0.012) / $pitch)}]
      set at_y [expr {$y + $inward * $length / 2}]
      set size [list $width $length]
    } else {
      set at_x [expr {$x + $inward * $length / 2}]
      set at_y [expr {0.012 + $pitch * round(($y - 0.012) / $pitch)}]
      set size [list $length $width]
    }
    place_pin -pin_name $port -layer $layer -location [list $at_x $at_y] -pin_size $size
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

# Expand a bus into its bits, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Cells that only pass a signal on
proc is_repeater {master} {
  regexp {^(BUF|INV|HB[0-9]|CKINV)} [$master getName]
}

# Driver of a net as {instance term} or {port name}, past buffers and inverters
proc net_source {net} {
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [list $inst [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Clock root of a register: the clock's port or the gate that merges its arms
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set source [net_source $net]
    if {$source eq {}} {
      return none
    }
    lassign $source driver term
    if {$driver eq "port"} {
      return $term
    }
    if {![string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

# Register whose D comes straight from another clock's register or from a port
# that no clock times: the first stage of a synchronizer
proc is_sync_first_stage {inst {async_ports {rst_n presetn rate_sel}}} {
  set source [net_source [[$inst findITerm D] getNet]]
  if {$source eq {}} {
    return 0
  }
  lassign $source driver term
  if {$driver eq "port"} {
    return [expr {$term in $async_ports}]
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    return 0
  }
  expr {[clock_root $driver] ne [clock_root $inst]}
}
