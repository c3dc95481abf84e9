# Timing exception census of one mode

source [file join [file dirname [info script]] .. flow lib.tcl]
set mode $::env(PNR_MODE)
set stage $::env(PNR_STAGE)
set counts_file $::env(EXCEPTION_COUNTS)
set sdc [file join $flow_dir .. constraints $mode.sdc]
if {[info exists ::env(EXCEPTION_SDC)]} {
  set sdc $::env(EXCEPTION_SDC)
}
set sdc [file normalize $sdc]
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set constant_commands {set_case_analysis set_disable_timing}
set refused_commands {set_logic_zero set_logic_one set_logic_dc set_sense}
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

# Load the stage at the slow corner
set_thread_count $::env(THREADS)
read_db $pnr_dir/$stage.odb
read_kit_liberty SS
source $platform_dir/setRC.tcl

# Read the SDC text for the command lines and their comments
set sdc_file [open $sdc]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file

proc sdc_line {number} {
  global sdc_lines
  lindex $sdc_lines [expr {$number - 1}]
}

proc command_text {first} {
  set text ""
  set number $first
  while 1 {
    set line [string trim [sdc_line $number]]
    append text " " [string trimright $line "\\"]
    if {![string match {*\\} $line]} break
    incr number
  }
  list [regsub -all {\s+} [string trim $text] " "] $number
}

# Comment block that explains a command: the lines right above its group
# A first line of seven words or fewer that ends without a period or comma is the
# group's label.
proc command_reason {first} {
  set number [expr {$first - 1}]
  while {$number > 0 && [regexp {^\s*[^#\s]} [sdc_line $number]]} {
    incr number -1
  }
  set block {}
  while {$number > 0 && [regexp {^\s*#} [sdc_line $number]]} {
    set block [linsert $block 0 [string trim [string range [string trim [sdc_line $number]] 1 end]]]
    incr number -1
  }
  set label ""
  set words [llength [regexp -all -inline {\S+} [lindex $block 0]]]
  if {[llength $block] > 1 && $words <= 7 && ![regexp {[.,]$} [lindex $block 0]]} {
    set label [lindex $block 0]
    set block [lrange $block 1 end]
  }
  if {![llength $block]} {
    set block [list "No reason is written above it in the SDC."]
  }
  list $label [join $block " "]
}

# Note object patterns that find nothing, by SDC line
# A wrong name must stop the count, because an exception on nothing would show as a zero row.
set misses {}
foreach finder $finders {
  rename ::$finder ::census_$finder
  proc ::$finder {args} [string map [list FINDER $finder] {
    set frame [info frame -1]
    set found [::census_FINDER {*}$args]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::sdc} {
      set flags {}
      set patterns {}
      for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        if {$word in {-of_objects -filter -hsc}} {
          set patterns {}
          break
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {![llength [::census_FINDER {*}$flags -quiet [list $pattern]]]} {
          dict lappend ::misses [dict get $frame line] "FINDER $pattern"
        }
      }
      if {![llength $patterns] && ![llength $found]} {
        dict lappend ::misses [dict get $frame line] "FINDER [join $args]"
      }
    }
    return $found
  }]
}

# Hold back the path exceptions and note the constants while the SDC is read
set held {}
set constants {}
foreach command [concat $path_commands $constant_commands $refused_commands] {
  rename ::$command ::census_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::sdc} {
      error "exception_table: COMMAND called outside $::sdc"
    }
    set line [dict get $frame line]
    if {"COMMAND" in $::refused_commands} {
      error "exception_table: $::mode line $line: COMMAND has no count here"
    }
    lassign [command_text $line] text last
    dict for {missed names} $::misses {
      if {$missed >= $line && $missed <= $last} {
        error "exception_table: $::mode line $line: [join $names {, }] matches nothing in $text"
      }
    }
    for {set at 0} {$at < [llength $args]} {incr at} {
      set option [lindex $args $at]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$|^-group$} $option] && ![llength [lindex $args $at+1]]} {
        error "exception_table: $::mode line $line: $option names nothing in $text"
      }
    }
    if {"COMMAND" eq "set_case_analysis" && ![llength [lindex $args end]]} {
      error "exception_table: $::mode line $line: no pin in $text"
    }
    set row [list COMMAND $line $text {*}[command_reason $line] $args]
    if {"COMMAND" in $::path_commands} {
      lappend ::held $row
    } else {
      ::census_COMMAND {*}$args
      lappend ::constants $row
    }
  }]
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
source $sdc
puts "exception_table: $mode mode, [llength $held] path exceptions and [llength $constants] constants in $sdc"

