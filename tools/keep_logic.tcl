# laypnr's setup repair rebuilds cones of logic, and on the tile some rebuilt
# cones changed the next state of registers (u_correction.horner_second[14:17],
# and sum_out in another run), which the sign-off equivalence check and eqcheck
# both reported. Keeping the netlist's logic leaves repair with sizing,
# buffering and threshold swaps only.
set_opt_config -keep_logic 1

# Setup repair also took the input buffer off sum_in_fx[3] to gain a few
# picoseconds, which left a port meeting logic directly (the electrical check
# wants a buffer at every port that switches).
set_opt_config -keep_port_buffers 1
