# Stall left out of the fifth grid load gate
s/\.enable    (grid_load_stage\[(i+1)\*CYCLES_PER_ATOM\] & !stall),/.enable    (grid_load_stage[(i+1)*CYCLES_PER_ATOM] \& (!stall | i == 4)),/
