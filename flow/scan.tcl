# Scan flop swap

source [file join [file dirname [info script]] lib.tcl]
read_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Clock ports that reach a flop, through repeaters, clock gates and merging OR cells
# A gate is followed through its clock input only, so test_mode on a scan arm's
# enable is not taken for a clock.
proc clock_ports {net} {
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [[$inst findITerm CLK] getNet]
      } elseif {[is_repeater [$inst getMaster]] || [regexp {^OR[2-5]x} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      } else {
        error "flow: clock net [$net getName] is driven by [$inst getName] ($master)"
      }
    }
  }
  lsort -unique $ports
}

# Sort every flop into a class by its clock
# A flop whose clock comes straight from ck_fast, ck_slow or pclk belongs to the rate
# multiplexer or sits beside it. scan_clk never reaches it, so it cannot shift and stays
# plain. Every other flop must be on a root that scan_clk reaches.
set ungated_clocks {ck_fast ck_slow pclk}
set class {}
set root_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set source [net_source $clock_net]
  if {[lindex $source 0] eq "port" && [lindex $source 1] in $ungated_clocks} {
    dict set class $inst "ungated [lindex $source 1]"
    continue
  }
  set ports [clock_ports $clock_net]
  if {"scan_clk" ni $ports} {
    error "flow: [$inst getName] is clocked by [join $ports {, }] through a gate, and scan_clk does not reach it"
  }
  dict set root_of $inst [clock_root $inst]
  if {[$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL"} {
    dict set class $inst "asynchronous set or clear"
  } elseif {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
    dict set class $inst scan
  } elseif {![string match SDF* [$master getName]]} {
    error "flow: [$inst getName] ([$master getName]) has no scan twin"
  }
}

# Keep the reset synchronizers' timed stages plain
# They are the two ordinary flops that follow each asynchronous stage on its own root.
proc fed_by {inst classes} {
  global class root_of
  set source [net_source [[$inst findITerm D] getNet]]
  if {[llength $source] != 2 || [lindex $source 0] eq "port"} {
    return 0
  }
  set driver [lindex $source 0]
  expr {[dict exists $class $driver] && [dict get $class $driver] in $classes
        && [dict get $root_of $driver] eq [dict get $root_of $inst]}
}
foreach stage {1 2} feeds {{{asynchronous set or clear}} {{reset synchronizer, timed stage 1}}} {
  dict for {inst kind} $class {
    if {$kind eq "scan" && [fed_by $inst $feeds]} {
      dict set class $inst "reset synchronizer, timed stage $stage"
    }
  }
}

# Swap the rest for the scan flop of the same drive and Vt
set kept {}
set swapped 0
dict for {inst kind} $class {
  set name [$inst getName]
  if {$kind ne "scan"} {
    lappend kept [list $name $kind]
    continue
  }
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    [$scan findITerm $term] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Report the plain flops by class
set counts {}
foreach flop $kept {
  dict incr counts [lindex $flop 1]
}
puts "flow: swapped $swapped flops to scan flops, kept [llength $kept] plain"
dict for {kind count} $counts {
  puts "flow: kept $count plain, $kind"
}
foreach flop [lsort -index 0 $kept] {
  puts "flow: plain [lindex $flop 0] ([lindex $flop 1])"
}

write_stage 2_scan
