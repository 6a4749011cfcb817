Top eighth pass: lane drops, clock edges, reset hold and scan links (runs top-p23 to top-s11s)
=============================================================================================

This pass took the open top classes of the seventh pass (top-s10) at their
causes: the lane bits into the south row (-87.7 ps at SS), the scan links
between partitions timed in func (-51.6 ps), the reset ports in capture
(-12.8 ps at FF) and the port skew of the scan-out lockup latches (88.5 ps
against 55.6 ps). The flow changes are commit 43bae0c; the exception and its
proof are commit 49b273d. The runs used the partition of slice-r12 (views
byte-identical to slice-r11) and the top's synthesis, floorplan, grid and
scan stages of the seventh pass, which no change here touches.

What top-s10 showed
-------------------

The setup misses of top-s10 in func at SS, by class (signoff's own
``sta.tsv``):

============================================ ========= ==========
class                                        endpoints worst
============================================ ========= ==========
``trv_data`` into ``u_slice2``/``u_slice3``  72        -87.7 ps
writer ports from ``g_hold[0].destination_q`` 33       -35.4 ps
scan links ``u_slice1``/``u_slice2`` into    15        -51.6 ps
the next partition
``trv_data``/``trv_valid`` into ``u_slice1`` 9         -36.7 ps
other (launch slot, reset, ready)            6         -17.5 ps
============================================ ========= ==========

- **Lane bits.** The south row is mirrored about x, so its lane pins sit on
  the south edge of the array, each below its north twin. In top-r12,
  ``trv_data[251]`` ran from its port buffer at x 125 um to a placement
  buffer at x 174 um in the north strip, down the east strip at x 215 um,
  and back along the south strip to the pins at x 77 and 173 um: about
  400 um of wire and 542 ps from the port to the pin. The placer's timing
  repair had buffered the lane nets before the channel repeaters were
  added, and a net whose far load is a buffer in the east strip gets no
  channel repeater. The straight drop of the plan, a strong buffer above
  each north pin driving M7 over both rows, had been tried as probe top-g22
  in the sixth pass and detoured (1,045 of 1,152 drops), but that was
  before the top's abstract gave the global router M7 back over the
  partitions (top-g25, top-g26).
- **Port skew.** The sign-off measures each register at the clock edge that
  it acts on, and the scan-out lockup latches ``scan_lockup_0`` and
  ``scan_lockup_5`` open on the falling edge. The flow's balance measured
  every register at the rising edge. On the routed top-r12 the east trunk,
  which clocks only those two latches, read 531.3 ps at the rising edge and
  598.9 ps at the falling edge (probe with the flow's corners and the
  routed SPEF), against 599.1 ps in top-s10: the falling edge loses about
  4.5 ps on each of the trunk's ten delay buffers and 7 ps in the clock mux.
- **Reset ports.** The flow SDC took ``core_rst_n`` and ``axi_rst_n`` off
  hold, as func does, while capture times them as data on ``scan_clk0``.
- **Scan links.** The partition views carry a setup arc from ``scan_in``
  whatever ``scan_en`` is, so func timed the links from the falling edge of
  a partition's lockup latch to the next partition's rising edge.

Changes
-------

- ``flow/scripts/place_top.tcl``: before global placement, a BUFx12f drop
  buffer above each north lane pin (1,152) drives that pin and its south
  twin; the drop nets are held from buffering through placement, the
  buffers are held in place while the rest is legalized, and the channel
  repeaters leave the drop nets alone.
- ``flow/scripts/clock_balance.tcl``: each register is measured at its
  active edge (``::clock_arrival::active_edge``), as the port skew check
  measures it.
- ``constraints/hrm_top_flow.sdc``: the reset pins get the capture SDC's
  input delays (500 ps max, 0 min) in place of the func bound and the
  dropped hold check; ``mbist_en`` keeps the func treatment.
- ``constraints/hrm_top_func.sdc`` and ``constraints/hrm_top_mbist.sdc``:
  ``set_false_path -through [get_pins {u_slice*/scan_out*}]``, proved on the
  final netlists by ``scripts/scan_path_proof.py`` (``make
  scan-path-proof``, a step of ``make signoff``; ``own_checks.rst``). Shift
  and capture still time the links. The flow SDC was left as it was, since
  the runs below had already started from it; it still times the links at
  the core period.

Placement, tree and global route
--------------------------------

Two runs went side by side from the seventh pass's scan stage: top-p23 to
top-g33 with every change, and top-c26/top-g34 with the new balance and
reset constraints on the committed placement of top-p21, to separate the
lane drops from the rest.

