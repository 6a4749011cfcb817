Top third pass: partition edges, column channel and partition clock nets (runs top-c14 on)
==========================================================================================

The second pass (``top_second_pass.rst``) stopped in the top's detailed
route at 806 violations after 22 iterations. This pass reads the causes in
the router's reports and changes the floorplan and the tree stage for them.

Partition-edge obstructions
---------------------------

The second pass closed M1 to M6 over each partition and 0.3 um beyond its
three edges without pins. All 29 faults of the first routed top (top-r2)
lay inside the partition outlines, in the 0.4 um strip that the partition
view leaves free:

.. code-block:: text

   Short  (123.319, 191.04)  M6  inst:u_slice1 net:net10169     u_slice1 starts at x = 122.928
   Short  (115.573, 142.528) M6  inst:u_slice0 net:u_writer/net9060

so the band beyond the edges was not needed, and in top-r4 it drew 601 of
940 faults (M2 to M6 wires between x = 122.628 and 122.928). From commit
be4aecf the obstructions end at the partition outlines.

Probe top-r4p took top-r4's global-route database, replaced its 24
obstructions by those of be4aecf (``flow/probes/obstructions_at_outline.tcl``)
and ran the flow's detailed route on 8 threads. It went 17,024, 3,412,
2,683, 1,063, 978, 956, 917, 900, 868 and 851 violations in its first ten
iterations, no better than top-r4 (19,222, 4,671, 3,390, 1,752), and was
stopped. Of the 956 markers after the sixth iteration, 747 lay within
1.6 um of the column channel, most of them M4 and M6 wires from the channel
running up to 2 um into ``u_slice1``:

.. code-block:: text

   Short  srcs: inst:u_slice1 net:net10142  (123.349, 185.664) - (124.971, 185.696) on M6
   Short  srcs: net:VSS net:net11615        (123.360, 191.552) - (123.947, 191.584) on M6

Column channel
--------------

The nets in those markers are driven by wire buffers that the resizer put in
the column channel, on the way from the north strip to the channel repeaters
in the row channel:

.. code-block:: text

   net10142   place11113/Y (163.73, 260.55)  ->  wire12660/A BUFx16f (120.53, 183.60)
   net11615   wire12586/Y BUFx16f (119.83, 197.37)  ->  channel_repeater_824/A (52.97, 130.95),
                                                       channel_repeater_823/A (149.26, 131.49)

After the keep-out of 1.08 um on each side, the channel keeps a row of
2.1 um, which held 133 signal cells in top-r4 (75 of them BUFx16f) besides
its 1,456 taps. A placement blockage over it failed the placement check on
those taps (top-p14, DPL-0033), so from commit 8ed1538 the floorplan drops
rows shorter than 3 um (``tapcell -row_min_width``), which are exactly those
of the column channel beside the partitions. The crossing with the row
channel keeps its rows for the clock root. Placement then left no cell in
the column channel beside the partitions and read +7.2 ps (top-p15).

Without those rows the tree builder can no longer put a buffer between the
row channel and the south strip. The south-strip leaf buffers hang on a
level-4 buffer in the row channel, about 105 um north of them over
``u_slice2``, and the tree stage read that wire at 135 ps at FF on placement
estimates (M5 values for clock wires). The tree stage ended at -35.0 ps
setup and -68.2 ps hold on 36 endpoints (top-c15), against -17.1 ps and
+7.1 ps with the rows (top-c14). The balance after global route works on the
routed wires.

Partition clock nets
--------------------

In top-r4 the last delay buffer on each partition clock net was a BUFx4 at
the root, driving the whole wire to the clk pin (233 ps of slew at SS).
From commit be4aecf the partition clock nets take BUFx12 tree buffers, in
the tree stage and in the balance after global route.

Global route and repair (top-r5)
--------------------------------

The first global route of top-c15 left an overflow of 519 (363 on M6) and
read -380.8 ps setup, on lane bits to the south row, and -90.9 ps hold. The
two clock batches on the routed wires then added 1,782 and 555 delay
buffers and moved the top registers to a mean of 860 ps at SS (782 to
987 ps after the first batch, target 849 ps), with the partitions within
13.4 ps of them at SS and 11.4 ps at FF. After the batches the stage read
-492.4 ps setup and -132.2 ps hold on 1,084 endpoints. The hold misses are
the south-strip registers behind the long leaf wire from the row channel,
taking data from registers whose leaves are short.

Setup repair took the worst path to -571.2 ps. It runs from the core reset
synchronizer in the west column to a prune answer register in the north
strip, and crosses the row channel three times:

.. code-block:: text

   u_core_reset_sync/_4_   AO21x2   (2.2, 134.7)   west column
   place10505              BUFx5    (19.7, 53.7)
   place10497              BUFx5    (86.3, 25.4)   south strip, 47 loads
   channel_repeater_157    BUFx4    (83.4, 130.9)  row channel    549.5 ps
   u_prune/_294_           AND2x4   (86.9, 236.2)  north strip
   place9720               BUFx3    (25.2, 115.3)  west column, south half
   channel_repeater_173    BUFx4    (79.5, 130.9)  row channel
   u_prune/g_answer[2].answer_slot_q[1]/D          north strip

The reset buffer tree that repair builds mixes north-strip and south-strip
loads, and a repair buffer on the prune answer is placed south of the row
channel, so both nets go through channel repeaters. In top-r4 the worst
path after repair was a lane bit (``lane_data[52]``, -399.3 ps); whether
closing the column channel made these reset and prune nets worse was not
measured on top-r4's database.

