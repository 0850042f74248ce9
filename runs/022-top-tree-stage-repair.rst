Top hold work: the tree stage's repair, and port skew
=====================================================

Run 21 (``runs/021``) built the top with the chains restitched by clock leaf and a setup-only
repair at the tree stage, and the sign-off command failed its port skew: four input stage
registers sat 57.7 ps after the mean clock arrival at SS, where 37 ps are allowed. The tree's
west branch had been routed longer than in release 1.1, after a tree stage whose repair had
rebuilt 2,001 buffers. This run built the top from the tree stage on in several variants, each in a checkout and build
folder of its own, with the flow of ``cf41cda`` otherwise (ECO hold margin 8 ps and the ECO's
second round on its rerouted extraction). The tile is release 1.1's.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Tree stage's repair
     - Its buffers out / in, cells resized, hold buffers
     - Congestion at the first global route
     - West branch's nets (um)
   * - Release 1.1
     - setup and hold
     - 0 / 0, 6,655, 5,880
     - 2,014
     - 201.2 and 22.9
   * - Run 21
     - setup only
     - 2,001 / 1,964, 12,474, 99
     - 4,380
     - 270.0 and 50.3
   * - A
     - setup and hold
     - 2,001 / 1,964, 12,474, 2,077
     - 4,460
     - 269.7 and 25.3
   * - B
     - setup only, no buffer taken out
     - 0 / 1,027, 7,777, 88
     - 2,637
     - 213.4 and 25.2
   * - C
     - setup only, sizing alone
     - 0 / 0, 7,146, 82
     - 5,300
     - 286.8 and 22.9

The "west branch's nets" are ``clknet_17_0__f_core_clk`` (the net that feeds the six leaves of
the input stage's corner) and ``clknet_10_0_0_core_clk`` above it, as routed before the ECO.

- A shows that the rebuilt buffers do not come from leaving hold out of the tree stage: with the
  chains restitched, release 1.1's own repair call rebuilds the same 2,001 buffers. A was
  stopped in its ECO, its west branch routed as long as run 21's.
- C, with no buffer taken out or put in at the tree stage, read the highest congestion of all
  and routed the west branch longest. The congestion and the late branch therefore do not come
  from the tree stage's buffers; what routes the branch long was not found. B's and C's
  layouts differ from release 1.1's mainly by the restitched chains.
- In C the tree stage leaves the worst end at -923 ps before and -779 ps after its repair: a
  scan hop (``u_east_merge.receive_charge[9]/SI``) that runs across the strip. The restitch
  ordered the leaf groups by their members' mean place in the first stitch, which leaves hops
  across the strip's whole height between groups; the buffers of B and run 21 were mostly for
  those hops.

B: sign-off command, partial run
--------------------------------

``--only slack,clocks,electrical,placement,power`` on B's layout (its own build folder):

- ``clocks`` PASS (16 of 16): port skew within 37 ps at every corner.
- ``electrical`` PASS (13 of 13): the ECO's second round mended the row sum's slew.
- ``slack`` FAIL, 35 of 36: setup -1.38 ps at SS in ``func``, from ``u_stall_ctrl.stall_west``
  across the die through 19 repeaters to the weight gate of row head 0
  (``g_row_head[0].u_row_head.u_weight_gate.u_icg/ENA``, a clock gating check). The ECO read
  +1.57 ps there after its second round, +9.14 ps before its hold repair. Hold passes (+3.78 ps).
- Figures: cell area 12,751 um2 (goal 12,700), power 78.47 mW for the top's own cells.

ECO log of B (its own extraction)::

    worst slack max -70.62 / min -20.87               (routed, before the ECO)
    eco: 149 hold buffers on setup paths under the margin
    eco: 6 clock delay buffers for useful skew, 1 taken back at the port skew bound
    worst slack max 9.14                              (after the useful skew)
    [INFO RSZ-0032] Inserted 211 hold buffers.         (round 1)
    worst slack max 1.55 / min 0.04                   (after round 1)
    [INFO RSZ-0032] Inserted 90 hold buffers.          (round 2)
    worst slack max 1.57 / min 8.01                   (after round 2)

Own sum over B's final DEF: 12,750.8 um2 of the top's own cells, 264.3 um2 of them hold buffers.

C: the flow of ``e1d6ff3``
--------------------------

C is B's ECO and a tree stage that sizes cells alone (``-skip_buffering``, no buffer taken out),
with one more ECO step: while the latest port register lies over 28 ps after the mean clock
arrival at SS, the clock buffers above it are sized up one step at a time, from its leaf's
driver towards the root, a step standing only if that register comes nearer the mean
(``flow/vallenar_gse/port_skew.tcl``). Its west branch was late again, and the step pulled it
in before the repairs (ECO log, its own extraction)::

    worst slack max -86.52 / min -15.09               (routed, before the ECO)
    port_skew: 373 port registers, latest u_input_stage.beat0_held$_DFFE_PP_/CLK at +44.3 ps from the mean (697.3 ps) at SS
    port_skew: clkbuf_leaf_41_core_clk BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L, latest port register +43.3 ps from the mean (697.3 ps)
    port_skew: clkbuf_leaf_41_core_clk BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, latest port register +37.3 ps from the mean (697.3 ps)
    port_skew: clkbuf_17_0__f_core_clk BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L, latest port register +27.6 ps from the mean (697.3 ps)
    eco: 46 clock delay buffers for useful skew, 1 taken back at the port skew bound, 1 where a
      launched path fell under the margin or the end gained nothing
    worst slack max 9.27                              (after the useful skew)
    hold_takeback: 4287 hold buffers taken back
    [INFO RSZ-0032] Inserted 167 hold buffers.         (round 1)
    worst slack max 12.64 / min -0.50                 (after round 1)
    [INFO RSZ-0032] Inserted 12 hold buffers.          (round 2)
    worst slack max 11.97 / min 7.65                  (after round 2)

Own timing session on C's final database and SPEF: setup +11.9 ps at SS, hold +7.6 ps at FF (the
``east_tdata[40]`` output); latest port register +25.8 ps from the mean at SS, without derates.
Own sum over its final DEF: 12,525.4 um2 of the top's own cells, 175.6 um2 of them hold buffers.

Sign-off command, partial run on C's layout (``--only slack,clocks,electrical,placement,power``):
``placement``, ``power``, ``electrical`` (13 of 13) and ``slack`` (36 of 36) PASS; the run was
stopped before its ``clocks`` check ended, with the first clean checkout's run, which shared
its process group. The whole run of ``runs/023`` judges the same layout (its final DEF and GDS
are byte for byte C's).

C was adopted (``e1d6ff3``; ``6ea952e`` corrects the tree stage comment in light of C), and
the ``make -j2 signoff`` of ``6ea952e`` from a clean checkout is ``runs/023``. C ran at 7
threads, the clean checkout at 8; the top's final DEF and GDS came out byte for byte the same.

D: shorter scan hops (stopped)
------------------------------

The restitch's group order leaves long hops between leaf groups, which C's tree stage leaves at
-779 ps for global routing to buffer. Ordering the groups nearest first, and the registers of a
group nearest first from where the last group ended, cut the hops of chain 36 from 4,648 um to
2,920 um in a timing session (the first stitch's, before any restitch: 2,723 um). Its flow was
started and stopped in the tree stage to give the machine to the clean checkout's run; the
change is not in the flow.