========= ============================ ======== ======== ======= ======== ===============================================
run       stage                        WNS ps   TNS ns   hold ps overflow note
========= ============================ ======== ======== ======= ======== ===============================================
top-p23   placement, lane drops        +1.1     0        -       -        1,152 drop buffers, 421 partition output buffers
top-c25   tree on top-p23              -18.6    -0.09    +9.0    -        92 + 2 delay buffers, target 481.9 ps
top-g33   first global route           -88.8    -3.57    -105.1  0        M7 37.0% used (23.1% in top-g34)
top-g33   GR, repair                   -41.9    -0.44    -23.3   -        42 setup, 12 hold endpoints; 3,099 hold buffers
top-c26   tree on top-p21              -17.6    -0.09    +7.9    -        east branch 526.6 ps at its active edge
top-g34   first global route           -121.3   -17.36   -41.8   0        committed placement
top-g34   after setup repair           -77.4    -        -       -        10 endpoints; stopped in hold repair for the route
========= ============================ ======== ======== ======= ======== ===============================================

The figures are the stages' own (two corners, the flow SDC with the
test-mode allowances from global route on). With the drops, the first global
route of top-g33 reads a fifth of the total negative slack of top-g34, with
no overflow, and only 43 of the 1,152 drop nets have guides longer than 1.3
times their half perimeter (probe on the top-g33 database: 259.9 mm of
guides for 241.2 mm). After repair the worst path is again a lane bit into
``u_slice3``, ``trv_data[517]`` at -41.9 ps: two HB4xp67 hold buffers on the
port net, put there for the hold of the ``u_slice1`` lane pin in capture,
cost 129 and 193 ps, and the drop buffer drives 49.5 fF with 256 ps of slew
at the south pin. The scan links, which the flow SDC still times at the
core period, ended setup repair at -51.5 ps and the stage at -18.5 ps.

Routed run with the drops (top-r13) and its sign-off (top-s11, top-s11s)
------------------------------------------------------------------------

The router converged in 43 minutes on 12 threads with no violation and
peaked at 25.0 GB (43 to 45 GB in top-r10 to top-r12). Each drop went
straight: ``lane_drop_net_881`` has 206.7 um of M7 in 213.2 um of wire. The
ECO stage of 43bae0c made 84 threshold swaps, all for hold, since more than
100 endpoints missed setup.

.. code-block:: text

   6_final: worst slack max -106.48  tns max -2228.02  setup violations 106
            worst slack min -2.27    hold violations 3

The lane bits still miss, by more than in top-r12. ``trv_data[497]`` into
``u_slice3`` takes 574 ps from its port: 129.5 ps in the HB4xp67 on its port
net, 67.4 ps in the input buffer, 201.3 ps in a second HB4xp67 that drives the
24.6 um of M4 to the drop buffer, 53.9 ps in the drop buffer and 123.3 ps in
the drop itself, which carries 60.9 fF and reaches the pin with 374.6 ps of
slew (M7 reads 20 ohm/um and 0.22 fF/um extracted, ``layer_rc.tcl``). Global
route had put the two hold buffers there for the lane pins of the partitions
of phases 1 to 3 in capture. Routed, the same bit holds by 89.5 ps at FF into
``u_slice1`` and by 184.8 ps into ``u_slice3`` with the allowances (probe on
the routed database, flow SDC and ``hold_allowance.tcl``), so the buffers
are worth more than the hold needs.

The sign-off of commit 49b273d's constraints on top-r13:

.. code-block:: text

   SIGNOFF FAIL hrm_top-sustained (not signed off): 21 passed; failed: routing, ir,
     constrained, record; open: macros, slack, clocks, electrical
   SIGNOFF FAIL hrm_top-shift (not signed off): 22 passed; failed: routing,
     constrained, record; open: macros, slack, clocks, electrical

- ``routing`` fails on its pending row alone: the router left no marker, so
  the row was removed.
- ``ir`` fails on the sustained workload: 2.09% on VDD and 2.07% on VSS at
  ``lane_drop_165`` and ``lane_drop_291``, in the twelve rows above the north
  partitions where the 1,152 BUFx12f drops stand and switch with the lane
  bits, against 1.8% (1.17% in top-s9). The shift workload reads 0.71%.
- ``constrained`` fails on two paths from ``u_slice3``'s scan outputs into
  the top segment's first flops in ``u_axi``, which are ``axi_clk``
  registers: the false path through every partition scan output took the
  bound off a crossing. The exception now names ``u_slice0`` to ``u_slice2``
  only (ff30bd4).
