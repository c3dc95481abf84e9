# Rehearsal on spare inverters

eco_kind metal_only

# Find the nearest spare pair to the loads of the waiting flag's enable net
# The net lies in the APB loader (pclk, 10 ns) and feeds the next-state logic of
# u_apb_loader.waiting, with over 9 ns of setup and 94 ps of hold slack in the release.
set net _17381_
lassign [load_center $net] x y
lassign [spare_cells {inv0 inv1} $x $y] first second

# Free their inputs from the module's tie-low cell
disconnect_pin $first A
disconnect_pin $second A

insert_inverter_pair $net $first $second
