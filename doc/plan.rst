Plan of the hit-record merger
=============================

Each shader core of the GPU has one hit-record merger, placed between its
traversal unit to the north and its vector register file to the south. The
traversal unit returns triangle and box results out of order on four 144-bit
lanes. The merger keeps the closest hit of each of 1,024 rays in flight,
answers each box result with a prune bit, and writes a four-register hit or
miss record when a ray is done. It is built in ASAP7 for 900 MHz. All targets
are met at SS, 0.63 V and 100 C with 5% OCV, and hold timing also at FF.

What is seen at the ports and registers is specified in *Interface of
hrm_top*, and its tables are not repeated here. Figures in this plan that have
not been measured yet are marked as planned.

Levels and names
----------------

We harden two levels. The names below are used as written in RTL, SDC and
sign-off configurations.

========= ============= ============================== ============= ======
level     module        instances                      planned cells macros
========= ============= ============================== ============= ======
partition ``hrm_slice`` ``u_slice0`` .. ``u_slice3``   17,397 each   3 each
top       ``hrm_top``   one                            24,770        4
========= ============= ============================== ============= ======

- The four slices are one module, instantiated with no parameter override.
  They are identical and do not know their index. Ray bits [1:0] select the
  slice and bits [9:2] the slot, so each slice owns 256 slots.
- Modes, in this order: ``func``, ``shift``, ``capture``, ``mbist``. ``func``
  is the main mode.
- Top clocks are created on the input ports of the same name: ``core_clk``
  (1.111 ns), ``axi_clk`` (2.222 ns) and ``scan_clk0`` .. ``scan_clk3``
  (5.0 ns).
- The partition clock port is ``clk``. The partition SDC names its clock
  ``core_clk`` in ``func`` and ``mbist`` and ``scan_clk`` in ``shift`` and
  ``capture``.
- Sizes, message fields and the register map are in the package ``hrm_pkg``.
- Sign-off configurations are ``signoff/hrm_slice.toml`` and
  ``signoff/hrm_top.toml``, each including the locked limits of its level.

The input FIFO depth (``FIFO_DEPTH``) moves the size most. An entry holds
about 140 bits with a four-way write mux, roughly 450 cells, so the accepted
range of 8 to 13 entries spans about 2,250 cells a partition. The plan used
12. The depth is set once from the cell count of the first synthesis, to the
value in that range that comes nearest 21,000 cells a partition. Peak rate is
the same at any depth, and only burst absorption changes. The first synthesis gave
18,702 cells at 12 entries and 19,462 at 13, about 640 cells an entry, so we
use 13, the nearest accepted depth (run record *FIFO depth from the first
synthesis*).

Cell counts
~~~~~~~~~~~

From RTL freeze on, the planned cell counts are the synthesized sizes at
``FIFO_DEPTH`` 13, the top of the accepted range: 17,397 cells a partition
(run slice-p7) and 24,770 cells of the top's own logic (run top-s4). The
specification estimated 21,000 and 18,000. The design is neither padded to
reach an estimate nor cut to stay under one. We counted the flops of each unit
in the synthesized netlists to see where the difference comes from.

======================================== ======
partition unit                           flops
======================================== ======
input FIFO, 9 entries of 138 bits        1,273
lane register, the last 4 FIFO places    564
slot flags                               768
drain buffer                             548
pipeline and issue                       565
box queue                                203
BIST engines and results                 57
total                                    3,978
======================================== ======

The partition holds about the flops that the floorplan estimate counts
(3,900, see Partition under Floorplan). It is smaller because the logic
between the flops is lighter than estimated: 13,419 other cells, or 3.4 a
flop, where the estimate has 17,100. Four of the 13 FIFO places are the lane
register, in which each lane has its own place and no four-way write mux.
The first synthesis, with 13 FIFO entries behind write muxes and no lane
register, gave 19,462 cells. A deeper FIFO cannot close the gap either: at
about 640 cells an entry, 21,000 cells would take about 19 places.

================================================== ====== ======
top unit                                           cells  flops
================================================== ====== ======
launch, with the 1,024-bit active array            8,147  1,116
warp counts (64 of 11 bits), last and pending bits 7,927  839
record writer and its two write ports              5,416  844
register file                                      1,327  178
BIST control and the four bank engines             881    92
destination bank wrappers (BIST input mux)         372    0
prune registers                                    250    72
AXI4-Lite front end                                243    53
lane ready                                         154    1
clock gates and muxes, reset synchronizers         53     4
total                                              24,770 3,199
================================================== ====== ======

The top is larger because two of its arrays have a bit for every ray or a
counter for every warp, each with its own update logic. The active array is
set at launch, cleared from either write port and read at every launch. The
64 warp counts each take one increment and two decrements a cycle. The
active array was added by review R4 and the second decrement by review R7,
both after the estimate was made. These two units alone hold 16,074 cells.

Both counts are of synthesized cells. Clock trees, repeaters and hold
buffers come on top of them after placement (20,931 cells in the routed
partition, run slice-s12, and 37,024 in the top, run top-r5).

Data flow
---------

