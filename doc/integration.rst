Integration notes for hrm_top
=============================

``hrm_top`` is placed once in each shader core, between the traversal unit to
the north and the vector register file to the south. It is delivered as one
hard block with its GDS, LEF, Liberty (slow, fast and typical), netlist, SPEF
and one SDC for each mode, all written by ``make handoff``. What the ports
carry is specified in *Interface of hrm_top*. These notes cover what the
shader core must provide around the block.

The block is not signed off. Every figure below names the run that measured
it (see *Runs*). Unless a figure names another run, it comes from release
1.0: one ``make signoff`` of commit 010a8ea in a clean clone (partition runs
slice-r12, slice-s20 and slice-s20s, top runs top-p22 to top-r11, top-s9 and
top-s9s, ``runs/release_1_0.rst``). The partition passes the sign-off
command on both workloads; the top does not, and what it misses is listed
under What is open.

On the sustained workload the block takes 4,000 lane words per 1,000 cycles,
and every prune answer is sampled at exactly edge ``5 + k`` (bench-3), at
edge 8 at the latest (release run, 11 bench runs). The traversal unit must take each answer in the cycle in
which it is valid, because the answer ports have no ready.

Outline and pins
----------------

We read the outline, the partition placement and the pins from the final
database of run top-r11 (``6_final.odb``, opened with ``openroad -no_init``
and queried through odb). The die is 224.208 x 262.44 um (58,841 um²), with
the core 1.08 um inside it on every side.

========== =========== =================== ====================
instance   orientation lower left, um      upper right, um
========== =========== =================== ====================
u_slice0   R0          27.024, 136.080     118.608, 234.360
u_slice1   R0          122.928, 136.080    214.512, 234.360
u_slice2   MX          27.024, 28.080      118.608, 126.360
u_slice3   MX          122.928, 28.080     214.512, 126.360
========== =========== =================== ====================

The partitions are 91.584 x 98.28 um with all signal pins on one edge (M5).
The north row faces the north strip and the mirrored south row faces the
south strip. The column channel is 4.32 um and the row channel 9.72 um. The
four destination banks stand against the west edge in MY, between y = 28.3
and 234.4 um. Every pin sits on the die boundary and is 0.4 um deep.

===== ===== ================================================ ===== ==================
edge  layer ports                                            pins  span, um
===== ===== ================================================ ===== ==================
north M5    traversal lanes (``trv_*``)                      584   x 83.2 to 139.2
north M5    prune answers (``prune_*``)                      80    x 75.4 to 196.5
south M5    register-bank write port 0, below ``u_slice2``   544   x 27.5 to 118.1
south M5    register-bank write port 1, below ``u_slice3``   544   x 123.4 to 214.0
west  M6    trace launch (``launch_*``)                      43    y 38.1 to 116.4
west  M6    clocks and resets                                4     y 128.2 to 134.2
west  M6    AXI4-Lite (``s_axi_*``)                          112   y 146.1 to 224.3
east  M4    scan, test mode and memory BIST                  25    y 111.2 to 151.2
===== ===== ================================================ ===== ==================

Each lane pin lies midway between the two north-row partition pins that it
feeds, on every other M5 track (0.096 um). The lanes are interleaved by bit,
so bit ``k`` of lanes 0 to 3 sit side by side, followed by bit ``k+1``. Each
write port starts at its west end with ``rbw_valid``, ``rbw_ready``, warp,
register and mask, followed by its 512 data pins.

The block routes signals on M1 to M7. The partitions take M1 to M6, and the
top crosses them on M7 only. Power runs on M7 straps, M8 and M9, and M8 and
M9 carry no signal wire (top-s9 reports 0 um of signal wire on both). The
LEF obstructs M1 to M9 over the whole outline, so nothing is left over the
block for the parent's routing. The parent meets the block at its signal
pins and at the M9 supply straps.

Clocks
------

