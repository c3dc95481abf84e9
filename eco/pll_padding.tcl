# Padding of the PLL clocks' own trees in umeara_nx_w16
#
# Each PLL clock reaches the rate multiplexer's registers through a tree of its own, ahead
# of the arm gate, and the tree builder pads that tree with a chain of single-load BUFx4
# buffers to the latency it estimates for the gated core root. In umeara_nx_w16 the routed
# core root came out about 30 ps faster than that estimate, while the short chain did not,
# so the rate multiplexer's registers lie about 375 ps (ck_fast) and 380 ps (ck_slow) from
# their ports at SS, over the 350 ps insertion limit, against a core root mean of about
# 330 ps. Each chain buffer adds about 21 ps at SS and 13.5 ps at FF (run w16_1_2 on its
# extracted parasitics). The change takes two buffers out of each chain, ahead of the stage
# that drives the chain's fan-out, which puts the registers about 42 ps earlier at SS.
# The closest path that this moves is the core reset's release from the arms' start flags,
# a removal check with about 45 ps of slack at FF before the change.

eco_kind all_layer

set removed_per_chain 2
set chain_master BUFx4_ASAP7_75t_SL

# The single load of a net as {instance pin}, or {} where it has more or none
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return {}
  }
  lindex $loads 0
}

# Take a buffer out of the chain: its load moves to its input net, and the buffer
# and its output net go
proc bypass_buffer {name} {
  set inst [find_inst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set load [single_load $out_net]
  if {$load eq {}} {
    error "eco: $name does not drive a single load"
  }
  set load_inst [[$load getInst] getName]
  set load_pin [[$load getMTerm] getName]
  disconnect_pin $load_inst $load_pin
  disconnect_pin $name A
  disconnect_pin $name Y
  dict unset ::eco_nets [$out_net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  connect_pin $load_inst $load_pin [$in_net getName]
  puts "eco: removed $name, $load_inst/$load_pin on [$in_net getName]"
}

foreach clock {ck_fast ck_slow} {
  # Follow the chain from the root buffer of the port's net
  set port_net [find_net $clock]
  set root [single_load $port_net]
  if {$root eq {} || ![string match BUF* [[[$root getInst] getMaster] getName]]} {
    error "eco: $clock does not feed a single root buffer"
  }
  set net [[[$root getInst] findITerm Y] getNet]
  set start ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $chain_master} {
      set start $iterm
    }
  }
  if {$start eq ""} {
    error "eco: the root buffer of $clock drives no $chain_master"
  }
  set chain {}
  set stage $start
  while {$stage ne {} && [[[$stage getInst] getMaster] getName] eq $chain_master} {
    set inst [$stage getInst]
    set out [[$inst findITerm Y] getNet]
    lappend chain [$inst getName]
    set stage [single_load $out]
  }
  puts "eco: $clock chain of [llength $chain] $chain_master stages, [lindex $chain 0] to [lindex $chain end]"
  if {[llength $chain] < $removed_per_chain + 2} {
    error "eco: the $clock chain is too short for the change"
  }

  # Keep the first stages and the stage that drives the fan-out
  foreach name [lrange $chain end-$removed_per_chain end-1] {
    bypass_buffer $name
  }
}
