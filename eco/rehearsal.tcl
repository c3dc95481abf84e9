# Rehearsal on spare inverters

eco_kind metal_only

# Find the waiting flag's enable net, the inverted flag at an input of its next-state gate
# The net lies in the APB loader (pclk, 10 ns), with over 9 ns of setup and 94 ps of hold
# slack in release 1.1 (_17381_ there). It is found by structure, so that the same
# rehearsal runs on either level's netlist.
set flop [find_inst {u_apb_loader.waiting$_DFFE_PP_}]
set flag [[$flop findITerm QN] getNet]
set next [[[$flop findITerm D] getNet] getFirstOutput]
set net ""
foreach iterm [[$next getInst] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
  if {[[[$driver getInst] findITerm A] getNet] eq $flag} {
    set net [[$iterm getNet] getName]
    break
  }
}
if {$net eq ""} {
  error "eco: no inverted waiting flag at the inputs of [[$next getInst] getName]"
}
puts "eco: waiting flag's enable net $net"

# Find the nearest spare pair to its loads
lassign [load_center $net] x y
lassign [spare_cells {inv0 inv1} $x $y] first second

# Free their inputs from the module's tie-low cell
disconnect_pin $first A
disconnect_pin $second A

insert_inverter_pair $net $first $second