#. A lane word holds a type, a 10-bit ray ID, an FP32 distance and a 96-bit
   body. On a replace the slice stores the finished hit record (distance,
   FP16 barycentrics, kind, geometry and primitive, and the ray's instance)
   as the 128-bit payload word, so a ray done only selects it or the miss
   record. The FP16 conversion runs in stage R, away from the macro read.
#. The north strip buffers each lane at its pins and spreads it to all four
   slices, with one valid per slice. A slice takes the words it is given into
   a lane register at the accepting edge and writes them into its queues at
   the next edge. The top has no lane register, and every lane input of a
   slice ends at a flop.
#. Triangle hits, instance messages, ray dones and unknown types go into one
   input FIFO of ``FIFO_DEPTH`` places, which takes up to four writes and one
   read a cycle. Its last four places are the lane register, so the FIFO
   itself has ``FIFO_DEPTH`` - 4 entries, and FIFO-bound words leave the
   register only at an edge where all of them fit. Box results go into a box queue of four, which is issued
   ahead of the FIFO so that an answer does not wait behind queued hits.
#. Each slice issues one message a cycle into its pipeline, and the pipeline
   does not stall. A ray done is issued only when the drain buffer (four
   records) has a slot for it.
#. Box answers leave each slice through a register in the slice and a second
   register in the north strip.
#. Records leave each slice on a valid/ready port. The record writer in the
   south strip looks up the ray's destination and writes the record on the
   half-warp port of the ray's lane.
#. A launch arrives from the west. It is checked against a 1,024-bit active
   array in the top. Only a free ray writes its destination bank, counts its
   warp and sets the slot's flags in its slice over a side-band. The top's
   active bit clears when the writer has finished the record. Launches take
   no pipeline slot.

Partition interface
-------------------

These ports are fixed for ``hrm_slice``.

================ ===== ===== ==========================================================
port             dir   width use
================ ===== ===== ==========================================================
clk              in    1     partition clock from a top clock mux
rst_n            in    1     synchronized core reset from the top, used synchronously
scan_en          in    1     clock-gate test enable, and shift enable in the chains
scan_in          in    8     chain inputs, read by nothing in RTL
scan_out         out   8     chain outputs, tied low in RTL
lane_valid       in    4     lane ``l`` holds a word for this slice, taken at this edge
lane_box         in    4     the word on lane ``l`` is a box result (decoded in the top)
lane_data        in    576   the four lane words, lane ``l`` in ``[144*l+143:144*l]``
fifo_count       out   4     FIFO-bound words held after the last edge, lane register included
box_count        out   3     boxes held after the last edge, lane register included
prune_valid      out   1     box answer of the C stage
prune_slot       out   8     slot of the answered box
prune_tag        out   8     tag of the answered box
prune_skip       out   1     the box can be skipped
launch_valid     in    1     launch side-band: set active, clear hit and instance-set
launch_slot      in    8     slot of the launch
rec_valid        out   1     drain buffer head holds a record
rec_ready        in    1     the writer takes the record
rec_slot         out   8     slot of the record
rec_data         out   128   field 0 in ``[31:0]`` up to field 3 in ``[127:96]``
prune_en         in    1     ``CTRL.prune_en``, registered in the top
err_inactive     out   1     one-cycle pulse for each message to an inactive slot
err_unknown      out   1     one-cycle pulse for each dropped word of unknown type
mbist_start      in    1     level, the slice's three BIST engines run while it is high
mbist_done       out   1     all three engines have finished, held while started
mbist_fail       out   3     failing engine: [0] closest, [1] instance, [2] payload
================ ===== ===== ==========================================================

- Every output is driven straight from a flop, with two exceptions.
  ``scan_out`` leaves a lockup latch, buffered, once chains are stitched.
  ``fifo_count`` and ``box_count`` add the queue counts to the words in the
  lane register after the flops, and have their own budget (see Timing
  budgets that need care).
- Lane words are taken into the lane register at the edge that takes them,
  so the path from the pin is the pin buffer and the flop. The queue write
  mux is fed from the lane register and selected from registered state.
  While FIFO-bound words wait in the register, a clock gate holds its data
  flops. Its enable comes from registered state, so only the valid and box
  flag flops carry a mux on the pin path.
- The launch side-band is sent from a top register and applied at the next
  edge. No result for that slot can arrive in the same cycle, because the
  traversal unit sends none before the eighth edge after the launch is taken.
- ``rst_n`` is used synchronously, because ASAP7 has no scan flop with an
  asynchronous reset.

Slice pipeline
--------------

A message issued in cycle ``t`` passes five stages. Cycle ``t`` lies between
edge ``t`` and edge ``t+1``.

===== ===== ================================================================
stage cycle work
===== ===== ================================================================
I     t     pick the oldest box (box queue, else lane register), else the
            FIFO head, present the closest-array read address (slot / 2),
            read (triangle hit) or write (instance message) the instance
            array
R     t+1   take the ray's half of the read word, flag a NaN and clamp the
            sign, match the replaces in W and W+1, register all of it
C     t+2   use +inf while hit is clear, forward the replace in W, compare,
            then register the replace decision, the prune answer and the
            error pulses
W     t+3   write the closest and payload arrays on replace (closest
            masked), read the payload for a ray done
D     t+4   take the hit record from the payload read data, or the miss
            record, into the drain buffer
===== ===== ================================================================

The queues hold the raw distance. Stage R flags a NaN on the raw word, for
either sign, and only then clears a set sign bit to +0.0. The flag travels
with the message, so 0xFFC00000 stays a NaN. Doing this after issue keeps the
queue write path short.

Forwarding depth
~~~~~~~~~~~~~~~~

The closest array is a register file that returns old data when a read and a
write to the same address meet at one edge. Take a message A issued in cycle
0 that replaces, and a later message B for the same slot issued in cycle
``k``. A presents its write in W (cycle 3), so the array holds it from edge 4.
B reads at edge ``k+1``.

=== ============ ============================= ======================
k   B reads at   B sees A in the array         A's stage when B is in C
=== ============ ============================= ======================
1   edge 2       no                            W
2   edge 3       no                            W+1
3   edge 4       no, old data at the same edge W+2
4   edge 5       yes                           gone
=== ============ ============================= ======================

Forwarding from W, W+1 and W+2 is therefore necessary and enough. The two
older updates are matched one cycle early, in R, against the messages then in
W and W+1, and the result is registered with the read data. Only the update in
W is applied in C, inside the loop. One history register behind W, holding
slot, distance and replace bit, is therefore enough. Because a replace only
ever lowers the distance, the newest replacing update of the same slot wins
and older ones are ignored.

The instance array needs no forwarding. An instance message writes it in I,
and a hit issued one cycle later reads it at the next edge and sees the new
value. The payload array is written on replace and read by a ray done, both in
W. Its single port thus sees at most one request a cycle, and a ray done
issued right after a hit reads at the edge after that hit's write.

Compare-replace loop
~~~~~~~~~~~~~~~~~~~~

The message in W decided its replace at the edge that ended its C, and the
message in C needs that decision in the same cycle. We compare the new
distance in parallel against the W distance and against the value that R
prepared from the array, W+1 and W+2. The W replace bit, with a slot match,
selects between the two results.
The loop from the replace register back to itself is then a 2:1 mux plus the
gates that add the active, hit, type and NaN terms. The 32-bit compare starts
from registers. The prune answer uses the same two compares with the opposite
sense.

Distances compare as unsigned 32-bit integers. A hit replaces only when
strictly closer, and a box is pruned only when its entry is strictly beyond
the closest hit. Lanes taken at one edge enter the FIFO in lane order, which
fixes the winner between equal hits.

Slot flags
~~~~~~~~~~

Each slot has three flops: active, hit and instance-set (768 flops a slice).
A launch sets active and clears the other two. A replace sets hit, and an
instance message sets instance-set, both at the end of the stage that decides
them, so the next message of the slot sees them without forwarding. A ray done
clears active at the end of C.

The arrays need no initialization after reset, BIST or scan. While hit is
clear, C compares against +inf and a ray done builds a miss record without
reading the payload. While instance-set is clear, a hit records instance 0
in place of the array value. Since a launch clears both flags, no stale word
from before the launch is ever used. The flags themselves are cleared by the
core reset.

Queues and ready
----------------

``trv_ready`` is one flop in the north strip. In the cycle before edge ``e``
it is computed for edge ``e+1`` from:

- each slice's ``fifo_count`` and ``box_count``, the words and boxes that it
  holds after edge ``e-1`` in its queues and its lane register
- the words that edge ``e`` takes, from ``trv_valid`` and the type and ray
  bits at the input ports
- the box that each slice issues in this cycle (one whenever the box queue or
  the lane register holds a box).

This gives the occupancy after edge ``e``, except that the FIFO's issue is not
subtracted, because whether the FIFO head leaves depends on the drain buffer
inside the slice. Ready is high when each FIFO keeps at least four free
places of ``FIFO_DEPTH`` (lane register included) and each box queue holds
at most one box.

- Four free FIFO places are needed because all four lanes can carry words
  for one slice at one edge. The projected count leaves out the FIFO's issue,
  and the FIFO cannot overflow.
- When ready is high for edge ``e+1``, the words held after edge ``e-1`` and
  those taken at edge ``e`` number at most ``FIFO_DEPTH`` - 4, so the words in
  the lane register fit into the FIFO's own entries at edge ``e+1``, as the
  register takes new words. Words wait in the register only before an edge at
  which ready is low, so no word is overwritten.
- A box queue that holds at most one box after edge ``e`` issues it in the
  next cycle, so that box leaves at edge ``e+1``. That edge brings at most four
  boxes to one slice. A queue of four entries is therefore enough, and a box
  has at most three boxes ahead of it.
- With one word to each slice every cycle, each slice takes one word and
  issues one message a cycle. A box leaves in the cycle after it is taken,
  and any other word in the cycle after that, so after each edge a slice
  holds at most the word just taken and the one before it. The projected FIFO
  count is then at most three and the box count at most one, and ready stays
  high for any depth of eight or more. A depth under eight would deadlock,
  because four waiting words must fit into the FIFO's own entries at once,
  and the RTL stops elaboration below it. The block then takes four results a
  cycle.
- A burst of four words a cycle to one slice is taken for three cycles at a
  depth of 12, and for two at depths of 8 to 11, before ready falls.

Ready also falls while ``mbist_en`` is high and while the core domain is in
reset. To keep the port-to-flop path short, the top first turns each slice's
registered counts into the number of FIFO words and boxes that the slice may
still take. The input ports then feed only a count of up to four words a
slice, a small compare and an AND over the slices.

Prune latency
~~~~~~~~~~~~~

====== ===============================================================
edge   box with no box ahead of it
====== ===============================================================
0      taken into the slice's lane register
1      closest-array address sampled (end of I), the box issued from the lane
       register because the box queue is empty
2      read data registered (end of R)
3      answer in the slice's C-stage register (``prune_valid``)
4      answer in the north-strip prune register
5      sampled by the traversal unit
====== ===============================================================

Each box ahead of it delays a box by one issue cycle. With at most three
ahead, the answer is sampled at edge 8 at the latest, which is the bound in
*Interface of hrm_top*. Answers of one slice leave in the order their boxes
were taken.

Drain buffer
~~~~~~~~~~~~

The drain buffer holds four records. A ray done is issued only when a slot is
free that is not already promised to a ray done in I to D. Four writes a
record and two write ports drain up to 0.5 records a cycle. The sustained
workload sends one ray done in sixteen words, which from four slices is 0.25
records or one register write a cycle, so even a single write port keeps up.

Memories
--------

There are 16 macros. Each sits behind a wrapper that holds its BIST input mux,
and each has a March C- engine of its own (``hrm_mbist_march``).

.. list-table::
   :header-rows: 1

   * - array
     - macro
     - wrapper
     - count
     - ports
     - use
   * - closest distance
     - ``fakeregfile_128x64``
     - ``hrm_ram_128x64m``
     - 4
     - 1R, 1W, bit mask
     - two rays a word, read at each issue, masked write on replace
   * - current instance
     - ``fakeram7_256x32``
     - ``hrm_ram_256x32``
     - 4
     - 1RW
     - written by instance messages, read by triangle hits
   * - candidate payload
     - ``fakeram_256x128``
     - ``hrm_ram_256x128``
     - 4
     - 1RW
     - written on replace, read by ray done
   * - destination
     - ``fakeram7_256x32``
     - ``hrm_ram_256x32``
     - 4
     - 1RW
     - one bank per slice in the top, written at launch, read by the writer

The kit ships no usable simulation models for these macros, so we write our
own, named exactly as the kit macros and with their LEF pin names. Read data
appears one cycle after the address edge. The models have this
read-during-write behaviour:

- 1RW macro: a write leaves ``rd_out`` unchanged, and a cycle with
  ``ce_in`` low leaves it unchanged too.
- Register file: a read at the same edge as a write to the same address
  returns the old data, and a cycle with ``ren_in`` low leaves
  ``rdata_out`` unchanged. The write takes only bits whose mask bit is set.
- Contents are not initialized.

The macros' Liberty is typical only, and their delays get a 10% derate at
both corners. The kit gives 218 ps from clock to read data, or 240 ps with the
derate. Timing and power figures that rest on these views are estimates.

The destination bank is single-ported. When the writer reads the bank that a
held launch needs, the writer goes first and the launch waits one cycle.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``axi_clk`` is ``core_clk`` divided by two outside the block, with its rising
edges on every other ``core_clk`` rising edge. Paths between the two are
timed as synchronous, with no synchronizer. The AXI4-Lite front end runs on
``axi_clk`` and the register file on ``core_clk``.

The top places one clock mux (``hrm_clock_mux``) in front of each partition's
``clk``. It passes ``core_clk`` while ``test_mode`` is 0, and ``scan_clkN``
for ``u_sliceN`` while it is 1. The top's ``core_clk`` flops have a mux to
``scan_clk0``, and its ``axi_clk`` flops have a separate mux to ``scan_clk0``.

All six muxes are placed together where the row and column channels cross,
and every buffer that balances the trees comes after them. The functional
clocks then reach the six muxes together, and so do the scan clocks, which
keeps the balance of the functional mode in shift and capture. From the
muxes, buffered trunks run to each partition's ``clk`` pin, to the registers
of each strip, to the clock gates of each strip and to the ``axi_clk``
registers, and the tree builder works only below the trunk ends and the
clock gates. Each branch is delayed once, in front of its trunk end buffer
or its clock gate, to meet the latest branch. A partition branch counts
the partition tree from the partition's timing view (the midpoint of its
shortest and longest clock path).

