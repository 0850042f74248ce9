# First two-input AND becomes an OR
0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /
