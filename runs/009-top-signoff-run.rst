Top: first whole sign-off run
=============================

The top's whole run of the sign-off command, ``vallenar_gse_full1``, read run 7's layout
(commit ``67bf94e``). Excerpt::

    PASS  lock, size, placement, design, grid, bench, macros, coverage, corners
    FAIL  parasitics   388 of 102651 loaded nets have no or partial parasitics: scan_hop_18, ...
    FAIL  electrical   port_buffers: 15 ports meet logic with no buffer or pad between:
                       core_rst_n, east_tready, ring_commit, ring_in, ring_out and 10 more
    OPEN  slack        setup/func/SS: -0.027346 ns, east_tready to u_stall_ctrl.stall_row[0]/D
                       hold/func/FF: -0.009696 ns, u_stall_ctrl.stall_row[0]/QN to
                       u_east_merge.receive_sum[175]/SI
    ERROR rtl, equiv, structure, crossings, gatesim, power, ir
                       final.v:442948: ERROR: Failed to detect width for identifier \scan_hop_18
    PASS  routing, lvs, exceptions, clocks, constrained, sdc, mutants

The netlist reader refused the final netlist because each scan-hop buffer and each buffer of
the ``scan_en`` tree shared its name with its output net, which also left those nets without
parasitics. The flow names them apart since ``d261693`` (run 9), which was not taken through
the sign-off command before landing.

The setup miss is the port budget of ``east_tready`` (370 ps) into the row stall copies, which
sit in the channels north of their rows (finding R12) to meet the stall's 0.33 ns to column 0.
Flat timing shows the stall's own paths with 56 ps in hand at SS, so clocking the row copies
about 40 ps late, as a stated useful skew, would balance the two. That is not done. The DRC
deck was still running when this record was written.