============ =========== =================== ============================ ============================
mode         test_mode   scan_en             partition clocks             top clocks
============ =========== =================== ============================ ============================
``func``     0           0                   ``core_clk``                 ``core_clk``, ``axi_clk``
``shift``    1           1                   ``scan_clkN``, staggered     ``scan_clk0``
``capture``  1           timed as data       ``scan_clkN``, together      ``scan_clk0``
``mbist``    0           0                   ``core_clk``                 ``core_clk``, ``axi_clk``
============ =========== =================== ============================ ============================

Clock gates use the wrapper ``hrm_clock_gate`` (ICGx1) on FIFO entries,
pipeline registers and other enabled banks. Their test enable is ``scan_en``,
so they are open in shift. Each gate enable includes the reset term, which
lets a gated bank see its synchronous reset.

A gate whose enable arrives late serves one register word of at most 32
flops, so that it can be placed among its registers and its clock pin sees
little tree after it. This applies to the writer's output registers, whose
enable comes from ``rbw_ready``. Each write port has four gates: the value
word (32 flops), the lane mask (16), the warp and register number (14), and
the ray and last flag that feed the finish register (11).

Resets
~~~~~~

``core_rst_n`` and ``axi_rst_n`` each pass through a two-flop synchronizer
(``hrm_reset_sync``, stages ``meta_n`` and ``sync_n``). It synchronizes
assertion as well as release, so the domain's logic and the gating of its
ports change at the same edge. Both synchronizers run on ``axi_clk``, whose
edges are also ``core_clk`` edges, because the core reset also gates the AXI
readies (see Timing budgets). Functional flops use the synchronized reset
synchronously. The slices take the top's synchronized core reset on
``rst_n``. In test modes ``test_mode`` bypasses each synchronizer, so the
tester drives reset directly.

