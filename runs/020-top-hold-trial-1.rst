Top hold buffers at their cause: first trial (not adopted)
=========================================================

Release 1.1's top (run 16's layout) holds 10,840 hold buffers, 944.3 um2 of its 13,317.3 um2
of own cells. ``runs/011`` traced most of them to the flow, not the design: scan hops padded
because neighbours of a chain sit on different clock leaves, and pads put in at the tree stage
on placement parasitics that the extracted layout does not need. This trial changes three
things in the top's flow at once; its diff against ``d819d3d`` is
``runs/020-top-hold-trial-1.patch`` (it applies with ``git apply``). The trial ran in a build
folder of its own on the same machine, beside the release 1.1 runs, at 4 and 3 threads under
``nice``; the tile was release 1.1's (views byte for byte the same).

What the trial changes
----------------------

1. **Scan chains by clock leaf** (``scan_leaves.tcl``, sourced by ``cts_post.tcl`` after the
   tree and its delay stages, before any repair). Each of the top's chains 36 to 44 is walked
   from its ``scan_in`` port through SI and QN, and stitched again: its registers keep the
   place order of the first stitch, but are gathered by the leaf net that clocks them, the
   groups following each other by their members' mean place in that order. Buffers left
   without loads are removed, and hops over 50 um get a buffer at their source, as after the
   first stitch. The port buffers on ``scan_in`` and ``scan_out`` stay. Hops that leave their
   leaf net fell from 4,542 to 859::

       scan_leaves: chain 36, 1481 registers on 82 leaf nets, hops between leaf nets 487 before, 81 now
       ...
       scan_leaves: chain 44, 735 registers on 53 leaf nets, hops between leaf nets 198 before, 52 now
       scan_leaves: 81 buffers without loads removed, 80 long hops buffered

   A hop between leaf groups is left to the measured hold repair after global routing (a hold
   buffer, not a lock-up latch: the repair sizes it from the timed gap, and a latch would add
   a cell kind that the chains and the scan flush check do not yet know).
2. **No hold repair on placement estimates.** The tree stage repairs setup only
   (``repair_timing_helper -setup``); the repair still padded 80 ends there with 99 buffers,
   for a reason not yet looked at. Hold is repaired after global routing
   (the flow's stock step, 8 ps margin) and in the routed ECO.
3. **Take-back on extracted wires** (``hold_takeback.tcl``, sourced by the ECO after its useful
   skew and input budgets, before its hold repair). A hold buffer goes where the worst hold
   slack through it, less its own delay, keeps ``ECO_HOLD_MARGIN`` + 1 ps; each is judged again
   after the ones before it, most slack first. Buffers that feed an output port stay.

Results
-------

.. list-table:: Release 1.1 (run 16's layout) against the trial
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial 1
   * - Hold buffers inserted, tree / global route / ECO
     - 5,880 / 4,850 / 208
     - 99 / 6,532 / 139
   * - Hold buffers taken back in the ECO
     - 70 (on setup paths)
     - 124 (on setup paths) + 4,755 (take-back)
   * - Hold buffers in the final layout (``hold*`` in the final DEF)
     - 10,840
     - 1,661
   * - Top's own cell area, um2 (hold buffers)
     - 13,317.3 (944.3)
     - 12,520.4 (150.9)
   * - Worst setup / hold at the ECO's start, its own extraction
     - -45.2 / -23.5 ps
     - -71.2 / -14.8 ps
   * - Worst setup / hold after the ECO, its own extraction
     - +14.9 / +4.6 ps
     - -7.4 / +2.0 ps
   * - Worst setup / hold, final SPEF, own timing session (SS and FF)
     - +16.0 / +4.6 ps
     - -6.0 / +2.0 ps

The cell areas are sums over the final DEF's cells with the kit's LEF sizes, fill, taps and
the tiles left out; the same sum gives sign-off's 13,317.28 um2 on release 1.1's DEF. No
sign-off run was made on the trial, and its power was not measured.

Why it is not adopted
---------------------

Setup misses by 6 to 7 ps. At the ECO's start 128 of the 139 ends within its 16 ps margin
were ``u_east_merge.east_tdata`` registers, on paths from ``east_tready`` (370 ps of the cycle
gone at the port) through its fan-out tree into the output registers' hold muxes. Their
registers are port registers, which the ECO's useful skew may move only to 30 ps after the
mean: it added 128 clock buffers and took back 40 at that bound (release 1.1: 19 and 1).
In the final timing session the port budget's reference register, which the SDC picks at the
mean clock arrival over the top's registers, sits at 743.0 ps against 736.3 ps in release 1.1,
so every input arrives 6.7 ps later. The trial moved the tree's routed wires and with them
the mean arrival; on the tightest port path of the block that is about the whole miss.

Also seen: right after the take-back, before the ECO's hold repair, the worst hold slack read
-122.6 ps, and the repair then padded 180 ends with 139 buffers to +2.0 ps. A separate timing
session on the trial's routed database, before its ECO, ran the take-back alone on the same
extraction: it took 4,651 buffers and moved the worst hold from -14.8 to -16.4 ps (an end
already below zero lost 1.6 ps; which removal did that is not traced). The -122.6 ps is
therefore most likely the ECO's earlier step, which takes out whole hold chains on setup
paths under its margin (124 here, 70 in release 1.1) and pads them again afterwards; the ECO
prints no hold figure between the two, so this is not yet shown.

Next
----

- Print the hold figure after each ECO step, to confirm where the -122.6 ps comes from.
- Keep ``east_tready``'s paths where they were: either hold the port budget's reference where
  release 1.1 had it, or give the east_tdata registers' input paths the setup back that the
  later reference takes (the row stall copies are clocked late for the same port).
- Only then the third item of the job, the row sums by clock arrival, and sign-off runs with
  the area and power goals in the top's configuration.