After repair the stage ended at -458.2 ps setup on 272 endpoints (TNS
-16.78 ns) and -1.5 ps hold on 2 endpoints, with 91 slew misses, 37,024
cells (5,057 um2), hold buffers 7.0% of the cell area and SLVT 5.6% of the
cells (top-r5). Hold repair took 309 buffers and 38 resizes to bring the
south-strip registers from -135.3 ps to +10.0 ps. The worst setup paths
are the prune answer registers of ``u_slice2`` (-458.2 ps) and the enables
of the writer's output clock gates (-415.4 ps). The stage's last congestion
report, written during the clock batches, lists 661 gcells with a total
overflow of 826; the incremental routes after repair write none.

Detailed route (top-r5)
-----------------------

The detailed route of top-r5 runs on 12 threads with at most 30
iterations (``flow/scripts/route_top.tcl``). It went 17,268, 4,336, 3,027,
628, 428, 403 and then stayed at 381 for three iterations, against 15,767,
2,895, 2,001 and 166 in top-r2 and 1,063 after four in probe top-r4p. Of
the 403 markers after the sixth iteration, 328 lie within 1.6 um of the
column channel and 226 of those at its north end (x 110 to 125 um, y 215
to 240 um): spacing faults between top wires in the north strip just above
the channel mouth, and M2 and M3 wires inside the free strip along the
east edge of ``u_slice0`` (x = 118.176 um, the edge of the view's
obstruction, at y = 229 um), inside the top's own obstruction over the
partition:

.. code-block:: text

   Metal Spacing  srcs: inst:u_slice0 net:net11625  (118.176, 228.762) - (118.183, 228.780) on M2
   Metal Spacing  srcs: net:net10386 net:net18052   (118.643, 235.656) - (118.651, 235.674) on M2

The column channel carries no cells now but still carries wires on M2 to
M6 beside the partitions, and the router crowds them at the channel mouth.
Closing M1 to M6 over the column channel beside the partitions, as over the
partitions themselves, would leave it to M7 like the array; this is not
yet tried.

The route ended at its 30th iteration with 54 violations (101 after the
29th), after 85 minutes on 12 threads. Of the 54, 38 are M6 shorts, 16 of
them against the partition obstructions, and they lie at the edges of the
column channel beside the north row (y 160 to 230 um) and over the east
edge of ``u_slice0``. No antenna violation was left. On the extraction the
flow SDC reads -383.1 ps setup (TNS -12.26 ns, 235 endpoints) and -18.8 ps
hold (137 endpoints), with 130 slew misses and hold buffers at 7.0% of the
cell area. The layout picture ``hrm_top_route.png`` is of this run.

Comparison with the column channel open (top-r5c)
-------------------------------------------------

The tree stage of be4aecf, with the column channel rows kept, was run again
in a separate build and reproduced top-c14 exactly (-17.14 ps, +7.06 ps,
hold buffers 4.8%). Taken through the same global-route stage it ended at
-406.1 ps setup on 197 endpoints (TNS -11.39 ns) and -12.1 ps hold, SLVT
6.1%, 36,725 cells, the stage taking 108 minutes. Its worst paths are lane
bits to the south row (``u_slice3/lane_data[31]``) and the scan enables of
the writer's hold clock gates; no prune answer register is among its five
worst. With the column channel closed (top-r5) the worst slack after
repair is 52.1 ps lower and the worst path moves from a lane bit to the
prune answers of ``u_slice2``; the closed channel also let the detailed
route come down to 54 violations, where top-r4 and probe top-r4p stayed
above 800. This comparison was not routed.

Sign-off (make signoff of cfd0d36)
----------------------------------

``make signoff TOP_RECORD=--record`` in a clean clone (partition built
there from an earlier clean checkout, unchanged since) gave:

- Partition: ``hrm_slice`` SIGNOFF OPEN, 26 pass, only slack open
  (-1.2 ps setup, -2.8 ps hold), 15.61 mW, IR 0.47% (slice-s10);
  ``hrm_slice-shift`` OPEN, 5.87 mW, IR 0.10% (slice-s11). The lock check
  is N/A in the clone, which has no locked limits beside it.
- Top: ``hrm_top`` SIGNOFF FAIL, 17 pass (top-s2): setup -389.6 ps func SS
  on 233 endpoints, hold -18.8 ps func FF, shift and capture hold -545 and
  -646 ps, port skew 105.3 ps func and 548 ps capture, clock slew 329 ps,
  130 slew misses, 67 router markers (51 M6 shorts), one LVS short
  (VDD to VSS through channel_net_29), DRC 0 violations (top-d2). Power,
  IR and levels could not read ``build/hrm_slice/signoff/report.json``,
  which the partition run beside it had just emptied; this is a fault of
  running the two levels side by side, not of the design.
- ``hrm_top-shift`` was stopped by the kernel for lack of memory with six
  sign-off steps side by side; run again on its own (top-s2s): SIGNOFF FAIL,
  74.0 mW (65.1 mW of it the macros' views), IR 1.56%.
- checks-sim pass (scan shift through 8 chains, BIST, four-state reset on
  the final netlists), targets pass, flat timing FAIL (func setup -416.2 ps
  SS, 513 endpoints; shift hold -545.2 ps, capture hold -556.3 ps SS).
- ``runs/signoff.csv`` now holds ``hrm_top`` and ``hrm_top-shift`` rows
  from top-s2 and top-s2s.