The reset tree of the core domain spans the whole top and the partitions,
so the port gating does not hang on it. Each synchronizer ends in a third
stage of several flops, all loaded from ``sync_n`` at the same edge.
``tree_n`` drives the reset buffer tree, and each port group takes its own
copy, which is placed among the gates it feeds:

================================== ===========================================
copy                               gates
================================== ===========================================
``u_core_reset_sync/g_port[0]``    ``trv_ready`` and the lane words to the slices
``u_core_reset_sync/g_port[1]``    ``prune_valid``
``u_core_reset_sync/g_port[2]``    ``launch_ready``, ``launch_done_valid``
``u_core_reset_sync/g_port[3]``    ``rbw_valid``
``u_core_reset_sync/g_port[4]``    ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
``u_axi_reset_sync/g_port[0]``     the same readies, ``s_axi_bvalid``, ``s_axi_rvalid``
================================== ===========================================

``meta_n`` feeds ``sync_n`` and nothing else. If it fed the copies as well,
over wires of different delay, a late-resolving first stage could settle one
way in a copy and the other way in ``sync_n``, and a port would then open a
cycle before the logic behind it leaves reset. Every third-stage flop loads
from the resolved ``sync_n``, so all of them switch at one edge. The extra
stage delays entry into reset and release by one ``axi_clk`` period.
``tree_n`` and the copies carry a keep attribute, because synthesis would
otherwise merge them into one flop. The scan stage keeps every chain from
ending on ``meta_n`` (``SCAN_AVOID_END``).

