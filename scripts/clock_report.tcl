# Clock insertion and skew report

source [file join [file dirname [info script]] .. flow lib.tcl]
set mode $::env(PNR_MODE)
set report $::env(PNR_REPORT)
set ::clock_tree_built 1

# Load the tree at both corners
set_thread_count $::env(THREADS)
define_corners ss ff
read_db $pnr_dir/$::env(PNR_STAGE).odb

# Take the level from the database where no PNR_TOP names it
# The routed reports run without PNR_TOP, so the block's name sets the macro count there.
set block_top [[ord::get_db_block] getName]
if {$block_top ne $design_top} {
  if {[info exists ::env(PNR_TOP)] && $::env(PNR_TOP) ne ""} {
    error "clock_report: $::env(PNR_STAGE) holds $block_top, not $::env(PNR_TOP)"
  }
  set ::env(PNR_TOP) $block_top
  source [file join [file dirname [info script]] .. flow lib.tcl]
}
read_kit_liberty SS ss
read_kit_liberty FF ff
set ::env(PNR_SDC) [file join $flow_dir .. constraints $mode.sdc]
read_flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Take extracted parasitics where the stage is routed, else estimates
if {[info exists ::env(PNR_SPEF)] && $::env(PNR_SPEF) ne ""} {
  foreach corner {ss ff} {
    set spef [string map [list CORNER $corner] $::env(PNR_SPEF)]
    if {![file exists $spef]} {
      error "clock_report: parasitics $spef not found"
    }
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
set mode_clock [dict get {full ck_fast reduced ck_slow} $mode]
puts "clock_report: $mode mode, $mode_clock at the core root, corners ss ff, $parasitics parasitics"

# Arrival of the rising edge at a clock pin, midway between early and late
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock_report: no rising arrival of $clock at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2}
}

# Collect the register and macro clock pins of the core clock
set registers {}
set macros {}
foreach pin [all_registers -clock $mode_clock -rise_clock $mode_clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[regexp {^u_clock_control[./]} [get_full_name $cell]] || [string match fakeram* [get_property $cell ref_name]]} continue
  lappend registers $pin
}
foreach {slot inst} [macro_slots] {
  lappend macros {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
}
set port_pins {}
foreach data [get_fanout -from [get_ports {net_data[*] net_strobe seq_run}] -endpoints_only -flat] {
  if {[catch {$data instance} cell] || $cell eq "NULL"} continue
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    lappend port_pins $clock_pin
  }
}
# The output gate's flags in the rate multiplexer also reach land_we and seq_busy, on
# false paths, and are no port registers
foreach start [get_fanin -to [get_ports {land_data[*] land_we[*] land_step[*] seq_busy}] -startpoints_only -flat] {
  if {[catch {$start instance} cell] || $cell eq "NULL"} continue
  if {[regexp {^u_clock_control[./]} [get_full_name $cell]]} continue
  if {[get_property $start is_clock]} {
    lappend port_pins $start
  }
}
set port_pins [lsort -unique $port_pins]
if {![llength $registers] || ![llength $port_pins]} {
  error "clock_report: no registers ([llength $registers]) or port registers ([llength $port_pins]) on $mode_clock"
}
puts "clock_report: [llength $registers] registers, [llength $macros] macros, [llength $port_pins] port registers"

