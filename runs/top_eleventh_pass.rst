Top eleventh pass: partition views with derates and input slew (runs top-p28 on)
=================================================================================

Diagnosis
---------

The tenth pass signed the top off on partition views that
``write_timing_model`` writes without the partition SDC's
``set_timing_derate`` and with each input check as one number at an ideal
input transition (``top_tenth_pass.rst``). A probe had written the same
view at derates 1.0, 1.05 and 1.2 and got the same arcs, and the top's
sign-off read every path into a partition better than flat timing: by up
to 30.9 ps on ``launch_slot`` at SS from the derates alone. Flat timing of
top-e5 failed func and mbist at SS by 27.4 ps on 11 control inputs of the
south partitions, where the top's sign-off read +24.3 ps at the pin.

Change
------

``flow/scripts/views.tcl`` (commit 32c156e) rewrites each input's setup and
hold check of the view as a table over the input transition (1, 25, 50,
100, 200 and 400 ps), from the partition's own timing with the derates on::

   check(slew) = check written + slack(no derate, ideal edge) - slack(derated, slew)

where the slacks are the worst from that pin edge to the check's clock,
with the inputs at zero delay from their clock. Clock-to-output arcs stay
as written, since the top derates them as cell delays.

Two traps of ``write_timing_model`` came up on the way (probes in
``/var/cache/vfix``, partition of slice-r12, SS):

- Once the session has timed the block, the model counts the SDC's port
  loads into the view: 4 fF more on each input pin, and on the outputs a
  clock-to-output table about 32 ps slower (``err_inactive`` at 23.04 fF:
  441.2 ps against 409.0 ps written in a fresh session; the session's own
  path at that load reads 433.1 ps with 23.04 fF external). The view SDC
  now drops ``set_load`` as well as ``set_driving_cell``; the level above
  gives its own wires.
- Once the model has been written, the session's slacks at a changed input
  slew move by 0.2 to 0.7 ps. The slacks are therefore taken first and the
  model written after.

The stage stops when a written check and its nominal slack do not sum to
the same figure for every check of one type and clock. It stopped, as it
should, on the first ordering (model first: 1,895 of 2,344 checks apart by
0.05 to 0.7 ps). On slice-r12 it now passes at each corner: 1,078.000 ps
for setup (the period less 33 ps of uncertainty) and -8.000 ps for hold on
all 2,344 checks. At an ideal edge the derates move the checks by 11.9 to
31.3 ps at SS, 7.2 to 21.6 ps at FF and 9.0 to 22.8 ps at TT.

Read on the routed top-e5 at SS with the func SDC (probe ``topq``):

.. code-block:: text

                           old views    new views    flat timing (top-e5)
   launch_slot into u_slice3  +24.3 ps     -30.0 ps     -27.4 ps (controls)
   lane bits                  +8.6 ps      -27.0 ps     +5.8 ps
   worst hold at FF (func)    +7.7 ps      +7.7 ps      +5.5 ps

The control class now reads as flat timing does. The lane bits read 33 ps
worse than flat timing on the same path (``trv_data[537]`` into
``u_slice3``): the partition check agrees with flat timing, but the port
delay counts from the top's mean register arrival (521.9 ps at SS in the
top's session, 490.9 ps in flat timing, which averages the partitions'
registers too). That reference is the sign-off command's, and the top is
held to it.

Placement, tree and global route (top-p28, top-c33, top-g40)
------------------------------------------------------------

On the floorplan and scan databases of top-r17, with the new views and
BUFx12f lane relays (``place_top.tcl``: a BUFx6f relay drove its 36.8 fF in
81.0 ps and left 164.9 ps of slew at the south pin, which the new views
charge to the partition), placement (top-p28) read 0.0 ps, the tree stage
(top-c33) -75.0 ps on 73 endpoints and +8.7 ps hold, global route with
repair (top-g40) -110.4 ps on 501 endpoints and -26.7 ps hold.

The worst of top-g40 is ``trv_data[96]`` into ``u_slice3``: a 251.2 ps
HB4xp67 sits on the net of the lane's input buffer, which feeds the drops
to both rows, so the hold buffer that the north pin needed also delays the
setup-critical south pin. Setup repair had left 10 endpoints at -108.3 ps
(``u_slice1/scan_en``), and hold repair then took 491 more below zero.

Hold repair on the lane branches (top-c34, top-g41)
---------------------------------------------------