A reset of the ``axi_clk`` domain alone clears only the AXI front end. The
outcome of each reset, and what the ports do during it, is specified in the
section Resets of *Interface of hrm_top*.

Shift
~~~~~

``scan_clk0`` .. ``scan_clk3`` come from the chip's test controller at 200 MHz,
a quarter period (1.25 ns) apart. Phase 0 clocks the top and ``u_slice0``,
and phase N clocks ``u_sliceN``. There are eight chains, ``scan_in[i]`` to
``scan_out[i]``, and each runs through ``u_slice0``, ``u_slice1``,
``u_slice2``, ``u_slice3`` and then the top's own segment, in that order. The
links from ``scan_in`` into ``u_slice0`` and between the partitions are in the
RTL, so the top's scan stage rewires only the ``scan_out`` ports and the
equivalence checks see the same partition inputs in the RTL and the netlist.
Segments are balanced within a level.

Each segment ends in a lockup latch (DLLx1) clocked by the segment's
clock and open while that clock is low. Taking the launching edge of phase N
as time 0:

========================================================= ========
event                                                     time
========================================================= ========
last flop of the segment launches                         0
first flop of the next segment (phase N+1) clocks         1.25 ns
latch opens on the falling edge and passes the new value  2.50 ns
same flop of phase N+1 clocks again                       6.25 ns
hold margin (2.50 - 1.25)                                 1.25 ns
setup margin (6.25 - 2.50)                                3.75 ns
========================================================= ========

The step from ``u_slice3`` back to the top has the same margins, because
phase 0 follows phase 3 by a quarter period. It adds one shift cycle to the
chain, though. Shift cycles start at the ``scan_clk0`` edge, so the phase 0
edge that takes the bit, 6.25 ns after the launch, opens the cycle after
next. Seen from a partition's clock,
``scan_in`` of ``u_slice1`` to ``u_slice3`` changes 1.25 ns after its edge,
while ``scan_in`` of ``u_slice0`` comes from the tester, at most 2.0 ns after
``scan_clk0``. ``scan_out`` of every segment changes 2.5 ns after the edge of
its own phase. The tester strobes the top's ``scan_out`` no earlier than
3.0 ns after the ``scan_clk0`` edge, which leaves it the 2.0 ns that the shift
constraints give the tester side. The latches take the phase steps, so hold buffers
are needed only on the short links inside a segment.

Capture
~~~~~~~

In capture the test controller pulses all four scan clocks together, at least
one shift period after the last shift edge. The four ports are separate nets,
so the integration notes allow at most 50 ps of skew between them. The
capture SDC adds those 50 ps to the 8 ps hold uncertainty between different
scan clocks. ``scan_en`` is held by case analysis in ``shift`` (1), ``func``
and ``mbist`` (0), and is timed as data in ``capture``.

