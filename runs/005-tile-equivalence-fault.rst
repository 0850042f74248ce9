Tile: a netlist fault after the sign-off fixes
==============================================

After the fixes of run 004 both equivalence checks failed on the tile's final netlist, in two
runs of the flow (06:41 and 07:16)::

    fail registers: 4 of 7235 registers' next states differ from the synthesised netlist:
         u_correction.horner_second[14], ..., u_correction.horner_second[17]

The equivalence tool reported ``sum_out_*`` on an earlier netlist of the same flow. The run
of 003, before the fixes, had passed both checks.

We first suspected the router's repair, which had rebuilt 1,187 cones of logic at placement.
The flow now keeps the netlist's logic (no rebuilt cones and no pin swaps), but the 07:16 run
failed on the same four registers, so rebuilt logic was not the cause.

Tracing the fan-in of ``horner_second[14]`` from stage to stage pointed at the clock-tree
stage, where the scan chains are threaded again and each chain's end moves onto the buffer of
its ``scan_out`` port. The rule that decides whether a port already has a buffer accepted any
buffer or inverter driving it, including a repair buffer whose input net also fed logic. The
trace did not show a wrong connection there in the end, so this was not proved to be the
fault. We made the rule strict anyway: a port counts as buffered only if its buffer drives the
port alone, the re-threading stops with an error if a ``scan_out`` net has any other load,
and repair keeps port buffers.

With these changes the final netlist was proved equal to the synthesized netlist and to the
RTL by the sign-off command (equiv 6 of 6, rtl 7 of 7) and by the equivalence tool (exit 0
after 25 s), and slack, electrical and clocks still pass. The failing netlists were
overwritten by the next runs, so the root cause is not isolated. The equivalence check of
each level's last netlist runs in CI for that reason, and the fault is listed as a weakness.
