Top global-route congestion (runs top-p9 to top-g12)
====================================================

The first top runs with the lane register placed within 5% of the period,
but global route overflowed 3,656 times, 2,036 of them in the north strip
(top-g8). Run top-p9 repeated top-p8 on a new machine and gave the same
figures (-4.3 ps placed, 3,656 overflow), so the flow repeats exactly at a
fixed thread count.

Cause
-----

The overflow markers of the congestion report name the nets of each full
gcell. In the north strip, ``u_launch`` nets were named 7,688 times, against
1,545 for the lane nets. A count of cell area by unit and strip showed why:

.. code-block:: text

   north,u_launch     941.9 um2     (about 5,900 cells, 1,023 of them active_q)
   north,u_writer     123.9 um2
   north,u_prune       44.9 um2
   west,u_warps       932.6 um2

The 1,024-bit active array of ``u_launch`` had spread along the north strip
from x = 0 to 140 um, right where the 576 lane bits run east and west to the
pins of ``u_slice0`` and ``u_slice1``. The warp counts had taken the west
column, which the plan gives to the launch logic. The launch pins sat beside
the north row, so the placer pulled the launch logic north. The peak of the
overflow (812 at x = 120 to 130 um) was where the east half of the lane
spread, ``u_slice0``'s record pins and the east end of the active array met.

Fixes
-----

- The launch pins moved beside the south row, and the AXI4-Lite pins beside
  the north row (``pins_top.tcl``). The active array clears its bits when the
  writer in the south strip writes a record, so it belongs on that side. In
  top-p10 ``u_launch`` settled in the west column (x 0 to 40 um, y 40 to
  220 um), the warp counts in the west of the south strip and the register
  file in the north-west corner. The north strip then held only the lane,
  prune and ready logic.
- With routed partition views (top-p11) the overflow moved over the array,
  on single M7 columns beside the power straps. Lane bits to the south row
  then took detours: ``trv_data[41]`` reached ``u_slice2`` over a wire of
  59.6 fF (about 400 um) and 294 ps, and the GR slack fell to -364 ps. The
  M7 drops are straight, with vias only at their ends, so M7 now keeps all
  its tracks in global route (adjustment 0.1 to 0.0, top-g12).

Results
-------

======== =============================== ========= ======== ================ ========== ========
run      change                          placed    overflow in north strip   GR WNS     views
======== =============================== ========= ======== ================ ========== ========
top-g9   none (repeat of top-g8)         -4.3 ps   3,656    2,036            -202.9 ps  placed
top-g10  launch pins beside south row    -3.9 ps   1,391    0                -317.6 ps  placed
top-g11  the same                        +5.1 ps   1,580    0                -364.2 ps  routed
top-g12  M7 keeps all tracks             +5.1 ps   882      0                -119.8 ps  routed
======== =============================== ========= ======== ================ ========== ========

GR WNS is timing on global-route parasitics before any repair. The views
column says which partition views the top read: those of the placed
partition (``make slice-abstract-placed``) or of the routed one (slice-r7).
The placed views have no clock tree in their count outputs, which is why
the placed top read slacks over a period on ``ready_occ`` before (top-p8);
with routed views that path reads +79.5 ps.

Of the 882 left in top-g12, about 510 lie in three M7 columns over the south
row with one wire over capacity along the whole partition height, next to a
strap. The detailed router has room to move such a wire by a track.

Clock tree and repair (runs top-r2 and top-r3)
----------------------------------------------

With the congestion gone, the clock tree became the limit. After the tree
the top registers spread from 321 to 462 ps at FF (mean of early and late
arrival), against 155 ps of tree inside the partitions. Some leaves drive
far sinks through buffers that electrical repair put on the clock net:

.. code-block:: text

   clkbuf_5_23__f_clk_regs/Y   349.0
   wire12709/Y (BUFx12f)       372.0
   wire12708/Y (BUFx16f)       416.2
   clkbuf_leaf_148_clk_regs/Y  491.1   74.8 ps on its own wire
   u_prune/valid_q[3]/CLK      491.3   hold -97.8 ps from a flop clocked at 325.4

The hand balancing of the partitions and ``axi_clk`` estimates a buffer
count from the first buffer's step, and overshot: ``slice_clk[2]`` went from
528.3 to 611.5 ps against a target of 570.2 ps, and ``axi_domain_clk`` took
21 buffers to go from 130.0 to 636.4 ps against 594.1 ps.

In top-r2 hold repair after the tree stopped at 50 buffers with 1,427
endpoints still failing (RSZ-0064), because it refuses a driver that has a
setup miss on any load. Repair at global route then ran 25 minutes and left
setup at -293.7 ps on lane bits to the south row, hold at -19.7 ps, and 87
slew misses. In top-r3 hold repair was allowed to cost setup: after the
tree hold was met (+6.9 ps, 1,947 buffers) but setup fell to -75.3 ps, and
at global route hold came back at -140.6 ps on 1,214 endpoints, because the
routed clock wires moved the arrivals again. That run was stopped and the
change dropped; top-r2 went on to detailed routing.

The next step is the tree itself: leaves held to a short reach, no repair
buffers on clock nets, and a balancing that measures after each buffer.
