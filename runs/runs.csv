run,date,stage,wns_full_ps,tns_full_ps,wns_reduced_ps,hold_ps,overflow,drc,cell_area_um2,notes
place_first,2026-12-20,placement,87.5,0,292.9,-10.4,not run,not run,not read,first netlist; setup repair between legalizations
place_second,2026-12-20,placement,56.6,0,245.0,-8.9,not run,not run,7077,current RTL; trial tree 397.9 ps insertion and 102.6 ps skew at SS
