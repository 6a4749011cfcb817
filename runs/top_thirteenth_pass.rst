Thirteenth pass: the flow reads its SDC as sign-off does, the fast views take the shortest paths (runs slice-r15 on)
====================================================================================================================

Why
---

The twelfth pass (``top_twelfth_pass.rst``) missed two timing targets on
the RTL of commit 90c87d9: setup at SS on one lane bit in the top's
sign-off (-6.8 ps, top-s21) and capture hold at FF in flat timing
(-2.5 ps). Each came from a place where the flow, or the partition view,
read a path better than sign-off or flat timing does. This pass mends both
causes in the shared stage scripts, so the partition runs again from its
tree, and lays the top out again on the new partition.

Causes and changes
------------------

**The reference of the port delays (commit bd7278e).** The SDCs set port
delays with ``at_mean_arrival``, which picks the register nearest the mean
clock arrival when the SDC is read and makes it the delays'
``-reference_pin``. From the tree on, every stage read its SDC before its
parasitics, so the reference was chosen on other clock wires than
sign-off's, which reads its extraction first; the twelfth pass's ECO read
the top's lane inputs 18.9 ps better than sign-off. The tree, global-route,
route, ECO, final and view sessions of both levels now read the SDC once
their wires are estimated or extracted (``setup_corners.tcl`` says why).
Read so on top-e9 (probe on its database with the flow's extraction), the
lane bit ``u_slice3/lane_data[349]`` reads -3.8 ps, where the ECO of the
twelfth pass read +12.1 ps and sign-off -6.8 ps.

**Clock-to-output in the fast view (commit 518d5f0).** ``write_timing_model``
gives each output one arc, from the longest path. Timed alone at FF with
the views' SDC and no derates (probe on slice-r14), ``rec_slot[4]`` reads
190.4 ps on its longest path and 181.0 ps on its shortest, and
``fifo_count[2]``, which several registers reach, 351.7 and 255.2 ps; the
view gave the longest. A level above therefore read hold through a
partition output better than flat timing: the capture miss of the twelfth
pass runs from ``u_slice2``'s ``rec_slot[5]`` into a destination bank's
address pin, +3.6 ps through the view and -2.5 ps flat, and the view's arc
there was 6.0 ps longer than the flat path. The OpenSTA on this machine
reads no second arc for hold (no ``min_delay_flag`` in its Liberty
reader), so ``views.tcl`` now moves each clock-to-output table of the fast
view to the shortest path, measured in that session for each clock, launch
edge and output edge; the slow and typical views keep the longest path,
where setup binds. The same commit lets ``views.tcl`` keep the checks of an
input that no clock launches as written (``mbist_en`` at the top), where it
stopped on STA-2204 before, so ``make top-views`` runs on the top.

**Scan paths in the top's ECO (commit 518d5f0).** The top's flow SDC times
the paths from ``scan_en`` and into the scan inputs on ``core_clk``, which
no sign-off mode does. The ECO now leaves them out of setup, as the top's
hold repair already did, and lists the endpoints it leaves under its aims
in ``6_4_eco_short.txt``.

**The top's swap limit (commit afab3a1).** See ECO below.

The top's stages depend on the partition's views by their content since
518d5f0, so a partition run that writes the same views reruns nothing at
the top.

Partition (slice-r15) and its sign-off (slice-s22, slice-s22s)
--------------------------------------------------------------

``make slice-gds slice-abstract`` on 8 threads with commit 518d5f0's files.
The changed tree script set the partition running from its tree; synthesis,
floorplan, scan and placement are slice-r14's.

.. code-block:: text

   stage          setup WNS   hold      time      note
   tree           -0.3 ps     +0.6 ps   85 s      2,721 hold buffers
   global route   +1.0 ps     -2.4 ps   173 s     2,762 hold buffers (6.1% of cell area)
   route          -2.1 ps     +2.6 ps   30.3 min  10.4 GB peak
   ECO            +6.5 ps     +7.3 ps   49.8 min  41 swaps, 2 buffers a size down, 104 nets routed again
   final          +6.5 ps     +7.3 ps   42 s      20,963 cells, 3,278.4 um2, SLVT 0.7%

The ECO's incremental route stopped on DRT-1231 in three attempts, each on
a scan-enable or scan-in pin of a net it had not changed (``net2884``,
``net2970``, ``net2994`` and ``net3996``, whose wires were removed), and
the fourth and last attempt the script allows ended with no violation.
One attempt more would have failed the stage; this is listed as a weakness.

The views: 2,344 input checks rewritten a corner, and the fast view's 352
clock-to-output tables moved to the shortest path by -128.7 to -4.3 ps.
Checksums, for the next rebuild to compare::

   d1a642ea895818e546f85ae40759b0c8e07980405f3c2918a07e9574f0c6bb80  6_final.v
   3b666fb2a211f85ea925d9a4440fedbeea12cdc2b2e4673113cd25f1811c3853  views/hrm_slice.lef
   c48e3144d171c3bca6a65ac197aa425a2315fe26866decde6a64b3fc26d7e0ba  views/hrm_slice_slow.lib
   277c8a2c460dbdd1463dd678741313a88e9ee9da226bb092ae4e5a3d40180f47  views/hrm_slice_fast.lib
   4e989e3090e5cfba9b23155ffcf0958909dc273073247791a3a864c952bf381a  views/hrm_slice_typical.lib

The views were written a second time by commit afab3a1's ``views.tcl``,
whose change is a comment, and came out byte-identical.

``make slice-signoff`` and ``make slice-signoff-shift`` (signoff 1.6d):

.. code-block:: text

   SIGNOFF PASS hrm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hrm_slice-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   setup +5.4 ps, hold +7.2 ps (38,044 timed endpoints, 5 exceptions)
   power 15.65 mW, IR drop 0.45% (sustained); 6.55 mW, 0.28% (shift)

The ECO read setup at +6.5 ps and sign-off at +5.4 ps; slice-r14's read
+6.4 and +11.0 ps.

Top to route (top-p30, top-c36, top-g43, top-r20)
-------------------------------------------------

``make top-groute-repair`` and ``make top-route`` on slice-r15's views,
commit 518d5f0's files. Synthesis is that of the twelfth pass (the same RTL
and settings).

