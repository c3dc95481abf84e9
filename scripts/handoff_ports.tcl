# Port timing of the routed block or of its timing model

source [file join [file dirname [info script]] .. flow lib.tcl]
set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set ::clock_tree_built 1
set_thread_count $::env(THREADS)

# Load the routed block with its parasitics, or the model under a wrapper
if {$side eq "block"} {
  read_kit_liberty $corner
  read_db $pnr_dir/final.odb
  if {[[ord::get_db_block] getName] ne $design_top} {
    error "handoff_ports: $pnr_dir/final.odb holds [[ord::get_db_block] getName], not $design_top"
  }
  read_sdc $::env(HANDOFF_SDC)
  source $platform_dir/setRC.tcl
  read_spef $::env(HANDOFF_SPEF)
} elseif {$side eq "model"} {
  read_liberty $::env(HANDOFF_LIB)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ${design_top}_model
  read_sdc $::env(HANDOFF_SDC)
} else {
  error "handoff_ports: side $side is neither block nor model"
}

# Total capacitance on a port's net, the larger figure of a range
proc port_capacitance {name} {
  with_output_to_variable text {report_net -digits 4 $name}
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "handoff_ports: no capacitance for $name"
  }
  expr {$high eq "" ? $low : $high}
}

# Worst path end of this kind from or to a port, or nothing
proc worst_path {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# 1 when a path passes a macro pin
proc through_macro {path_end} {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [get_property $inst ref_name] eq "fakeram7_256x256"} {
      return 1
    }
  }
  return 0
}

# Write the slack and load of every port
# On the block, each port also gets whether its worst path passes a macro, and
# whether its worst setup path is bound by a path delay exception instead of a check.
set out [open $::env(HANDOFF_REPORT) w]
puts $out "# $side, $corner corner"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set macro -
  set bound -
  if {$side eq "block" && $direction in {input output}} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set macro 0
    set bound 0
    foreach delay {max min} {
      set path_end [worst_path $from $port -path_delay $delay]
      if {$path_end eq ""} continue
      if {[through_macro $path_end]} {
        set macro 1
      }
      if {$delay eq "max" && [$path_end is_path_delay]} {
        set bound 1
      }
    }
  }
  set capacitance [expr {$direction in {input output} ? [port_capacitance $name] : 0}]
  puts $out [format "port %s %s %s %s %s %s %s" $name $direction \
    [get_property $port slack_max] [get_property $port slack_min] $capacitance $macro $bound]
}

# Write the clock insertion of every clock, the block's without derates
# The model gives its clock tree paths without the derates of the constraints, and
# adds them where the model's user sets its own.
if {$side eq "block"} {
  unset_timing_derate
  with_output_to_variable text {report_clock_latency -digits 3}
} else {
  with_output_to_variable text {report_clock_latency -digits 3 -include_internal_latency}
}
set clock ""
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> } $line -> edge]} {
    set pins {}
    continue
  }
  if {[regexp {network latency (\S+)} $line -> pin]} {
    lappend pins $pin
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high]} {
    set macro -
    if {$side eq "block"} {
      set macro 0
      foreach pin $pins {
        if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq "fakeram7_256x256"} {
          set macro 1
        }
      }
    }
    puts $out [format "insertion %s %s %s %s %s %s" $clock $edge $low $high [join $pins ,] $macro]
  }
}
close $out
puts "handoff_ports: wrote $::env(HANDOFF_REPORT)"