Memory BIST
~~~~~~~~~~~

``mbist_en`` is synchronized into the core domain. Its rising edge starts all
16 engines at once, at speed on ``core_clk``: three in each slice through
``mbist_start`` and four for the destination banks in the top. Each engine
runs March C- once (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0)
with solid backgrounds of all zeros and all ones, then holds done and fail
while started. The top gathers ``mbist_done``, ``mbist_fail`` and the failing
macro mask in STATUS.

Floorplan
---------

The four partitions form a 2x2 array. The gaps between them are channels of
at most 10 um that hold only repeaters. All top logic lies in strips outside
the array.

.. code-block:: text

                       north pins: lanes, trv_ready, prune answers
         +---------+--------------------------------------------+-------+
         |         | north strip: lane pin buffers and spread,  |       |
         |         | ready flop, prune registers                |       |
         |  west   +-------------------+----+-------------------+       |
         |  column |   u_slice0 (R0)   | ch |   u_slice1 (R0)   | east  |
         |         +-------------------+----+-------------------+ strip |
         |  dest   |  channel, 10 um at most: repeaters         |       |
         |  banks, +-------------------+----+-------------------+ test  |
         |  launch,|   u_slice2 (MX)   | ch |   u_slice3 (MX)   | pins  |
         |  AXI    +-------------------+----+-------------------+       |
         |         | south strip: record writer, rbw fan-out    |       |
         +---------+--------------------------------------------+-------+
                       south pins: register-bank writes

Partition
~~~~~~~~~

All signal pins of a partition are on one edge. The north row faces the north
strip with that edge, and the south row is mirrored about x so that the same
edge faces the south strip. Each pin of a south-row partition then lies
straight below the same pin of the north-row partition above it, so a lane
bit drops on M7 over both rows without a turn. The partition is an even
number of rows high, so mirrored copies keep their rails. A floorplan with the
south row in R0, facing the row channel, was tried and dropped (review P1).
There are 783 pins. On every other M5 track (0.096 um) they take 75.2 um of the north
edge.

The size follows from the planned cell count at 56% utilization. We take
utilization as cell and macro area over core area, with flops counted at the
area of their scan version.

============================ ===================================== ============
item                         basis                                 planned
============================ ===================================== ============
scan flops                   about 3,900 at 0.365 um² (SDFHx1)     1,420 um²
other cells                  about 17,100 at 0.08 um² on average   1,370 um²
payload macro                16.72 x 84.0 um                       1,404 um²
instance macro               8.36 x 42.0 um                        351 um²
closest macro                8.36 x 33.6 um                        281 um²
total                                                              4,830 um²
core at 56%                                                        8,620 um²
height                       356 rows of 0.27 um                   96.12 um
width                                                              about 90 um
============================ ===================================== ============

The flop count comes from the FIFO (12 x 138), box queue (4 x 48), slot flags
(768), drain buffer (4 x 136), pipeline and forwarding registers (about 600)
and BIST engines and counters (about 150). The first synthesis at 13 entries
gave 19,403 cells (93.312 x 99.9 um). With the lane register as the last four
FIFO places (4 x 139 flops, and 9 FIFO entries), synthesis gives 17,397 cells
and 3,978 flops, and the outline becomes 91.584 x 98.28 um (364 rows, an even
count), 55.8% utilized at the floorplan with flops counted at their scan
area (run slice-p7).

Inside the partition the macros stand on the edge away from the pins, the
payload array on one side and the instance and closest arrays stacked on the
other, each with its pin edge facing the logic. The queues and the pipeline
fill the band under the pins.

Top
~~~

- North strip: lane pin buffers and their spread, the ready flop and the
  prune registers. A lane bit runs across the strip to the pins of
  ``u_slice0`` and ``u_slice1``, and from each drops on M7 over both rows to
  the matching pin of ``u_slice2`` or ``u_slice3``, with one repeater in the
  row channel straight above that pin. The repeater is driven straight from
  the north strip; a feed buffer at the strip edge in the same column was
  tried and dropped, since the feed and repeater nets overflowed the row
  channel (run top-g13).
- Row channel: only repeaters, one for each partition pin that a net reaches
  across the channel. Nets in the west column and east strip cross no
  partition and have none.
- Partition edges: the top closes M1 to M6 over each partition outline,
  because the partition views leave about 0.4 um free inside their edges
  and the first top route shorted M6 wires to the partition straps there
  (run top-r2). A band 0.3 um beyond the edges was closed as well in run
  top-r4 and took tracks from the column channel, so it was dropped.
- South strip: the record writer and the fan-out to the register-bank pins,
  with the warp counts at its west end.
- West column: the four destination banks stacked with their pins facing
  east, the launch logic with its active array, the AXI front end, reset
  synchronizers and BIST control. The register file sits in the north-west
  corner.
- The launch pins lie on the west edge beside the south row and the AXI4-Lite
  pins beside the north row. The active array is cleared by the writer in
  the south strip, and with the launch pins beside the north row it spread
  along the north strip and crowded the lane spread there (record
  ``top_congestion.rst``).
- East strip: test port buffers.

The die outline follows from the partitions, the channels and the strips.
Each strip was sized from the global-route overflow of the first top runs.