.. code-block:: text

   run      stage        setup WNS    TNS         hold       cells    cell area    note
   top-p30  placement    -0.2 ps      -0.33 ps    -          -        -
   top-c36  tree         -80.9 ps     -0.60 ns    +8.5 ps    30,763   4,250.0 um2  1,605 hold buffers (2.8% of area)
   top-g43  GR, repair   -232.7 ps    -1.75 ns    -9.4 ps    32,546   4,462.5 um2  3,099 hold buffers (6.0%); overflow 0
   top-r20  route        -233.1 ps    -2.62 ns    -10.9 ps   32,546   4,462.5 um2  60.0 min on 12 threads, 43.2 GB; no violation at the 20th iteration

The listed setup misses of top-g43 and top-r20 are scan links into
``u_slice3``, which the flow SDC times at the core period. At global route
the hold repair read the worst setup without the scan paths at 0.0 ps. The
tree took 210 more hold buffers than top-c35 (1,605 against 1,395), and
global route 264 more (3,099 against 2,835): the fast view's shorter
clock-to-output arcs give the paths out of the partitions less hold.

The west-edge fault of the earlier passes came back in the route's
intermediate reports (8 of 17 faults at x 27.0 to 27.3 or 214.5 um after
the fifth iteration, 4 of 4 after the fifteenth) and was gone at the
twentieth.

ECO (top-e10 stopped, top-e11)
------------------------------

The first ECO of top-r20 (top-e10, commit 518d5f0) read, with the SDC after
the extraction and the scan paths left out of setup:

