# Rehearsal with added inverters

eco_kind all_layer

# Place a new pair beside the loads of the waiting flag's enable net
set net _17381_
lassign [load_center $net] x y
add_cell eco_inv0 INVx2_ASAP7_75t_R $x $y
add_cell eco_inv1 INVx2_ASAP7_75t_R $x $y

insert_inverter_pair $net eco_inv0 eco_inv1