============== ========= ===========================================================
item           size, um  basis
============== ========= ===========================================================
partition      91.584    x 98.28, from the partition outline
west column    25.92     a bank (8.36) with its keep-out, and the west logic
column channel 4.32      nothing crosses it
row channel    9.72      channel repeaters only, under the 10 um limit
north strip    27.0      at 21.6 um, 1,093 nets crossed its centre on 1,346 tracks
south strip    27.0      at 21.6 um, 4,511 horizontal overflow
east strip     8.64      at 5.4 um, 921 vertical overflow from the record registers
core margin    1.08      each side
============== ========= ===========================================================

The core is 222.048 x 260.28 um and the die 224.208 x 262.44 um
(58,841 um²), which is the outline of the block. The north strip came out higher than the 16 to 20 um of the
first estimate, because 832 to 971 nets cross its centre instead of about 776.

================ ============================================== =====
edge             ports                                          pins
================ ============================================== =====
north            traversal lanes, ``trv_ready``, prune answers  664
south            register-bank writes                           1,088
west             launch, AXI4-Lite, clocks, resets              159
east             scan, test mode, memory BIST                   25
================ ============================================== =====

Wiring over the array
~~~~~~~~~~~~~~~~~~~~~

Partitions route M1 to M6, so top wires cross them only on M7, which runs
vertically. Over each column of the array about 750 wires cross both rows:

- 584 lane wires to the south-row slice (576 data, 4 valid, 4 box flags)
- 138 record wires between the north-row slice and the south strip
- 25 prune answer and occupancy wires from the south-row slice.

That is about 1,500 wires for the array against about 2,800 M7 tracks of
0.064 um over the two columns, before the M7 power straps. The straps over the
array must leave room for them, and global route checks the result.

The north strip's height is set by the 576 lane bits and about 200 other
wires that cross its centre. On M2, M4 and M6 (about 64 horizontal tracks per
um) they fill about 12 um, so we plan a strip of 16 to 20 um and check it at
global route.

Layers and supply
~~~~~~~~~~~~~~~~~

Partitions route M1 to M6 with their supply pins on M6. The top routes
signals up to M7 and carries power on M7 straps, M8 and M9. The bumps of each
rail sit on a 50 um pitch and feed M9. In x the VDD bumps start 12.5 um and
the VSS bumps 37.5 um from the die origin, so that no edge lies more than
37.5 um from a bump of either rail. In y they start at 25 and 50 um.

Power and IR budget
-------------------

Static drop scales with current, so 3% at 1.25 times the workload power is
2.4% at the workload power that sign-off measures. The two levels' drops add,
so we share the 2.4% between them.

================================ ============ ===========
level                            share        at 0.63 V
================================ ============ ===========
top, bumps to partition pins     1.8%         11.3 mV
partition, its pins to its cells 0.6%         3.8 mV
================================ ============ ===========

The budget applies to VDD and VSS at SS, under two workloads, each run as
a separate sign-off variant:

- the sustained workload of four results a cycle (``+test=workload``)
- a random-fill shift, with random data shifted through all flops and all
  clock gates open. Its activity comes from a shift simulation, not from an
  assumed fraction of functional power.

SRAM power uses the project's estimates: 2.0 mW for a 256x128 macro and 0.8
mW for each smaller one while active, and a tenth of that while idle. With
all 16 active that is 17.6 mW (4 x 2.0 + 12 x 0.8). IR and power figures
that rest on these estimates are marked as estimates.

Timing budgets that need care
-----------------------------

Every output port is driven from a flop. With the stated port delays, a path
from an input port through logic to an output port would have at most 188 ps
(``rbw_ready`` to ``rbw_valid``), and none is planned.

Partition ports are budgeted against the top in ``func`` as follows (planned).
Flat timing checks the sum.

============================================= =================== ==================
partition ports                               delay outside       left in the slice
============================================= =================== ==================
``lane_valid``, ``lane_box``, ``lane_data``   950 ps              128 ps
inputs from top flops                         400 ps              678 ps
``fifo_count``, ``box_count``                 600 ps              478 ps
other outputs                                 800 ps              278 ps
============================================= =================== ==================

Each figure in the last column is 1,111 ps less the outside delay and the
33 ps setup uncertainty. The held counts add the lane register's words after
the flops, and in the top they feed only the compare in front of the ready
flop. For hold, the lane inputs keep 80 ps of minimum delay outside the
slice. The top's lane wires cross a strip and often a partition row, and the
top's hold repair sees the requirement through the slice views.

In ``shift`` the top captures on ``scan_clk0`` 1,250 ps after ``u_slice3``
launches on ``scan_clk3``. Outputs from the slice keep 450 ps of this, except
the held counts, which keep 600 ps. The top then has 650 ps for the compare in
front of the ready flop, against 600 ps in ``func``. A first split of 450 ps
for every output left the counts 31.7 ps short in the slice (run slice-s4).

- Compare-replace loop. From the C registers, the +inf select, the 32-bit
  compares and the 2:1 select by the W decision fit in 1,078 ps less setup
  and OCV. We estimate about 500 ps, with SLVT cells held
  to 25% of the cell count.