- ``slack``: setup -106.4 ps at SS in func and mbist (96 endpoints, 87 of
  them lane bits into the south row; no scan link), scan_out[1] from its
  lockup latch -16.5 ps; hold -2.3 ps in func and shift at FF (3 AXI read
  registers), -14.8 ps in capture at FF (35 endpoints, ``u_slice1``'s
  record and prune outputs into the writer and prune registers). The reset
  ports now hold in capture: ``axi_rst_n`` into its synchronizer +16.4 ps at
  FF (-12.8 ps in top-s10).
- ``clocks``: port skew 59.9 ps against 55.6 ps (one register,
  ``scan_lockup_0``, against 88.5 ps in top-s10); clock slew 244.6 ps at TT
  at the writer's hold registers (38 pins).
- ``electrical``: 40 slew misses at SS, worst 0.426 ns in the writer ports.
- ``macros`` is the abstract copy of the pending row. Power is 62.5 mW
  sustained and 43.3 mW shift.

The drops were first taken out of the flow again (ff30bd4), since they had
moved the worst setup from -87.7 to -106.4 ps and failed IR. The two runs
below brought them back (78be737).

Threshold swaps on the routed drops (top-e1) and their sign-off (top-s12)
-------------------------------------------------------------------------

The ECO stage swaps a missing path's cells one threshold family faster
where no slack gets worse, but only when at most 100 endpoints miss, and
one step a cell. top-r13 had 108 in the flow SDC, so it made none for
setup. Since the routed lane bits hold with 89.5 ps to spare and their
slow cells are the hold buffers and the input buffer, the top's ECO now
takes up to 300 endpoints in two rounds (``ECO_SWAP_ENDPOINTS``,
``ECO_SWAP_ROUNDS`` in ``flow/hrm_top.mk``; the partition keeps 100 and one
round). On the routed database of top-r13 (run top-e1, ff30bd4):

.. code-block:: text

   eco: 108 setup and 21 hold endpoints miss on the routed database
   eco: 474 threshold swaps, then 7 setup and 3 hold endpoints miss
   6_final: worst slack max -68.20  tns max -271.36  setup violations 9

The nine misses left in the flow SDC are scan links, which it still times
at the core period. The sign-off of ff30bd4's constraints on top-e1:

.. code-block:: text

   SIGNOFF FAIL hrm_top-sustained (not signed off): 22 passed; failed: routing, ir,
     record; open: macros, slack, clocks, electrical

- Setup in func and mbist at SS is -0.4 ps on 2 endpoints, both
  ``u_slice3``'s scan outputs into top-segment scan inputs in ``u_regs``
  (-106.4 ps on 96 endpoints in top-s11, -87.7 ps on 135 in top-s10). No
  lane bit misses.
- ``constrained`` passes with the narrowed exception.
- IR fails as in top-s11: 2.12% on VDD at ``lane_drop_165``.
- Hold, clocks, electrical and macros are as in top-s11 (same tree and
  wires): capture FF -14.8 ps on 35 endpoints, func and shift FF -2.3 ps on
  3, port skew 59.9 ps, clock slew 244.6 ps, 40 slew misses at SS.

Drops over 36 rows (top-p25 to top-r14) and their sign-off (top-s13, top-s13s)
------------------------------------------------------------------------------

The IR hot spot of top-s11 and top-s12 sat in the rows of drop buffers: over
twelve rows the 0.972 um BUFx12f filled 85% of each row above the lane pins.
Commit 78be737 staggers them over 36 rows (28% of each row), with the ECO
swaps above; the run went from the seventh pass's scan stage through the
committed stages.

========= ============================ ======== ======== ======= ======== ===============================================
run       stage                        WNS ps   TNS ns   hold ps overflow note
========= ============================ ======== ======== ======= ======== ===============================================
top-p25   placement                    -0.8     -0.001   -       -        1,152 drop buffers over 36 rows
top-c28   tree                         -14.9    -0.08    +7.5    -        98 delay buffers, target 481.9 ps
top-g36   first global route           -95.0    -2.53    -44.7   0
top-g36   GR, repair                   -77.8    -0.20    -2.9    -        23 endpoints, worst ``scan_out[2]``; lanes -15.1 ps; 2,736 hold buffers
top-r14   routed                       -50.1    -1.32    -7.4    -        57 min on 12 threads, 42.8 GB peak; 1 violation left after 30 iterations
top-r14   after ECO                    -15.2    -0.03    -3.2    -        482 threshold swaps: 130 to 4 setup endpoints (scan links and ``scan_out[2]`` in the flow SDC)
========= ============================ ======== ======== ======= ======== ===============================================

.. code-block:: text

   SIGNOFF FAIL hrm_top-sustained (not signed off): 23 passed; failed: record;
     open: macros, routing, slack, clocks, electrical
   SIGNOFF FAIL hrm_top-shift (not signed off): 23 passed; failed: record;
     open: macros, routing, slack, clocks, electrical

