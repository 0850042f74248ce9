# Stall left out of the gate of atom stage 9
s/\.enable    (atom_stage\[k\] & !stall),/.enable    (atom_stage[k] \& (!stall | k == 9)),/
