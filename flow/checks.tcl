# Placed design gate

source [file join [file dirname [info script]] lib.tcl]
set mode $::env(PNR_MODE)
set ::env(PNR_SDC) [file join $flow_dir .. constraints $mode.sdc]
read_stage $::env(PNR_STAGE)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {text} {
  global failures
  puts "flow: FAIL $text"
  incr failures
}

# Find unconstrained endpoints
# Synchronizer inputs from rst_n, presetn and rate_sel are bounded by set_max_delay alone,
# which check_setup still lists, so they are taken out here.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set async_endpoints {}
foreach pin [get_fanout -from [get_ports {rst_n presetn rate_sel}] -endpoints_only -flat] {
  dict set async_endpoints [get_full_name $pin] 1
}
set listing 0
set unconstrained 0
foreach line [split $setup_text "\n"] {
  if {[string match "*unconstrained endpoints*" $line]} {
    set listing 1
    continue
  }
  if {![string match "  *" $line]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {$listing && ![dict exists $async_endpoints $name]} {
    fail "$mode: unconstrained endpoint $name"
    incr unconstrained
  }
}
puts "flow: $mode mode, $unconstrained unconstrained endpoints besides the synchronizer inputs"

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name stands in orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "flow: [llength $macros] macros checked"

# Check every supply pin and both grids
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    fail "the $net grid is not in one piece"
  }
}

if {$failures > 0} {
  error "flow: $failures placed-design checks failed in $mode mode"
}
puts "flow: placed-design checks passed in $mode mode"
