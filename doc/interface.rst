Interface of hrm_top
====================

The hit-record merger keeps the closest hit of each of 1,024 rays in flight.
The traversal unit sends triangle hits, box results, instance messages and
ray-done messages on four lanes. Each box result is answered with a prune bit,
and each ray done becomes a four-register record that is written to the vector
register file. This document states what is seen at the ports and registers of
``hrm_top``, fully enough to verify the block from. Sizes are in ``hrm_pkg``.

All ports are synchronous to ``core_clk`` except the AXI4-Lite port, which is
synchronous to ``axi_clk``, and the test ports. A transfer on a valid/ready
port takes place at a rising edge at which both are high.

Ports
-----

Traversal lanes (north)
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== =======================================================
port           dir   width  meaning
============== ===== ====== =======================================================
trv_valid      in    4      lane ``l`` holds a word
trv_ready      out   4      the block takes a word on every lane; all four are equal
trv_data       in    576    lane ``l`` in bits ``[144*l+143 : 144*l]``
============== ===== ====== =======================================================

A lane word has these fields. Bits not listed are ignored.

======== ======= ===================================================================
bits     field   meaning
======== ======= ===================================================================
[2:0]    type    0 triangle hit, 1 box result, 2 instance, 3 ray done, 4 to 7 unknown
[12:3]   ray     ray ID; bits [1:0] select the slice and bits [9:2] the slot
[44:13]  dist    FP32: hit distance of a triangle hit, entry distance of a box
[140:45] body    depends on the type, below
======== ======= ===================================================================

========== ======== =============================================================
type       body     meaning
========== ======== =============================================================
triangle   [31:0]   barycentric u, FP32
triangle   [63:32]  barycentric v, FP32
triangle   [83:64]  primitive index
triangle   [91:84]  geometry index
triangle   [95:92]  hit kind
box        [7:0]    tag, returned with the answer
instance   [31:0]   instance index of the ray's current instance
ray done   none
========== ======== =============================================================

Prune answers (north)
~~~~~~~~~~~~~~~~~~~~~

One answer port for each slice ``s``, without a ready. The traversal unit
must take an answer in the cycle in which it is valid.

============ ===== ====== ========================================================
port         dir   width  meaning
============ ===== ====== ========================================================
prune_valid  out   4      slice ``s`` answers a box in this cycle
prune_ray    out   40     ray ID of the box, bits ``[10*s+9 : 10*s]``
prune_tag    out   32     tag of the box, bits ``[8*s+7 : 8*s]``
prune_skip   out   4      1: the box lies beyond the closest hit and can be skipped
============ ===== ====== ========================================================

Outside a core reset, while ``prune_valid[s]`` is low, the fields of slice
``s`` in ``prune_ray``, ``prune_tag`` and ``prune_skip`` hold the values of
that slice's last answer. From the edge at which the core domain enters reset
until it leaves reset they are undefined, because an answer loaded at the
entry edge shows for one cycle with ``prune_valid[s]`` already low. After the
reset and until the slice's first answer, they read ray ``s`` (slot 0), tag 0
and skip 0.