- Macro read. In R the closest-array data passes the half select and the
  forwarding mux before its register, and in D the payload data feeds only
  the hit or miss select and the drain-buffer write. Both start after the derated
  240 ps from clock to read data.
- Lane inputs. After the 500 ps input delay, 611 ps remain, or 578 ps less
  uncertainty. The top takes 450 ps of this for the pin buffer, the decode of
  each lane's valid and box flag, and up to about 300 um of M7 to a south-row
  slice. By the kit's M7 figures (12.5 Ω/um, 0.147 fF/um) the bare RC of
  300 um is about 80 ps. The slice keeps 128 ps for its pin buffer and the
  lane register. The first split (200 ps in the top and 378 ps for the
  slice's queue write mux) missed at both levels, as recorded in review P1.
- Ready. ``trv_valid`` and the type and ray bits arrive at 500 ps and must
  reach the ready flop in the north strip within the same 578 ps, through the
  short logic described under Queues and ready.
- Writer output. Each port sends about 64 bits along the south strip, and
  each value bit drives 16 of the 512 data pins of its port. The fan-out is
  built next to the pins, in the 633 ps that the 445 ps output delay leaves.
- Core reset to the AXI readies. The readies are gated by the synchronized
  core reset. Launched at a ``core_clk`` edge between two ``axi_clk`` edges,
  it would have 2,222 - 1,111 - 1,220 = -109 ps to reach the port, so that
  path could not meet the AXI output delay. The core synchronizer therefore
  runs on ``axi_clk``: its output changes only at edges that both clocks
  share, reaches the core flops within one ``core_clk`` period, and reaches
  the AXI readies within the 1,002 ps that the output delay leaves.
- Shift and capture hold. The phase steps and the partition scan ports have
  at least 1.25 ns of hold from the lockup latches. The short links inside
  each segment are fixed at FF with hold buffers, which must stay under 10%
  of cell area. In capture, paths between partitions carry 58 ps of hold
  uncertainty (8 ps plus the 50 ps port skew).

Verification
------------

The self-checking testbench of ``hrm_top`` is written from *Interface of
hrm_top*. A reference model follows that specification at the transaction
level and predicts prune answers, record writes, warp completions and register
values. It reproduces the slice issue order (the oldest box first, from the
box queue or the lane register, then the FIFO, lanes in order within a
cycle), because the conservative box answer depends on it. An
assertion checks the latency of every box against edge 8, and handshake
monitors check that no port takes a transfer while its logic is in reset.

Bench runs
~~~~~~~~~~

All runs below are planned.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - stimulus and checks
   * - ``+test=workload``
     - One word per slice per cycle, about half boxes and one ray done in
       sixteen. Prints ``FIGURE results_per_kcycle N`` (4,000 expected),
       asserts that ready stays high under evenly spread traffic, and gives the
       activity for power.
   * - ``+test=random``
     - Random mix of types, lanes, slices and launches, with ``rbw_ready``
       stalls, checked against the model.
   * - ``+test=repeat``
     - Repeat hits on one ray at issue distances of 1 to 4 cycles, and several
       lanes hitting one ray in one cycle, with equal distances among them.
   * - ``+test=boxes``
     - Box bursts, four boxes to one slice at one edge, and boxes behind queued
       hits. Checks the latency and order of all answers.
   * - ``+test=distances``
     - -0.0, +0.0, denormals, +inf and NaN of both signs, for hits and for
       boxes. FP16 rounding, overflow and subnormal results.
   * - ``+test=launch``
     - Launch to an active ray, a refused ``launch_last``, a launch against a
       writer read of the same bank, two warps completing in one cycle, one
       warp finishing on both ports, and launches after the last one.
   * - ``+test=resets``
     - Core reset alone and AXI reset alone, asserted in mid-traffic at each
       ``axi_clk`` phase, and an access in the first cycle after each release.
   * - ``+test=bist``
     - BIST with no ray active, STATUS and the failing-macro mask, then a
       launch and trace of all slots. A forced read-data bit must show the
       failing macro. A core reset during BIST, with ``mbist_en`` falling
       inside it, after which both readies stay high.
   * - ``+test=axi``
     - Register map, SLVERR on unlisted addresses, strobes on CTRL, counter
       clear with an event in the cycle of the clear, and a read after a write.
   * - ``+test=shift``
     - ``test_mode`` 1 with the staggered scan clocks and random ``scan_in``.
       On the final netlist it gives the random-fill shift activity.

Sign-off and project checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level is signed off with ``signoff run`` on its configuration, the slice
first and then the top, with the IR check run once for each workload. CI runs
``signoff run --only lock,design,bench`` and ``--early`` on both levels, and
the flow through global placement of ``hrm_slice``.

Project scripts cover what the command does not:

- a scan shift simulation through all eight chains on the final netlists,
  with the four staggered phases
- a short four-state simulation (Icarus) in which no control output is
  unknown after reset
- flat timing across the hierarchy in all modes at both corners, from each
  level's final netlist and parasitics, because the top is timed with the
  slices' Liberty only
- a check of the placed design and the flow settings against the floorplan
  and scan targets: utilization, keep-outs, pin sides, macro orientation,
  channel widths, chains and routing layers
- the SLVT share (at most 25% of cells) and the hold-buffer area (under 10%
  of cell area).
