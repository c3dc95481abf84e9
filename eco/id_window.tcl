# Replication window in ID

eco_kind metal_only

# Read data flops of ID, by bit
# Release 1.0 reads 0x554E5801, so bit 4 takes only the core's read data. The change ORs the
# ID select into it, and ID then reads 0x554E5811.
set identity 0x554E5801
set changed_bit 4
set set_bits {}
set clear_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {($identity >> $bit) & 1} {
    lappend set_bits $bit
  } else {
    lappend clear_bits $bit
  }
}

# Read data flop of one bit
# The database keeps the bus index escaped, as the DEF writes it.
proc read_flop {bit} {
  find_inst "u_apb_loader.apb_prdata\\\[$bit\\\]\$_DFF_P_"
}

# Nets in a net's fan-in, with their depth in gates
# The walk stops at ports, flops and clock gates, whose outputs start other cones.
proc fan_in {net limit} {
  set depths [dict create]
  set level [list $net]
  for {set depth 0} {$depth <= $limit && [llength $level]} {incr depth} {
    set next {}
    foreach net $level {
      if {[dict exists $depths [$net getName]]} continue
      dict set depths [$net getName] $depth
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }
  return $depths
}

proc data_cone {bit} {
  fan_in [[[read_flop $bit] findITerm D] getNet] 8
}

# Whether a port drives a net in a net's fan-in
proc reaches_port {net port limit} {
  foreach name [dict keys [fan_in $net $limit]] {
    foreach bterm [[find_net $name] getBTerms] {
      if {[string map {\\ ""} [$bterm getName]] eq $port} {
        return 1
      }
    }
  }
  return 0
}

# Find the ID select
# It is the net nearest the flops that lies in the cone of every set bit of ID and in the cone of
# no clear bit, and that decodes the address (ID is lane 5, so apb_paddr[2] is in its fan-in).
# The core read path's enable also passes the first test, inverted, but not the second. The
# select is found by structure so that the script does not rest on generated net names.
set cones [dict create]
foreach bit [concat $set_bits $clear_bits] {
  dict set cones $bit [data_cone $bit]
}
set candidates {}
dict for {name depth} [dict get $cones [lindex $set_bits 0]] {
  set deepest $depth
  foreach bit $set_bits {
    if {![dict exists [dict get $cones $bit] $name]} {
      set deepest ""
      break
    }
    set deepest [expr {max($deepest, [dict get $cones $bit $name])}]
  }
  if {$deepest eq ""} continue
  foreach bit $clear_bits {
    if {[dict exists [dict get $cones $bit] $name]} {
      set deepest ""
      break
    }
  }
  if {$deepest ne "" && [reaches_port [find_net $name] {apb_paddr[2]} 8]} {
    lappend candidates [list $deepest $name]
  }
}
set candidates [lsort -integer -index 0 $candidates]
if {$candidates eq {}} {
  error "eco: no net lies in the read data cone of every set bit of ID and of no clear bit"
}
if {[llength $candidates] > 1 && [lindex $candidates 0 0] == [lindex $candidates 1 0]} {
  error "eco: ID select is not unique: [lrange $candidates 0 3]"
}
set select [lindex $candidates 0 1]
puts "eco: ID select $select, at most [lindex $candidates 0 0] gates from the read data flops of ID's set bits"
puts "eco: other candidates [lrange $candidates 1 5]"

# Take the nearest spare AO21 to the flop of the changed bit
set flop [[read_flop $changed_bit] getName]
set data [[[find_iterm $flop D] getNet] getName]
lassign [load_center $data] x y
lassign [spare_cells {ao0} $x $y] gate
regexp {^(spare_[0-9]+)_} $gate -> module
foreach pin {A1 A2 B} {
  disconnect_pin $gate $pin
}

# OR the ID select into the changed bit's data
# A2 goes to the module's tie-high net, so the gate gives (select & 1) | data.
connect_pin $gate A1 $select
connect_pin $gate A2 ${module}_hi
connect_pin $gate B $data
create_net id_window
connect_pin $gate Y id_window
disconnect_pin $flop D
connect_pin $flop D id_window