=============== ======= ============================================================= ===================
port            period  relation                                                      registers
=============== ======= ============================================================= ===================
``core_clk``    1.111   the reference clock of the block                              top and partitions
``axi_clk``     2.222   ``core_clk`` divided by two, rising edges aligned             AXI4-Lite front end
``scan_clk0``   5.0     shift phase 0, from the chip's test controller                top and ``u_slice0``
``scan_clk1``   5.0     phase 1, 1.25 ns after phase 0                                ``u_slice1``
``scan_clk2``   5.0     phase 2, 2.5 ns after phase 0                                 ``u_slice2``
``scan_clk3``   5.0     phase 3, 3.75 ns after phase 0                                ``u_slice3``
=============== ======= ============================================================= ===================

The block does not divide ``core_clk``. The parent brings the divided clock
in on its own pin, and the AXI4-Lite port is timed against ``axi_clk`` at
that pin, so the parent's AXI4-Lite master must run on the same divided
clock. The constraints create both clocks at zero phase on their ports and
time the paths between them as synchronous within one ``core_clk`` period,
with no exception and no synchronizer. The parent must therefore deliver the
two with their rising edges aligned at the pins. An offset between them comes
straight out of the crossing paths, and no margin for it has been measured.

The scan clocks are asynchronous to the functional clocks and are used only
while ``test_mode`` is 1.

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The hand-off SDCs compute it with
``at_mean_arrival`` from the sign-off command's ``sdc.tcl``, and a parent
flow without that file must put in the figures below. The parent must count
this insertion delay into its own clock balance, for example by treating
each clock pin as a sink with that latency. The figures are those of the
release layout (top-r11), signed off in run top-s9.

Read with the partitions as views, as the block's sign-off reads it,
``at_mean_arrival`` takes the mean over the top's own registers. Read on
the block's flat netlists, it takes the partitions' registers too, and its
reference at FF then clocks 4.2 to 4.8 ps earlier (layout top-e11); every
input's hold is smaller by that much. The layout holds the inputs under
both readings: the top's ECO allows for it on every input path, and flat
timing passes in every mode (run top-s24).

=============================== ========= ========= =========
mean arrival at the registers   SS        TT        FF
=============================== ========= ========= =========
``core_clk``                    512.7 ps  388.7 ps  317.3 ps
``axi_clk``                     530.7 ps  406.1 ps  332.5 ps
``scan_clk0`` (shift, capture)  567.8 ps  430.2 ps  350.8 ps
=============================== ========= ========= =========

Around the mean, the port registers of ``core_clk`` spread by up to 81.5 ps
at SS, against the 55.6 ps (5% of the period) that sign-off allows: 2 of
349 are outside it, the scan-out lockup latches on the east trunk
(``scan_lockup_5`` at 594.2 ps). At TT and FF the spread is within the
limit (44.3 and 26.9 ps). The ``axi_clk`` port registers lie within
22.3 ps, and the ``scan_clk0`` port registers within 87.6 ps of 250 ps in
shift and capture. The top's registers spread from 492.7 to 594.2 ps at SS
(101.4 ps) and the partitions' clock pins sit at 251.8 to 268.7 ps, behind
which each partition's own tree inserts 274.9 ps on average (257.2 to
315.1 ps, targets script of the release run). Until the port skew is
closed, the parent should add the measured spread to its uncertainty at the
block's ports.

Resets
------

Both reset pins are active low and asynchronous to either clock, and each must
stay low for at least two ``axi_clk`` periods. Each passes through a two-flop
synchronizer and a third register stage (``hrm_reset_sync``) that synchronize
assertion as well as release, and both synchronizers run on ``axi_clk``,
whose edges are also ``core_clk`` edges. A domain therefore enters reset at the third rising edge of ``axi_clk`` after
its pin falls and leaves it at the third rising edge after the pin rises. The functional flops use the
synchronized reset synchronously, so the clocks must run while a reset is
asserted.

============== ============================ ==================================================================
pin            domain                       a reset of this domain alone
============== ============================ ==================================================================
``core_rst_n`` top core logic and the four  clears every ray, warp count, pending completion, queue, drain
               partitions (on ``rst_n``)    buffer, counter and CTRL. Holds ``trv_ready``, ``launch_ready``,
                                            ``prune_valid``, ``rbw_valid``, ``launch_done_valid`` and the AXI
                                            ``awready``, ``wready`` and ``arready`` low. An AXI transfer
                                            accepted before it completes with its response