The resizer walks a missing hold path from its start and buffers the first
driver that it may touch whose loads miss hold
(``RepairHold::repairEndHold``): on a lane bit, the port net or the input
buffer's net. It keeps a buffer while the block's worst setup slack does not
fall, and that worst slack was a scan_en pin or a scan link (-74.8 ps after
the tree's setup repair), which the flow SDC times on ``core_clk`` and no
sign-off mode does: func and mbist hold ``scan_en`` at 0 and shift at 1, and
capture times it and the scan links at the 5 ns scan period. Buffers could
therefore take any other path down to it.

``repair_hold_on_branches`` (``hold_allowance.tcl``, commit 9eb47bd), used
by the tree, global-route and ECO stages of the top, holds the 1,497 to
1,533 nets from the lane ports to their drops while hold is repaired, and
leaves the setup paths from ``scan_en`` and into the 3,239 scan inputs out
of the worst slack meanwhile (0.0 ps without them against -74.8 and
-100.0 ps with them). The ECO no longer holds the drop and relay nets.

.. code-block:: text

                          top-g40        top-g41
   setup WNS              -110.4 ps      -100.0 ps (a scan_en pin)
   setup TNS              -11,305.9 ps   -1,076.8 ps
   setup endpoints        501            52
   hold WNS               -26.7 ps       -2.4 ps (3 endpoints)
   hold buffers           2,614          2,646
   overflow               0              0

The tree stage top-c34 placed the same 1,306 hold buffers as top-c33 and
read the same figures. The listed setup endpoints of top-g41 are all scan
paths of the flow SDC.

Routed run (top-r18, ECO top-e7)
--------------------------------

The route of top-g41 (top-r18) took 60.8 min on 12 threads with a peak of
44.2 GB and ended after 30 iterations with 4 markers, all at x 27.0 um, the
west edge of ``u_slice0`` and ``u_slice2`` (spacing and shorts on M4 and M6
between top nets and the partition obstruction), where top-e4 stopped on one
M6 short in the ninth pass. Read with its extraction and the flow SDC it
missed setup by 77.4 ps, by 53.7 ps without the scan paths
(``u_launch/slice_launch_valid[1]``: a BUFx16f wire buffer drives 40.5 fF to
its D pin with 228.6 ps of slew, and the register's clock arrives 95 ps
before that of ``u_launch/head_q[27]``, which starts the path); hold +0.5 ps,
7 slew misses.

The ECO (top-e7, 2 h 45 min on 6 threads, 21.6 GB) made 315 threshold swaps
(9 of them hold buffers a delay step down), repaired the 7 slew misses, and
saw every path at +11.0 ps or more without the scan paths before and after
its hold repair. It routed 223 nets again; the first attempt stopped on
DRT-1231 at ``u_writer/g_hold[1].destination_q[11]``, and the second ran the
router's 64 iterations to 2 markers, spacing on M4 and M6 between
``net6699`` and ``u_writer/g_port[1].u_port/_0387_`` and the partition
obstruction at ``u_slice2``'s west edge. With the flow SDC it reads -117.0 ps
on 12 endpoints, all scan links into ``u_slice2`` and ``u_slice3`` and the
scan enables; hold +10.0 ps.

Sign-off (top-s19, top-s19s)
----------------------------

On the views of 32c156e, both workloads:

.. code-block:: text

   check        result
   slack        PASS (72 of 72): setup +8.8 ps at SS (func and mbist,
                u_slice3 scan_out into u_lanes/ready_q), hold +8.8 ps at FF
                (capture), +9.0 ps (func, shift)
   electrical   PASS (25 of 25)
   clocks       PASS (26 of 26)
   corners      PASS (17 of 17)
   drc          PASS (3 of 3)
   lvs, equiv   PASS
   ir           PASS: 1.20% on VSS at 64.5 mW (sustained), 0.71% (shift)
   routing      FAIL (5 of 7): the 2 markers of top-e7
   record       FAIL: the runs were not recorded
   macros       OPEN on its pending row
   verdict      SIGNOFF FAIL, 26 passed, on each workload

Setup and hold pass every mode on views that carry the derates and the input
slew, which the tenth pass's +13.2 ps did not rest on. The pass fails on the
router markers at the west edge, whose cause is still open.

Flat timing (on top-s19)
------------------------

``make flat-timing`` on top-s19 and slice-r12's sign-off, 115,395 cells,
none unannotated: all 8 sessions pass, for the first time.

.. code-block:: text

   mode     corner  setup WNS  hold WNS
   func     SS      +5.1       +25.9
   func     FF      +167.6     +3.8
   shift    SS      +124.1     +25.9
   shift    FF      +409.9     +8.0
   capture  SS      +312.1     +4.0
   capture  FF      +409.9     +4.1
   mbist    SS      +5.1       +25.9
   mbist    FF      +167.6     +3.8

By class at func SS: controls +41.4 ps (-27.4 ps on top-e5), lanes
+48.8 ps, records +47.9 ps, status +16.4 ps; the worst path is
``u_slice3``'s scan lockup 7 into ``u_lanes/ready_q`` (+5.1 ps). The
``flat_timing`` row is removed from ``signoff/pending``.

Own checks (on top-e7)
----------------------

- ``make scan-path-proof``: PROVEN (32 partition scan outputs reach scan
  inputs only, 8 scan_in bits of ``hrm_slice`` reach 8 scan flop inputs
  only, 4 scan flop masters ignore SI with SE at 0).
- ``make checks-sim`` on the final netlists: scan shift through all 8 chains
  (9,636 shift cycles of 5 ns), the four-state reset check and BIST clean
  and with the three injected faults pass.
- ``signoff run --only drc``: PASS.
- ``make targets``: 25 rows, none failed; top SLVT 1.5% (487 of 31,547
  cells), top hold buffers 5.5% of cell area (2,735 buffers).