.. code-block:: text

   eco: 80 setup and 33 hold endpoints miss on the routed database
   eco: 112 threshold swaps (0 of them hold buffers a delay step down), then 80 setup and 8 hold endpoints miss
   eco: 651 setup endpoints below 30 ps

The worst, ``u_launch/slice_launch_valid[1]`` at -39.9 ps, and most of the
others (568 of the 651 are ``u_launch/active_q``) lie behind the fan-out
tree of ``u_launch/head_bank[1]`` (BUFx5 and BUFx2 at RVT, 100 to 122 ps a
stage). The setup swaps ran only while at most 300 endpoints lay under the
aim (``ECO_SWAP_ENDPOINTS``), and the setup repair only while at most 100
did, so neither ran; the 112 swaps were hold swaps. The run was stopped in
its incremental route. Commit afab3a1 lets the top's swaps run while up to
1,000 endpoints lie under the aim, in up to four rounds of the worst 100.
The ECO script itself is unchanged, so the partition did not run again.

top-e11 (``make top-eco`` on top-r20, commit afab3a1, 10 threads): 51.0
minutes, 23.3 GB peak.

.. code-block:: text

   eco: 80 setup and 33 hold endpoints miss on the routed database
   eco: 587 threshold swaps (7 of them hold buffers a delay step down), then 0 setup and 6 hold endpoints miss
   eco: 3 setup endpoints below 30 ps
   eco: 14 slew and 0 capacitance misses
   eco: 50 hold endpoints below 8 ps
   eco: after repair_design 0 slew and 0 capacitance misses
   eco: after repair 0 setup endpoints below 30 ps
   eco: after repair 0 hold endpoints below 8 ps
   eco: 283 nets to route again

The incremental route needed one attempt and ended with no violation at
its eighth iteration (1,226, 458, 447, 14, 4, 2, 2, 0). With the flow SDC,
scan paths included, the stage then reads setup -234.2 ps on 16 endpoints,
the listed ones scan links into ``u_slice3``, hold +9.4 ps, no slew or
capacitance miss. The final database holds 32,675 cells (without taps,
fill and macros), 4,471.8 um2, SLVT 1.1%, 3,190 hold buffers (6.2% of the
cell area); its own extraction reads hold +5.9 ps.

Sign-off of top-e11 (top-s22, top-s22s, top-s23, top-s23s)
-----------------------------------------------------------

``make top-signoff TOP_RECORD=--record`` and ``make top-signoff-shift
TOP_RECORD=--record`` on top-e11, commit afab3a1, beside ``make
top-views``:

.. code-block:: text

   check        result (top-s22, sustained workload)
   slack        FAIL (72 of 73): nothing fails under the pending row
                hrm_top:slack, which is to be removed; setup +8.9 ps at SS
                (func and mbist), hold +2.4 ps (capture FF), +2.7 ps (shift
                FF), +5.9 ps (func and mbist FF); 44,018 timed endpoints
   macros       OPEN on its pending row (the M6 obstruction of the top's
                copy of the partition abstract)
   record       N/A: figures written to runs/signoff.csv, not compared
   the rest     PASS: equiv, electrical, lvs, routing (0 router
                violations), ir (1.19% at 64.5 mW), clocks (clock slew
                42.7 ps, port skew 45.9 ps), drc, corners, bench, coverage,
                crossings, power, gatesim, exceptions, constrained, sdc,
                mutants, levels, goals
   verdict      SIGNOFF FAIL hrm_top-sustained, 27 passed; failed: slack;
                open: macros

   top-s22s     the same on the shift workload; IR 0.71% at 43.6 mW