``axi_rst_n``  AXI4-Lite front end          clears the front end and holds every AXI ready and valid low.
                                            Configuration, counters and traffic are untouched
============== ============================ ==================================================================

No port accepts a transfer while the logic behind it is in reset, and every
port accepts transfers in the first cycle after its reset ends. The outcome
of each reset in mid-traffic is in the section Resets of *Interface of
hrm_top*. In the test modes the reset pins drive the synchronized resets
directly and the synchronizers are bypassed.

At power-up the parent must keep this order:

#. Hold ``test_mode``, ``scan_en`` and ``mbist_en`` low, and both reset pins
   low, from the time the supply is up.
#. Start ``core_clk`` and ``axi_clk`` with their rising edges aligned, and
   keep both resets low while the clocks run. The four-state check holds
   them for 12 ``core_clk`` cycles and finds all 19 control outputs known
   at every core cycle from the eighth to the 52nd (final netlists of the
   release run). A shorter reset has not been checked.
#. Release ``core_rst_n`` and ``axi_rst_n``. The order between them is free,
   because a reset of either domain alone is specified. The four-state check
   releases them together.
#. Start memory BIST, if wanted, only after the core reset has ended and
   before the first launch.

Port budgets
------------

The block was signed off against the port delays below, in ``func`` and
``mbist``. They are the delays outside the block, counted from the mean
clock arrival at its registers (see Clocks), and the port groups are those
of *Interface of hrm_top*. Every minimum delay is 0. The block checks hold on
the assumption that its inputs change no earlier than its mean clock arrival,
and it promises no more than that for its outputs.

============================== ============ ============= =============
ports                          clock        input delay   output delay
============================== ============ ============= =============
traversal lanes                ``core_clk`` 500 ps        500 ps
prune answers                  ``core_clk`` -             500 ps
register-bank writes           ``core_clk`` 445 ps        445 ps
trace launch                   ``core_clk`` 555 ps        555 ps
AXI4-Lite                      ``axi_clk``  1,220 ps      1,220 ps
``mbist_done``, ``mbist_fail`` ``core_clk`` -             500 ps
``scan_in``, ``scan_out``      ``core_clk`` 500 ps        100 ps
============================== ============ ============= =============

The small ``scan_out`` budget is there because the chains leave the top's own
lockup latches, which open on the falling edge.

- ``core_rst_n``, ``axi_rst_n`` and ``mbist_en`` feed only synchronizers while
  ``test_mode`` is 0. The wire from each pin is bounded to 1,111 ps
  (``set_max_delay -ignore_clock_latency``) with no hold check. In ``mbist``
  the constraints hold ``mbist_en`` at 1.
- In ``shift`` and ``capture`` every functional port is timed on
  ``scan_clk0`` with 500 ps outside. The reset pins are timed as data in
  ``capture`` and held released in ``shift``.
- Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every port carries a
  load of 4 fF, inputs included. The parent should place a buffer or a flop
  next to each pin rather than hang a long wire on it.

In the release (top-s9) not all of these budgets are met inside the block.
Setup at SS misses by up to 21.4 ps on four lane bits into ``u_slice2``,
and the scan links between partitions miss by up to 73.6 ps where func
times them at the core period. Hold of the port inputs misses by 11.1 ps in
shift at FF (AXI request inputs) and by 53.6 ps in capture at FF (lane
inputs of ``u_slice1``).

Power
-----

The block has one supply domain with two rails, ``VDD`` and ``VSS``, signed
off at 0.63 V (SS). Its supply pins are M9 straps that run over the whole
core height, three of them 1.6 um wide under each bump column of their rail,
6 um apart. The partitions take their supply on M6 straps from the top's M7.

The grid assumes bumps on a 50 um pitch for each rail, with the two rails
offset by half a pitch. Positions count from the die origin.