# Endpoint pins of the paths that a filter selects, both path types
proc endpoint_pins {filter} {
  set pins {}
  foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 10000000 {*}$filter] {
    dict set pins [get_full_name [$end pin]] 1
  }
  dict keys $pins
}

# Filters of a path exception: its -from, -to and -through options, or its clock group pairs
proc exception_filters {command arguments} {
  set filter {}
  set groups {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in {-comment -name}} {
      incr at
    } elseif {$word eq "-group"} {
      lappend groups [lindex $arguments [incr at]]
    } elseif {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    }
  }
  if {$command ne "set_clock_groups"} {
    return [list $filter]
  }
  if {[llength $groups] == 1} {
    lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
  }
  set filters {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} {
        lappend filters [list -from $one -to $other]
      }
    }
  }
  return $filters
}

# Let the timer infer its clock gating checks before anything is counted
sta::worst_slack_cmd max

# Apply the delay bounds, which cut no path, then count what each exception takes
foreach row $held {
  lassign $row command line text label reason arguments
  if {$command in {set_max_delay set_min_delay}} {
    ::census_$command {*}$arguments
  }
}
set rows {}
foreach row $held {
  lassign $row command line text label reason arguments
  set pins {}
  foreach filter [exception_filters $command $arguments] {
    foreach pin [endpoint_pins $filter] {
      dict set pins $pin 1
    }
  }
  lappend rows [list path $line $text $label $reason [dict size $pins]]
  puts "exception_table: $mode line $line, [dict size $pins] endpoints, $text"
}
foreach row $held {
  lassign $row command line text label reason arguments
  if {$command ni {set_max_delay set_min_delay}} {
    ::census_$command {*}$arguments
  }
}

# Checks by endpoint, capture clock and path type, with every constraint applied
proc checks {} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 10000000] {
    set clock [$end target_clk]
    set clock_name [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    dict set found [list [get_full_name [$end pin]] $clock_name [$end min_max]] 1
  }
  return $found
}
set all_checks [checks]
set timed {}
dict for {check _} $all_checks {
  if {[lindex $check 2] eq "max"} {
    dict set timed [lindex $check 0] 1
  }
}
puts "exception_table: $mode mode, [dict size $timed] endpoints timed for setup"

# Lift each constant alone and count the endpoints that gain a check
# An endpoint that two constants each remove stays untimed when one is lifted, so it
# counts under neither.
foreach row $constants {
  lassign $row command line text label reason arguments
  if {$command eq "set_case_analysis"} {
    unset_case_analysis [lindex $arguments end]
  } else {
    unset_disable_timing {*}$arguments
  }
  set gained {}
  dict for {check _} [checks] {
    if {![dict exists $all_checks $check]} {
      dict set gained [lindex $check 0] 1
    }
  }
  ::census_$command {*}$arguments
  lappend rows [list constant $line $text $label $reason [dict size $gained]]
  puts "exception_table: $mode line $line, [dict size $gained] endpoints, $text"
}

# Write the counts
set out [open $counts_file w]
puts $out [join [list mode $mode $stage [file tail $sdc] [dict size $timed]] \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "exception_table: wrote $counts_file"