``record`` fails because the runs were made without ``--record``, against
the release's figures; every other failure is on a pending row.

======================================== ============== ============== ============== ==========================================
figure                                   top-s10        top-s12        top-s13        note
                                         (top-r12)      (top-e1)       (top-r14)
======================================== ============== ============== ============== ==========================================
setup, func SS                           -87.7 ps (135) -0.4 ps (2)    -3.2 ps (17)   lane bits into ``u_slice3`` (33.8 ps in
                                                                                      all); no scan link
output setup, func SS                    pass           pass           -11.1 ps (1)   ``scan_lockup_2`` to ``scan_out[2]``
hold, capture FF                         -12.8 ps (7)   -14.8 ps (35)  -0.4 ps (1)    ``axi_rst_n`` into its synchronizer
hold, func and shift FF                  -0.1 ps (1)    -2.3 ps (3)    pass
IR drop, sustained (1.8%)                1.17%          2.12%          1.27%          VDD at ``lane_drop_608``; 0.71% shift
power, sustained and shift               62.3, 43.5 mW  62.6 mW        62.5, 43.4 mW
port skew, func SS (55.6 ps)             88.5 ps        59.9 ps        71.5 ps        2 lockup latches, ``scan_lockup_2`` worst
clock slew, TT (60 ps)                   142.6 ps       244.6 ps       137.1 ps       19 pins, reset copy ``g_port[3]`` worst
slew limits, SS                          34             40             42             writer port logic worst, 0.438 ns
router markers                           1              0              1              M4 spacing at a partition obstruction
======================================== ============== ============== ============== ==========================================

The top-s10 column comes from the seventh pass. Power and IR of top-s10 are
those of top-s9 on the release layout; top-s12 ran the sustained workload
only.

What is left, by class:

- **Setup**: 17 lane bits into ``u_slice3`` by 3.2 ps at most, and the top's
  own ``scan_out[2]`` by 11.1 ps from its lockup latch against the 100 ps
  output budget. The drops carry the lanes straight; what the swaps could
  not recover is the hold buffers' share on the port nets.
- **Port skew**: the balance now measures the latches at their falling edge,
  but it adds delay in steps of one BUFx4 (26 ps on a rising edge, about
  30 ps on a falling one) and only ever adds, so a branch can end up to a
  step past the target: the lockup latches sit 71.5 ps after the mean here
  (59.9 ps in top-s11).
- **Clock slew**: one leaf net of a gated clock reaches registers on both
  sides of a partition (in top-r12, ``clknet_4_5_0_u_writer/hold_clk[2]``
  drove four data registers at x 97 um in the south strip and two slot
  registers at x 21 um in the west column from x 120 um); the worst pin
  moves with the tree from run to run.
- **Slew limits**: long nets in the writer's port logic and hold buffers on
  long wires; the top's ECO does not buffer.
- **Router marker**: one M4 spacing marker at a partition obstruction, as in
  top-r12; top-r13 had none.

The own checks on the final netlists of top-r14 and slice-r12 are in the
next section.

The layout picture of top-r14 is ``runs/hrm_top_route_r14.png``; that of the
release stays ``runs/hrm_top_route.png``.

Own checks on top-r14
---------------------

On the final netlists of top-r14 and slice-r12, in the run's clone:

- ``make scan-path-proof``: ``PROVEN: 32 partition scan outputs reach scan
  inputs only, 8 scan_in bits of hrm_slice reach 8 scan flop inputs only, 4
  scan flop masters ignore SI with SE at 0``.
- ``make checks-sim``: the scan shift passes through all 8 chains (2,388 to
  2,393 flops, 9,636 shift cycles of 5 ns), BIST passes clean (2,566 core
  cycles) and gives the expected masks with the injected faults, and the
  four-state reset check passes (19 control outputs known from cycle 8 to
  52). The regenerated chain map equals the committed ``doc/scan_chains.rst``.
- The top DRC run (``--only drc``) passes, 3 of 3.
- Flat timing (``make flat-timing``, both netlists and parasitics as one
  design, one session a mode and corner; 113,901 cells, none unannotated):
  3 of 8 sessions fail against 7 of 8 in the release. func and mbist at SS
  miss setup by 50.0 ps on 299 endpoints, the lane bits into ``u_slice3``'s
  lane register (the top's part -3.2 ps and the partition's +17.2 ps against
  their own budgets; why the joined path reads worse than both was not
  analysed); capture at FF misses hold by 8.0 ps. Shift at both corners,
  capture at SS and func and mbist at FF pass.
- ``make targets``: 25 rows measured, none failed; SLVT is 1.5% of the top's
  standard cells (456 of 30,053) after the swaps.