Register-bank writes (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two write ports. Port 0 serves lanes 0 to 15 of a warp, port 1 lanes 16 to 31.

=========== ===== ====== =====================================================================
port        dir   width  meaning (port ``p``)
=========== ===== ====== =====================================================================
rbw_valid   out   2      port ``p`` writes one register of one lane
rbw_ready   in    2      the register file takes the write
rbw_warp    out   12     warp, bits ``[6*p+5 : 6*p]``
rbw_reg     out   16     register number, bits ``[8*p+7 : 8*p]``
rbw_mask    out   32     one-hot lane within the half warp, bits ``[16*p+15 : 16*p]``
rbw_data    out   1024   the 32-bit value repeated in all 16 lane slots, bits ``[512*p+511 : 512*p]``
=========== ===== ====== =====================================================================

Outside a core reset, once ``rbw_valid[p]`` is high, it and the write stay
unchanged until ``rbw_ready[p]`` takes the write.

Trace launch (west)
~~~~~~~~~~~~~~~~~~~

================= ===== ====== =====================================================
port              dir   width  meaning
================= ===== ====== =====================================================
launch_valid      in    1      a ray is launched
launch_ready      out   1      the launch is taken
launch_ray        in    10     ray ID
launch_warp       in    6      destination warp
launch_lane       in    5      destination lane within the warp
launch_reg        in    8      first destination register
launch_fields     in    4      bit ``i`` set: write record field ``i`` to register ``launch_reg + i``
launch_last       in    1      the last launch of this warp
launch_done_valid out   1      a warp has completed; one warp a cycle, no ready
launch_done_warp  out   6      the completed warp
================= ===== ====== =====================================================

AXI4-Lite (west, ``axi_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``, as the AXI4-Lite
protocol defines them. The protection bits are ignored.

Clocks, resets and test (west and east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ===== ===== =========================================================
port                            dir   width meaning
=============================== ===== ===== =========================================================
core_clk                        in    1     900 MHz
axi_clk                         in    1     ``core_clk`` divided by two, rising edges on every other ``core_clk`` rising edge
core_rst_n                      in    1     reset of the core domain, active low, asynchronous to either clock
axi_rst_n                       in    1     reset of the AXI front end, active low, asynchronous
scan_clk0 .. scan_clk3          in    1     shift clocks, 200 MHz, a quarter period apart
test_mode                       in    1     1: scan clocks drive the flops and the reset pins act directly
scan_en                         in    1     1: shift
scan_in                         in    8     chain inputs
scan_out                        out   8     chain outputs
mbist_en                        in    1     rising: start memory BIST; held high until the result is read
mbist_done                      out   1     every BIST engine has finished
mbist_fail                      out   1     some macro failed
=============================== ===== ===== =========================================================

Normal operation
----------------

Launch
~~~~~~

A launch taken at an edge is checked against the ray's active bit. If the ray
is free, the block stores its destination (warp, lane, register, fields),
marks the ray active, adds one to the warp's outstanding count and makes the
ray's slot ready for results: no hit, no instance. If the ray is already
active the launch is refused. A refused launch changes neither the ray nor its
destination nor the warp's count. It increments ``LAUNCH_REFUSED``. Whether
taken or refused, a launch with ``launch_last`` set marks its warp's last
launch as seen.

The traversal unit must send no result for a ray before the eighth rising edge
after its launch was taken, and none after its ray done. A result that arrives
for a slot that is not active is dropped and counted (see errors).

``launch_ready`` may fall for a cycle when the writer reads the destination
bank (one per slice, selected by ray bits [1:0]) of the oldest launch not yet
checked. The block takes at least one launch every two cycles in any case,
and one a cycle when no record is being written.

Lane words and slices
~~~~~~~~~~~~~~~~~~~~~

Each word goes to the slice given by ray bits [1:0]. A slice keeps box results
in a box queue of four and all other words in one input FIFO of
``FIFO_DEPTH`` places. Words taken at one edge enter each queue in lane
order, 0 first. They first land in the slice's lane register, which also
serves as the last four places of the FIFO. Boxes move on at the next edge,
and FIFO-bound words at the next edge at which all of them fit into the FIFO
beside the words it holds before that edge. A word that the FIFO issues in
the cycle before that edge is still counted there. Every cycle a
slice issues one message to its
pipeline: the oldest box, from the box queue or else from the lane register,
if there is one, else the head of the FIFO. A box can therefore be issued in
the cycle after the edge that took it, and any other word in the cycle after
the next edge at the earliest. A ray done at
the FIFO head waits while the slice's drain buffer (four records) has no slot
that is not yet promised to a ray done already issued. A waiting ray done can
issue in the cycle after the edge at which the writer takes a record of its
slice. A message that is not issued stays at its head.

``trv_ready`` is one registered signal for all four lanes. It is high for the
next edge when, for every slice, the FIFO will have at least four free places
and the box queue will hold at most one box after this edge, counting the
words taken at this edge and the box issued in this cycle, and assuming that
the FIFO issues nothing in this cycle. Words in the lane register count in
the queue that they go to. It is low while ``mbist_en`` is high,
and while the core domain is in reset. When words spread evenly, one to each
slice every cycle, with at most one ray done in sixteen words of each slice,
evenly spaced, and the write ports ready, ``trv_ready`` never falls. The block
then sustains four results a cycle, whether the records go to both ports or
all to one.

Distances
~~~~~~~~~

A distance is a NaN when its exponent bits are all ones and its fraction is not
zero, whatever its sign. A distance that is not a NaN and has its sign bit set
is taken as +0.0. Distances are then compared as unsigned 32-bit integers,
which orders all non-negative values as floating point does, denormals and
+inf included. The NaN flag is taken from the raw word, before the sign is
cleared, so 0xFFC00000 is a NaN and not a hit at zero.

A ray that has no hit yet has a closest distance of +inf.

Triangle hit
~~~~~~~~~~~~

A triangle hit for an active ray replaces the ray's candidate when it is not a
NaN and its distance is strictly less than the ray's closest distance. The
candidate is then the hit's distance, its body and the ray's instance at the
time the hit is issued (0 if no instance message has been issued for the ray
since its launch). A hit at +inf never replaces. Of two equal hits the first
issued wins. Hits taken at one edge on several lanes for the same ray are
issued in lane order, so the lowest lane wins a tie.

Instance message
~~~~~~~~~~~~~~~~

An instance message for an active ray sets the ray's current instance. Hits
issued after it record the new instance. Hits issued earlier keep the one
they recorded.

Box result
~~~~~~~~~~

A box result is answered exactly once. Its answer reflects every message that
the slice issued before the box, and no other: ``prune_skip`` is 1 when the
ray is active, pruning is enabled (``CTRL.prune_en``), the ray has a hit, the
entry distance is not a NaN, and the entry distance is strictly greater than
the ray's closest distance. Hits that are still queued in the FIFO are not
seen, so the answer may be 0 where a later look would give 1. It is never 1
where the closest hit of all issued messages would give 0. A box for a slot
that is not active is answered with ``prune_skip`` 0. A box taken after the
response of a CTRL write sees the new ``prune_en``, and a box taken before it
may see either value.

Answer latency is counted from the edge that takes the box (edge 0). The answer
is valid in the cycle before edge ``5 + k``, where ``k`` is the number of boxes
for the same slice that the same edge took on lower lanes (0 to 3), so the
traversal unit samples it at edge 8 at the latest. The ready rule lets a slice
take boxes only at an edge after which no older box of that slice waits. Answers of one slice leave in the order in which the
slice took its boxes.

Ray done and records
~~~~~~~~~~~~~~~~~~~~

A ray done for an active ray ends the ray in its slice: later results for the
slot are dropped until the ray is launched again. The ray's record is built
from its candidate:

===== ============================================= ===================
field hit                                           miss (no candidate)
===== ============================================= ===================
0     closest distance (FP32)                       0x7F800000 (+inf)
1     {v, u} as FP16, v in bits [31:16]             0x00000000
2     {kind[3:0], geometry[7:0], primitive[19:0]}   0xFFFFFFFF
3     instance                                      0xFFFFFFFF
===== ============================================= ===================

The FP32 to FP16 conversion rounds to nearest, ties to even. A value too large
for FP16 becomes infinity of its sign, values below the FP16 range become FP16
subnormals or zero of their sign, and an FP32 infinity stays infinity. A NaN
becomes 0x7E00 with its sign bit kept.

The writer looks up the ray's destination and writes field ``i`` to register
``launch_reg + i`` (modulo 256) for each bit ``i`` set in ``launch_fields``,
field 0 first, one write a cycle, on the port of the ray's lane. ``rbw_mask``
has the one bit of ``launch_lane`` modulo 16. The writes of one record are not
interleaved with those of another record on the same port. Records of
different rays may be written in any order. Each slice passes its records to
the writer in order, so a record can wait behind an earlier record of its
slice for the other port. A record with no field set writes nothing.

A record is finished when its last write is taken, or, with no field set,
when the writer takes it. The ray's active bit then clears, so the ray can be
launched again, and the warp's outstanding count falls by one. A warp completes
when its last launch has been seen and its count is zero; this includes the
cycle in which a refused last launch finds the count already at zero. A
completed warp is marked pending, and ``launch_done_valid`` reports one pending
warp a cycle, lowest warp number first, within 16 cycles of its completion
when no other warp is pending. A warp whose report is held (below) is passed
over until the hold ends. Each completion is reported exactly once.

A launch taken before the edge at which ``launch_done_valid`` rises for its
warp counts toward that completion, and one taken at that edge or later starts
a new round. A stored launch delays the completion until its record is
finished. A warp's report is also held while a launch for that warp, taken
before the report, has not yet reached the warp counts. A launch reaches them
two cycles after it is taken, or later while it waits in the launch buffer
behind a writer read of a destination bank. The 16 cycles then count from the
edge at which the last such launch reaches the counts.

Where requests meet
-------------------

================================================== ===========================================================
case                                               outcome
================================================== ===========================================================
several lanes hit one ray in one cycle             issued in lane order; the lowest lane wins a tie
repeat hits on one ray in consecutive cycles       each compares against every earlier issued hit (forwarding)
box against hits still queued in the FIFO          the box is answered ahead of them and does not see them
box against hits issued before it                  the answer sees all of them
instance message against a hit in flight           the hit keeps the instance it read when issued
ray done against writer backpressure               records wait in the drain buffer (four a slice) and in the writer, which takes a
                                                   slice's next record at the edge after it presents the last write of the one
                                                   before. The next ray done waits at the FIFO head and stops the FIFO, boxes go
                                                   on, and ``trv_ready`` falls when the FIFO fills
launch against a writer read of the same bank      the writer reads first; the launch waits one cycle
launch at the edge that takes its ray's last write taken or refused; the order is free. A launch taken at any
                                                   later edge is taken
launch of an active ray                            refused and counted; ``launch_last`` still recorded
two warps complete in one cycle                    both are marked pending; reported on successive cycles unless one is held
a second last launch before its warp's report      one report
one warp finishing on both ports in one cycle      the count falls by two; one completion
AXI write and read of one register                 a read issued after a write's response sees the write
counter event in the cycle a write clears it       the counter reads 1 after the clear
================================================== ===========================================================

Registers
---------

AXI4-Lite, 32-bit registers, byte addresses. A write takes effect in the core
domain before its response. A read returns the value at some cycle between the
read's acceptance and its response. An address not listed reads 0 and returns
SLVERR, for reads and writes alike, and a write there has no effect. An
address that is not a multiple of four is not listed. A write to ID or STATUS
returns OKAY and has no effect. Write strobes apply to CTRL, and a write to a
counter with any strobe set clears it. The front end holds one write and one
read at a time, so it takes a write at most every third ``axi_clk`` cycle.

======= ============== ====== ========== ==========================================================
address name           access reset      contents
======= ============== ====== ========== ==========================================================
0x000   ID             RO     0x48524D31 block identifier
0x004   CTRL           RW     0x00000001 bit 0 ``prune_en``, other bits read 0
0x008   STATUS         RO     0x00000000 bit 0 BIST done, bit 1 BIST fail, bits [31:16] failing-macro mask
0x00C   LAUNCH_REFUSED RC     0x00000000 bits [15:0] refused launches, saturating, other bits read 0
0x010   SLICE_ERR0     RC     0x00000000 slice 0: bits [15:0] inactive-slot results, [31:16] unknown types, each saturating
0x014   SLICE_ERR1     RC     0x00000000 slice 1, as above
0x018   SLICE_ERR2     RC     0x00000000 slice 2, as above
0x01C   SLICE_ERR3     RC     0x00000000 slice 3, as above
======= ============== ====== ========== ==========================================================

RC registers are cleared by a write.

Errors
~~~~~~

A triangle hit, instance message or ray done for a slot that is not active is
dropped. A box for such a slot is answered with ``prune_skip`` 0. Each of
these counts once in its slice's inactive-slot counter. A word of an unknown
type is dropped and counted, and takes one issue cycle of its slice.

Memory BIST
-----------

A rising ``mbist_en`` starts a March C- test of all 16 macros at once, each by
its own engine: in each slice the closest-distance array (128x64), the
instance array (256x32) and the payload array (256x128), and in the top the
four destination banks. ``mbist_en`` is synchronized into the core domain.
While it is high, ``trv_ready`` and ``launch_ready`` are low. ``mbist_done``
rises when every engine has finished and stays high, with ``mbist_fail`` and
STATUS, until ``mbist_en`` falls. It is first sampled high at the 2,566th
``core_clk`` edge after the first edge that samples ``mbist_en`` high. The
failing-macro mask has bit ``3*s`` for slice ``s``'s closest array, ``3*s+1``
for its instance array, ``3*s+2`` for its payload array and ``12+s`` for
destination bank ``s``. Because ``mbist_en`` is synchronized, ``trv_ready``
and ``launch_ready`` fall at the third ``core_clk`` edge after it rises and
return at the third edge after it falls.

BIST must be started with no ray active. It leaves the arrays' contents
undefined. A ray launched after BIST behaves as after reset, because a slot's
hit and instance flags are cleared at launch and the arrays are read only where
those flags are set.

Resets
------

Each reset pin passes through a two-flop synchronizer and one more register
stage, for assertion and for release. All three are clocked by ``axi_clk``,
whose rising edges are also ``core_clk`` edges, so a domain enters reset at
the third rising edge of ``axi_clk`` after its pin falls and leaves it at the
third rising edge of ``axi_clk`` after its pin rises. The gating of the
domain's ports switches at that edge, so no port accepts a transfer at a later
edge, and the domain's flops take their reset values at the next edge of the
domain's clock. A read accepted at the edge at which the core domain enters
reset can therefore return a value from before the reset. The AXI readies,
which must also close with the core reset, are timed against ``axi_clk``, and
a core reset that began between two ``axi_clk`` edges could not reach them in
time. The core synchronizer therefore runs on ``axi_clk`` too. Because
assertion is sampled as well, each reset pin must stay low for at least two
``axi_clk`` periods.

A core reset alone clears every ray, warp count, pending completion, queue,
drain buffer, counter and CTRL, and holds ``trv_ready``, ``launch_ready``,
``prune_valid``, ``rbw_valid``, ``launch_done_valid``, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` low. An AXI transfer accepted before the
core reset completes with its response. A write whose effect would fall inside
the reset is lost.

An AXI reset alone clears the AXI front end and holds all AXI ready and valid
outputs low. Configuration, counters and traffic are untouched. A write whose
AW and W were both accepted at or before the edge at which the front end
enters reset takes effect, and its response is lost if the master has not yet
taken it. A write with only one of them accepted has no effect.

In the first cycle after a reset ends, every port accepts transfers.

In test modes (``test_mode`` 1) the reset pins drive the synchronized resets
directly, and the scan clocks drive the flops.