====== ======================================= =============================== =======
rail   bump columns, x um                      bump rows, y um                 straps
====== ======================================= =============================== =======
VDD    12.5, 62.5, 112.5, 162.5, 212.5         25, 75, 125, 175, 225            15
VSS    37.5, 87.5, 137.5, 187.5                50, 100, 150, 200, 250           12
====== ======================================= =============================== =======

Each copy must therefore be placed with its origin on the chip's bump grid in
this phase. A copy placed off it has no strap under its bumps, and its grid
must be rebuilt with the offsets in ``flow/scripts/pdn_top.tcl``. For the IR
analysis each bump is a 16 um pad that feeds its three straps at four points
each (300 points on VDD and 240 on VSS, ``signoff/hrm_top.power.toml``),
taken as ideal supplies. The drop in the bumps and the package is not in the
figures below.

The specification's 3% per rail at 1.25 times the workload power is 2.4% at
the measured power. The top (bumps to partition pins) has 1.8% of it and
each partition (its pins to its cells) 0.6%, because the two drops add.

============================= ========= ============= ============= ==========
level and workload            power     IR drop VDD   IR drop VSS   run
============================= ========= ============= ============= ==========
top, sustained                62.3 mW   1.17%         1.12%         top-s9
top, random-fill shift        43.5 mW   0.65%         0.71%         top-s9s
partition, sustained          15.80 mW  0.46%         0.52%         slice-s20
partition, random-fill shift  6.61 mW   0.25%         0.28%         slice-s20s
============================= ========= ============= ============= ==========

Every drop is within its share. The worst points and the bench windows are
in ``runs/ir_drop.rst``, generated from the four runs' reports.

SRAM power rests on two bases, as signed off. The partition counts its three
macros at the kit's Liberty views: 10.11 mW of its 15.80 mW on the
sustained workload (slice-s20). The top counts each partition as 9.3 mW
(``[power] macro_mw``): the partition's own logic (5.69 mW, slice-s18) plus
the specification's SRAM estimates of 3.6 mW with all three arrays active.
Partitions and destination banks together are 47.4 mW of the top's
62.3 mW. The macro views are typical only, so every power and IR figure here
is an estimate.

Test
----

========== ===== ===== ===================================================================
port       dir   width use
========== ===== ===== ===================================================================
test_mode  in    1     static. 1 selects the scan clocks and bypasses the reset synchronizers
scan_en    in    1     1 in shift, timed as data in capture, 0 otherwise. Opens every clock gate
scan_clk*  in    4     shift and capture clocks, one per phase
scan_in    in    8     chain inputs, taken on phase 0
scan_out   out   8     chain outputs, from the top's lockup latches on phase 0
mbist_en   in    1     a rising edge starts memory BIST, held high until the result is read
mbist_done out   1     every BIST engine has finished
mbist_fail out   1     some macro failed
========== ===== ===== ===================================================================

======== =========== ============= ============================================ ============
mode     test_mode   scan_en       clocks                                       mbist_en
======== =========== ============= ============================================ ============
func     0           0             ``core_clk``, ``axi_clk``                    0
shift    1           1             ``scan_clk0`` to ``scan_clk3``, staggered    data
capture  1           data          the four scan clocks pulsed together         data
mbist    0           0             ``core_clk``, ``axi_clk``                    1
======== =========== ============= ============================================ ============

There are eight chains. Each runs through ``u_slice0`` to ``u_slice3``, each
partition on its own phase, and then through the top's own segment on
phase 0, with a lockup latch at the end of every segment. The chain lengths
(2,390 to 2,395 flops in the layout of run top-e12), the segment order, the
lockup latches and the inversion of each chain are listed in *Scan
chains*, which ``make chain-map`` generates from the stitched databases.

In shift the tester must hold both resets released. ``scan_in`` is taken on
phase 0. ``scan_out`` leaves the top segment's lockup latch, so it changes at
the falling edge of ``scan_clk0``, 2.5 ns into the shift cycle plus the clock
insertion delay (see Clocks). The tester has 2,000 ps of the 5 ns period
outside the block at each of the two ports. It drives ``scan_in`` at most
2.0 ns after the ``scan_clk0`` edge and strobes ``scan_out`` no earlier than
3.0 ns after it.

