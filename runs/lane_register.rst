Lane register and the south row in R0
======================================

The lane inputs bound both levels (review P1). The partition's queue write
path took 380 ps of the cycle from its pins, and the top's lane wires to the
mirrored south row crossed both partition rows. Placed, the partition missed
by 54.9 ps (slice-p4) and the top by 167.3 ps (top-p2). After routing the
partition missed by 158.9 ps (slice-s2).

Lane register
-------------

Every lane input of ``hrm_slice`` now ends at a flop, and the partition's
lane budget moved from 700/378 ps (outside/inside) to 950/128 ps. A box is
issued straight from the lane register when the box queue is empty, so the
prune latency stays at edge ``5 + k``. Other words are issued one cycle
later, which the interface allows and the model now follows.

The first version kept a FIFO of 13 entries beside the register (slice-p5).
It placed with +3.6 ps, but the added 560 flops grew the partition to
95.904 x 102.6 um (review L1). The register now serves as the last four
places of the FIFO, which keeps 9 entries (slice-p6), and FIFO-bound words
wait in it while they do not fit. The counts that the top's ready flop reads
then include the words in the register, and the add after the flops missed
the 278 ps output budget::

    0.0    0.0 ^ landed_box[1]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
   42.1   42.1 ^ landed_box[1]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
   ...
   30.5  246.2 ^ _20868_/Y (XNOR2x2_ASAP7_75t_SL)
   35.3  303.0 ^ place1212/Y (BUFx6f_ASAP7_75t_SL)
                 303.1   data arrival time
  -25.1   slack (VIOLATED)

The two count outputs feed only the ready compare in the top, whose path had
over 500 ps to spare, so they now have 600 ps outside (slice-p7). A first
back-end run of the register with a lane input hold budget of 0 ps put hold
buffers on most of the 560 register inputs after the clock tree (hold TNS
-6.4 ns at global route, 24,686 cells). With 50 ps of minimum delay kept
outside the partition (slice-r5), global-route repair still put 81 hold
buffers in, several of them on lane inputs, and the routed lane path missed
setup by 13 ps. The lanes now keep 80 ps outside, which the top's lane wires
across a strip and a partition row give.

======== ================================= ========= ======== ======== ======= ============= =======================
run      change                            WNS ps    TNS ns   SLVT     cells   outline um    worst group
======== ================================= ========= ======== ======== ======= ============= =======================
slice-p4 before (0a6443a)                  -54.9     -60.0    11.7%    19,406  93.312 x 99.9 lanes
slice-p5 lane register, FIFO 13 entries    +3.6      0        0.0%     19,774  95.904 x 102.6 lanes +3.6
slice-p6 register as last 4 FIFO places   -25.1     -0.08    0.9%     17,226  91.584 x 98.28 count outputs
slice-p7 count outputs 600 ps outside     +0.1      0        0.1%     17,136  91.584 x 98.28 lanes +0.1
======== ================================= ========= ======== ======== ======= ============= =======================

South row in R0
---------------

With the register in place the top placed with +51.9 ps on the lanes, but
global route (top-g3, south row still mirrored) took the lane wires to the
south row down the east strip and along the south strip on M2. Repair at
global route, tried on a copy of that database, left -122.6 ps::

   14.1  514.1 v trv_data[479] (in)
   28.7  542.9 v input509/Y (BUFx6f_ASAP7_75t_SL)
  332.2  875.1 v place12396/Y (BUFx16f_ASAP7_75t_SL)
   40.5  915.6 v rebuffer14499/Y (BUFx16f_ASAP7_75t_SL)
  248.4 1164.0 v u_slice2/lane_data[479] (hrm_slice)
 -122.6   slack (VIOLATED)

The net ran about 170 um on M2 from a buffer at x = 223 um to the pin at
x = 56 um. We first stood the south row in R0, so that its pins faced the
row channel and a lane bit crossed the north row only (top-p4). The south
row's records then left in the row channel, the placer pulled the record
writer between the rows, and global route overflowed 11,472 times, over the
north row and in the row channel. Holding the writer in the south strip did
not help: moved there after placement it crowded the ends of the strip
(35,247, top-g5), and held by a region (top-p6) it still overflowed 19,732
times. With the region, the first legalization took over 20 minutes, and one
such run (top-p7) was stopped. We went back to the mirrored south row.

The cause in top-g3 was the buffering, not the row. The south row's pins lie
straight below the north row's, but the script that puts repeaters in the
row channel gave each net one repeater at the mean x of its far loads, so a
lane bit turned in the channel to reach pins 96 um apart, and the resizer
added its own buffers in the strips. Each far partition pin now gets its own
repeater straight above it (1,111 repeaters), and the lane wire runs on M7
without a turn (top-p8).

======== =============================== ========= ========= ======== ======== ======== ==========
run      change                          WNS ps    lanes ps  prune    writer   overflow GR WNS ps
======== =============================== ========= ========= ======== ======== ======== ==========
top-p2   before (73a8d0e)                -167.3    -167.3    -3.8     +145.5   1,050    -206
top-p3   lane register, south row MX     -2.1      -1.6      +10.7    +143.6   1,280    -158.9
top-p4   south row R0                    -99.1     +51.9     +2.3     +48.6    11,472   -235.7
top-p5   writer moved into the strip     -17.2     +51.2     -1.1     +71.9    35,247   -208.1
top-p6   writer held by a region         -0.95     +46.6     +3.7     +13.4    19,732   -224.7
top-p8   MX, a repeater for each pin     -4.3      -1.1      +0.1     +48.6    3,656    -202.9
======== =============================== ========= ========= ======== ======== ======== ==========

The overflow and GR slack columns come from the global-route stage that
follows each placement (top-g2 to top-g8), which is a congestion probe
without repair. The repair at global route on a copy of top-g3 is run
top-g3r. top-p8 has 27,901 cells, 1.9% of them SLVT, against 31.5% in
top-p2, because the top is now synthesized without SLVT as the partition is.

Both levels are placed within 5% of the period at SS (slice-p7 +0.1 ps,
top-p8 -4.3 ps). In top-g8 the overflow sits in the north strip and at the
mouth of the column channel (2,036 of 3,656 in the strip), on the horizontal
layers. Global route is not clean yet.

Not checked here: hold at the top, the clock tree, routing and sign-off of
the top; the routed partition with the lane register is run slice-r5.