The row ``hrm_top:slack`` was then removed from ``signoff/pending``, and the
command ran again on the same layout (top-s23, top-s23s: ``signoff run
signoff/hrm_top.toml`` with ``--record``, each with an ``--out`` of its
own, since flat timing was reading top-s22's results):

.. code-block:: text

   SIGNOFF OPEN hrm_top-sustained (not signed off): 28 passed; open: macros;
                not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN hrm_top-shift (not signed off): 28 passed; open: macros;
                not applicable: frozen, antenna, rebuilt, faults, record

   slack PASS (72 of 72); setup +8.9 ps, hold +2.4 ps, IR 1.19% at 64.5 mW
   (0.71% at 43.6 mW shift), clock slew 42.7 ps, port skew 45.9 ps: the
   figures of top-s22

``make top-views`` wrote the top's hand-off views for the first time since
the eleventh pass: 2,604 input checks rewritten a corner, ``mbist_en``'s
checks kept as written, and the fast view's 2,462 clock-to-output tables
moved to the shortest path by -57.8 to -10.6 ps.

The layout picture is ``runs/hrm_top_route_r20.png``.

Flat timing and own checks (on top-e11)
---------------------------------------

``make flat-timing`` on top-s22 and slice-s22, 116,543 cells, none
unannotated: 6 of 8 sessions pass.

.. code-block:: text

   mode     corner  setup WNS  hold WNS
   func     SS      +5.6       +24.2
   func     FF      +167.1     +5.9
   shift    SS      +161.9     +24.2
   shift    FF      +402.3     -2.1    FAIL
   capture  SS      +303.6     +24.2
   capture  FF      +402.3     -2.1    FAIL
   mbist    SS      +5.6       +24.2
   mbist    FF      +167.1     +5.9

The paths out of the partitions' record pins, where the twelfth pass
missed (``u_slice2`` into a destination bank's address, -2.5 ps), read
+2.7 ps at worst in capture at FF (``u_slice2`` into
``u_writer/g_hold[2].slot_q[7]``, flat timing's table of the worst paths
through the partition pins). Both misses here run from ``s_axi_awvalid`` through two hold buffers into
``u_axi/write_index[2]``, a path that the top's sign-off reads at +2.7 ps
in capture at FF. Cell for cell the two reports give the same data path and
the same capture clock; the launch differs. The input delay counts from the
clock pin that ``at_mean_arrival`` picks as nearest the mean arrival of the
registers when the SDC is read. Sign-off times the top with the partitions
as views and picks among the top's own registers
(``u_warps/count_q[650]``, 314.1 ps); flat timing, with the partitions'
registers in the netlist, picks ``u_slice0/landed_words[72]``, whose clock
arrives 4.8 ps earlier (309.3 ps). Flat timing's port budgets therefore
count from an earlier reference than the block's sign-off, and the inputs
read that much worse for hold. Which registers the port budgets should
count from, and whether the flow should aim hold at the top's inputs above
that difference, is open; the miss is in ``signoff/pending``
(``flat_timing``).

- ``make scan-path-proof``: PROVEN (32 partition scan outputs reach scan
  inputs only, 8 scan_in bits of ``hrm_slice`` reach 8 scan flop inputs
  only, 4 scan flop masters ignore SI with SE at 0).
- ``make checks-sim`` on the final netlists: scan shift through all 8
  chains (9,644 shift cycles of 5 ns, every sample matching), BIST clean
  (``mbist_done`` 2,566 core cycles after ``mbist_en``) and with each of the
  three injected faults, and the four-state reset check pass. The chain
  map (``doc/scan_chains.rst``, 2,390 to 2,395 flops) came out as that of
  the twelfth pass.
- ``make targets``: 25 rows measured, none failed; top SLVT 1.1% (375 of
  32,675 cells), hold buffers 6.2% of the top's cell area (3,190 buffers)
  and 6.3% of the partition's (2,812).

``make handoff`` then completed in the working tree on these results,
reran no stage and wrote both levels' hand-off files. Not run in this
pass: a clean-clone ``make signoff`` (release).

Local CI on commit afab3a1: passed, rc=0, 719 s (clean clone, empty HOME).