# Collect the rate multiplexer's registers on each PLL clock
# They hang on the PLL clock's own tree, which reaches them through buffers alone, ahead of
# the arm gates. The tree builder pads that tree to the core root's, so their insertion
# counts against the same limit in each mode, the idle arm's flops included.
set arm_pins [dict create ck_fast {} ck_slow {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {![regexp {^u_clock_control[./]} [get_full_name $cell]]} continue
  set clock_iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
  lassign [net_source [$clock_iterm getNet]] driver term
  if {$driver eq "port" && [dict exists $arm_pins $term]} {
    dict lappend arm_pins $term $pin
  }
}
dict for {arm_clock pins} $arm_pins {
  if {![llength $pins]} {
    error "clock_report: no rate multiplexer registers on $arm_clock"
  }
  puts "clock_report: [llength $pins] rate multiplexer registers on $arm_clock"
}

# Measure each corner
set out [open $report w]
puts $out "# Clock tree report, $mode mode, $mode_clock at the core root, $::env(PNR_STAGE), $parasitics parasitics"
puts $out "# min, max and skew take in the macros' clock pins, mean is the registers' alone"
puts $out [format "%-6s %10s %10s %10s %10s %10s %12s %12s %12s" corner registers min_ps mean_ps max_ps skew_ps macro_min_ps macro_max_ps port_spread_ps]
set results {}
foreach corner {ss ff} {
  set times [lmap pin $registers { rise_arrival $pin $mode_clock $corner }]
  set macro_times [lmap pin $macros { rise_arrival $pin $mode_clock $corner }]
  set port_times [lmap pin $port_pins { rise_arrival $pin $mode_clock $corner }]
  set minimum [tcl::mathfunc::min {*}$times {*}$macro_times]
  set maximum [tcl::mathfunc::max {*}$times {*}$macro_times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
  set spread [tcl::mathfunc::max {*}[lmap time $port_times { expr {abs($time - $port_mean)} }]]
  set order [lsort -real -indices $port_times]
  foreach index [list [lindex $order 0] [lindex $order end]] {
    puts [format "clock_report: %s port register %s at %.1f ps, mean %.1f ps" $corner \
      [get_full_name [lindex $port_pins $index]] [lindex $port_times $index] $port_mean]
  }
  if {[llength $macro_times] != $::macro_count} {
    error "clock_report: [llength $macro_times] macro clock pins timed, expected $::macro_count of $::design_top"
  }
  foreach pin $macros time $macro_times {
    puts [format "clock_report: %s macro %s at %.1f ps" $corner [get_full_name $pin] $time]
  }
  set macro_min [tcl::mathfunc::min {*}$macro_times]
  set macro_max [tcl::mathfunc::max {*}$macro_times]
  dict set results $corner [list $maximum [expr {$maximum - $minimum}] $spread]
  puts $out [format "%-6s %10d %10.1f %10.1f %10.1f %10.1f %12.1f %12.1f %12.1f" $corner [llength $times] \
    $minimum $mean $maximum [expr {$maximum - $minimum}] $macro_min $macro_max $spread]
  puts [format "clock_report: %s %s insertion %.1f ps, skew %.1f ps, port spread %.1f ps" \
    $mode $corner $maximum [expr {$maximum - $minimum}] $spread]
}

# Measure the rate multiplexer's registers from their own PLL clock ports
puts $out "# rate multiplexer registers, from their own PLL clock port"
puts $out [format "%-6s %-8s %10s %10s %10s" corner clock registers min_ps max_ps]
set arm_results {}
foreach corner {ss ff} {
  dict for {arm_clock pins} $arm_pins {
    set times [lmap pin $pins { rise_arrival $pin $arm_clock $corner }]
    set order [lsort -real -indices $times]
    set latest [lindex $order end]
    lappend arm_results [list $corner $arm_clock [tcl::mathfunc::max {*}$times]]
    puts $out [format "%-6s %-8s %10d %10.1f %10.1f" $corner $arm_clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [lindex $times $latest]]
    puts [format "clock_report: %s rate multiplexer on %s, latest %s at %.1f ps" $corner $arm_clock \
      [get_full_name [lindex $pins $latest]] [lindex $times $latest]]
  }
}

# Hold the figures to the tree's limits
set findings {}
dict for {corner values} $results {
  lassign $values insertion skew spread
  if {$insertion > 350.0} { lappend findings "$corner insertion [format %.1f $insertion] ps over 350 ps" }
  if {$skew > 80.0} { lappend findings "$corner skew [format %.1f $skew] ps over 80 ps" }
  if {$spread > 30.0} { lappend findings "$corner port register spread [format %.1f $spread] ps over 30 ps" }
}
foreach arm $arm_results {
  lassign $arm corner arm_clock insertion
  if {$insertion > 350.0} {
    lappend findings "$corner rate multiplexer insertion on $arm_clock [format %.1f $insertion] ps over 350 ps"
  }
}

# Compare with full mode, which the reduced run follows
set summary $pnr_dir/$::env(PNR_STAGE)_clock_$mode.txt
set file [open $summary w]
puts $file $results
close $file
set other [dict get {full reduced reduced full} $mode]
set other_summary $pnr_dir/$::env(PNR_STAGE)_clock_$other.txt
if {$mode eq "reduced" && [file exists $other_summary] && [file mtime $other_summary] >= [file mtime $pnr_dir/$::env(PNR_STAGE).odb]} {
  set file [open $other_summary]
  set other_results [read $file]
  close $file
  foreach corner {ss ff} {
    set difference [expr {abs([lindex [dict get $results $corner] 0] - [lindex [dict get $other_results $corner] 0])}]
    puts $out [format "%s insertion differs from %s mode by %.1f ps" $corner $other $difference]
    if {$difference > 25.0} { lappend findings "$corner insertion differs between modes by [format %.1f $difference] ps" }
  }
} else {
  puts $out "modes are compared in the reduced mode report"
}
foreach finding $findings {
  puts $out "MISS $finding"
  puts "clock_report: MISS $finding"
}
puts $out [expr {[llength $findings] ? "clock tree misses [llength $findings] limits" : "clock tree meets its limits"}]
close $out