The lockup latch at the end of ``u_slice3`` passes a bit 1.25 ns after the
next ``scan_clk0`` edge, so the top takes it one shift cycle later than the
other phase steps would. A bit shifted in therefore reaches ``scan_out`` after
the chain's flop count plus one shift cycles. The scan shift simulation passes through all eight chains on the
final netlists of the release run (9,636 shift cycles of 5 ns).

In capture the test controller pulses all four scan clocks together, at least
one shift period after the last shift edge. The four pins are separate nets,
so their largest skew at the pins must stay within 50 ps (review R9). The
capture SDC adds those 50 ps to the hold uncertainty between different scan
clocks, which gives 58 ps for hold and 83 ps for setup.

Memory BIST tests all 16 macros at once, at speed on ``core_clk``:

#. Make sure no ray is active, since BIST leaves the arrays undefined.
#. Raise ``mbist_en`` and hold it. It is synchronized into the core domain,
   and ``trv_ready`` and ``launch_ready`` fall at the third ``core_clk`` edge
   after it rises.
#. Wait for ``mbist_done``. On the final netlists of the release run it
   rises 2,566 core cycles after ``mbist_en``, clean and with a fault
   injected into every macro of one kind.
#. Read ``mbist_fail``, and STATUS over AXI4-Lite for the failing-macro mask
   (bit ``3*s`` for the closest array of slice ``s``, ``3*s+1`` for its
   instance array, ``3*s+2`` for its payload array, ``12+s`` for destination
   bank ``s``). The results hold while ``mbist_en`` stays high.
#. Lower ``mbist_en``. The readies return at the third edge after it falls,
   and a ray launched afterwards behaves as after reset.

Timing views
------------

``make handoff`` writes each level's Liberty view for one corner in an
OpenROAD session of its own (``flow/scripts/views.tcl``), from the final
netlist and its extraction. Each input's setup and hold checks are tables
over the input transition, taken from the level's own timing with the
derates on. An input that no clock launches keeps its checks as the model
writer gives them: at the top, ``mbist_en``, which reaches only a
synchronizer.

The model writer gives each output one clock-to-output arc for each clock
edge, from the longest path, and the OpenSTA on the project's machine reads
no second arc for hold (Liberty's ``min_delay_flag``), so the three views
differ there. The fast view gives each
arc the level's shortest path from the clock pin, which hold at FF needs,
and the slow and typical views give the longest, which setup at SS needs.
Setup at FF, and hold at SS and TT, through a view therefore read better
than on the netlist, by as much as the two paths differ: in the
partition's views of run slice-r15, 4.3 to 128.7 ps, the most on outputs
that several registers reach (``fifo_count``). A parent that signs off
setup at FF or hold at SS through these views must allow for that, or time
the block's netlist and SPEF instead, as the project's flat timing does.

What is open
------------

The figures below are those of the thirteenth and fourteenth passes, in a
working clone, not a release run (``runs/top_thirteenth_pass.rst``,
``runs/top_fourteenth_pass.rst``): the partition of run slice-r15 (commit
afab3a1's files) and the top of run top-e12 (commit 1e4ec5d's). The
partition passes the sign-off command on both workloads (slice-s22,
slice-s22s). The top passes every check of the command on both workloads
but ``macros``, which stays open on its pending row (top-s24, top-s24s):
setup +8.2 ps at SS, hold +2.4 ps at FF, IR drop 1.19% (0.71% shift).

Each row of ``signoff/pending`` with its figure:

=========================== ========= =========================================================
row                         run       figure
=========================== ========= =========================================================
``hrm_top:macros``          top-e12   the top is laid out with its own copy of the partition
                                      abstract without the M6 obstruction (reason in the row);
                                      DRC and LVS run on the real partition layout
=========================== ========= =========================================================

No row starts with ``tool:``. The project's own checks (README, section
Outside the sign-off command) ran on the same layout: the scan-path proof,
the scan shift, BIST and four-state reset simulations of the final
netlists, the targets script and flat timing (8 of 8 sessions, setup
+5.0 ps at SS, hold +2.7 ps at FF) pass.
