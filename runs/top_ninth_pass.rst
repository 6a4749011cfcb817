Top ninth pass: scan-out latches, far clock sinks, reset hold and repair on the routed top (runs top-e2 to top-g38)
===================================================================================================================

This pass took the misses of the eighth pass (top-r14, sign-off top-s13)
that are not lane bits, each at its cause, and gave the top's ECO stage the
repair that the partition's has. The runs used the partition of slice-r12
(views byte-identical to slice-r11) and the top's synthesis, floorplan, grid
and scan stages of the eighth pass, which no change here touches.

What top-s13 showed
-------------------

- **scan_out[2]** missed its output budget by 11.1 ps at SS. Its lockup latch
  ``scan_lockup_2`` stood beside the chain's last flop in the west column at
  (26, 236) um, and the path from the latch to the pin on the east edge at
  (224, 138) um ran through five buffers, by way of (96, 236), (25, 160) and
  (101, 135) um: 358 ps from the latch's clock pin to the port, in the half
  period that a latch opening on the falling edge leaves. The partition holds
  its latches at their pins for the same reason (``place.tcl``); the top did
  not.
- **Port skew**, 71.5 ps against 55.6 ps at SS: the same latches, clocked by
  the west strip's trunk, opened 71.5 ps after the mean of the port
  registers. The balance measures each strip by its mean, and the latches
  were a few sinks of the 1,400 of the west strip.
- **Clock slew**, 137.1 ps at TT against 60 ps. A probe on the sign-off
  database and parasitics (clock pins over 60 ps at TT, func) found three
  pins, all copies of the core reset synchronizer's last stage:
  ``g_port[3].copy_n`` at 137.1 ps, ``g_port[1]`` at 94.0 ps and
  ``g_port[0]`` at 92.4 ps. The placement puts each copy beside the port
  group it gates, up to 200 um from the other ``axi_clk`` registers in the
  north-west corner, and the tree builder hung them on leaf nets of that
  corner (``clknet_3_2_0_axi_clock_trunk_end`` from x 7.7 um reached
  ``g_port[3]`` at (22.4, 64.0) um).
- **Capture hold**, -0.4 ps at FF from ``axi_rst_n`` into
  ``u_axi_reset_sync/meta_n``: an ``axi_clk`` register that capture clocks
  by ``scan_clk0``, like the AXI request registers, which the global-route
  repair holds with an extra 20 ps; the reset synchronizers had only the base
  margin.
- **Slew limits**, 42 pins at SS, worst 0.438 ns against 0.32 ns: writer
  control nets such as ``u_writer/net6116``, a BUFx3 at (214.5, 133.1) um
  driving two gates at (141, 25) um. Global-route repair had met the limit
  on its estimates; the top's ECO stage did not repair
  (``ECO_REPAIR=0`` from the Makefile for the top).
- **Router marker**: one M4 spacing marker between ``u_writer/net7294`` and
  the obstruction of ``u_slice2`` at (27.0, 79.5) um, left by the route's
  30th iteration.
- **Lane bits**, -3.2 ps on 17 bits into ``u_slice3``. ``trv_data[253]``:
  115.7 ps in the HB4xp67 hold buffer on its port net, 132.4 ps in the
  BUFx2 input buffer driving 29.7 fF, 77.9 ps in the drop buffer and
  121.8 ps of drop wire, which reaches the pin with 372 ps of slew. The ECO
  stage saw these bits met in the flow's own extraction.

Changes
-------

- ``flow/scripts/place_top.tcl``: each scan-out lockup latch and the port
  buffer after it are held at their ``scan_out`` pin (FIRM) through global
  placement and legalized with the rest, as in the partition. The tree stage
  then finds the eight latches on the east edge, where they form the east
  strip and its branch of the balance, measured at their falling edge.
- ``flow/scripts/cts_top.tcl``, ``clock_balance.tcl``: an ``axi_clk``
  register more than 60 um from its group's middle gets a trunk of its own
  (``axi_clock_trunk_far_N``), shared with far registers within 40 um of the
  first, and each such trunk is a branch of the balance.
- ``flow/scripts/hold_allowance.tcl``: ``axi_rst_n`` and ``core_rst_n``
  join the AXI request ports, so that their capturing registers carry the
  extra 20 ps of hold that capture needs there.
- ``flow/scripts/groute_repair_top.tcl``: ``repair_design -slew_margin 20``.
- ``flow/scripts/eco.tcl`` and the top's ECO rule in ``flow/hrm_top.mk``:
  the top's round now repairs (``ECO_REPAIR=1``; the Makefile no longer
  exports ``ECO_REPAIR=0``), aims setup 10 ps above zero
  (``ECO_SETUP_MARGIN``), sets the test modes' hold allowances as global
  route does (``ECO_HOLD_ALLOWANCE``), repairs slew and capacitance on the
  routed wires (``ECO_REPAIR_DESIGN``), steps hold buffers on setup-short
  paths one delay size down where the hold of every path through the cell
  stays at the 8 ps aim or where it was (``ECO_HOLD_CELL_STEPS``), and routes
  again the nets named in the route stage's last markers. A cell whose
  outline changed has its nets routed again. The partition sets none of the
  new variables, and its ECO runs as before.

A failed ECO run (top-e2)
-------------------------

The first version of the hold-buffer steps ran on the routed database of
top-r14 with ``ECO_REPAIR=0`` still exported for the top, so the database
was written with its swaps alone. A shorter hold buffer is a narrower cell
with its pins elsewhere: sign-off found 7 nets open (``hold10537/Y`` on M1
at (134.147, 251.874) um does not reach ``input600/A``, and six more) and 7
nets with partial parasitics, and read 62 lane bits into ``u_slice2`` short
by up to 25.5 ps. The run was stopped there. The stage now takes the steps
only where it repairs, and routes the nets of every cell whose outline
changed.

Placement to route (top-p26 to top-r15)
---------------------------------------

One run went from the eighth pass's scan stage (``4_chains.odb`` of
top-r14) through the changes above, with the stages' own figures (two
corners, the flow SDC; test-mode hold allowances from global route on):

========= ============================ ======== ======== ======= ======== ===============================================
run       stage                        WNS ps   TNS ns   hold ps overflow note
========= ============================ ======== ======== ======= ======== ===============================================
top-p26   placement                    -1.7     -0.002   -       -        16 latches and port buffers held at the scan outputs
top-c29   tree                         -14.0    -0.07    +9.3    -        113 delay buffers, target 482.6 ps; east strip 8 latches,
                                                                          495.2 ps at their falling edge; 2 far axi_clk trunks
top-g37   first global route           -57.0    -1.82    -39.2   0        top-g36: -95.0 ps, -2.53 ns
top-g37   GR, repair                   -2.9     -0.01    -8.8    -        5 endpoints (top-g36: -77.8 ps, 23); 3,082 hold buffers;
                                                                          0 slew misses (2 in top-g36)
top-r15   routed                       -64.3    -0.66    -3.8    -        51 min on 12 threads, 41.0 GB peak; no violation left
========= ============================ ======== ======== ======= ======== ===============================================

The router converged in 51 minutes with no marker. Where top-g36's setup
repair ended on ``scan_out[2]`` at -77.8 ps, top-g37's ended at -2.9 ps on
scan links, which the flow SDC still times at the core period.

ECO and sign-off of top-r15 (top-s14, then top-e3 and top-s15)
----------------------------------------------------------------

The ECO stage of the working tree first ran on top-r15 with the hold
allowances as they were:

.. code-block:: text

   eco: 10 setup and 10 hold endpoints miss on the routed database
   eco: 201 threshold swaps (4 of them hold buffers a delay step down), then 2 setup and 2 hold endpoints miss
   eco: after repair_design 0 slew and 0 capacitance misses
   eco: 136 nets to route again

Its sign-off, top-s14, read setup -24.6 ps at SS on 55 lane bits into
``u_slice2``, where the route stage's own report had read 58 setup misses
and the ECO stage 10. A probe on the routed database (flow SDC, route
parasitics) timed ``trv_data[497]`` into ``u_slice2`` at -20.9 ps, and at
+12.1 ps once ``set_hold_allowances`` had run: a clock-pin uncertainty set
for hold alone takes the clock's 33 ps setup uncertainty off that pin. The
allowances now give each such pin the flow SDC's setup uncertainty back, and
the stage stops if setup moves when they are set; with the old procedure
that check stopped on the same database (setup moved from -64.3 ps to
-33.5 ps). Global-route repair sets the allowances after its setup repair,
so its setup repair was not affected, but its hold repair and its final
figures were.

The ECO stage ran again on top-r15 with the fix (run top-e3):

.. code-block:: text

   eco: 58 setup and 10 hold endpoints miss on the routed database
   eco: 432 threshold swaps (74 of them hold buffers a delay step down), then 3 setup and 2 hold endpoints miss
   eco: 12 hold endpoints below 8 ps
   eco: after repair_design 0 slew and 0 capacitance misses
   eco: 286 nets to route again
   6_final: worst slack max -102.08  tns max -159.66  setup violations 4  hold violations 0  slew violations 0

The incremental route took about an hour on 6 threads and ended with no
violation. Hold repair had put six BUFx2 on ``trv_data[1]``, three on its
port net and three on its drop net ``lane_drop_net_222``, for the hold of
its pins with the capture allowance, and the routed drop then carried
three weak drivers: -102.1 ps. The ECO now holds the drop nets from hold
buffers; that version has not run.

.. code-block:: text

   SIGNOFF FAIL hrm_top-sustained (not signed off): 23 passed; failed: routing, electrical, record;
     open: macros, slack, clocks
   SIGNOFF FAIL hrm_top-shift (not signed off): 23 passed; failed: routing, electrical, record;
     open: macros, slack, clocks

``routing`` and ``electrical`` fail only because their pending rows cover
nothing any more: the rows are removed. ``record`` fails because the runs
were made without ``--record``.

======================================== ============== ============== ============== ==========================================
figure                                   top-s13        top-s14        top-s15        note
                                         (top-r14)      (top-r15)      (top-e3)
======================================== ============== ============== ============== ==========================================
setup, func SS                           -3.2 ps (17)   -24.6 ps (55)  -107.2 ps (4)  top-s15: trv_data[1] into u_slice2, u_slice1
                                                                                      and u_lanes (-107.2, -40.4, -18.4 ps) and
                                                                                      trv_data[352] (-0.8 ps)
output setup, func SS                    -11.1 ps       pass           pass           scan_out[2] from its latch
hold, capture FF                         -0.4 ps        pass           pass           +6.9 ps, an AXI read register
hold, func and shift FF                  pass           pass           pass
port skew, func SS (55.6 ps)             71.5 ps        29.0 ps        28.9 ps        scan_lockup_7
clock slew, TT (60 ps)                   137.1 ps       155.7 ps       155.7 ps       writer hold slot registers, 23 pins
slew limits, SS                          42             0              0
router markers                           1              0              0
IR drop, sustained (1.8%)                1.27%          1.25%          1.27%          0.71% on the shift workload
power, sustained and shift               62.5, 43.4 mW  62.5, 43.4 mW  62.5, 43.4 mW
======================================== ============== ============== ============== ==========================================

DRC, LVS, equivalence, the bench, gate simulation, crossings, the SDC checks
and the exceptions pass in all four runs. The layout picture of top-e3 is
``runs/hrm_top_route_r15.png``.

Clock slew: the writer's hold gates
-----------------------------------

With the reset copies on trunks of their own, the clock-slew misses moved
to the writer. A probe on top-s14's database and parasitics (TT, func, the
SPEF read with its own divider) found 23 pins over 60 ps, all slot
registers of ``u_writer/g_hold[k]``: each hold gate clocks 8 slot registers
in the west column and 128 data registers in the north or south strip, and
the tree builder put both kinds on leaf nets such as
``clknet_4_4__leaf_u_writer/hold_clk[3]`` (slot_q[5] at x 24 um, 155.7 ps).
The tree stage now copies such a gate for each further strip: the copy takes
the same clock, enable and test enable, stands among that strip's
registers, and is a branch of the balance. A first version put a BUFx12
in front of each strip's share and left the gate's own output to the
ICGx1: the tree probe top-c30 then read those branches 546 to 677 ps before
balancing, against 483 ps for the latest partition, and the balance raised
every branch to 676.6 ps (-146.1 ps of setup at the tree). With the copies
(probe top-c31, six copies) the latest branch before balancing is a
partition's at 482.6 ps, and the tree stage reads -14.0 ps, +8.5 ps hold
and no slew miss, as top-c29. A run of the copies and the fixed allowances
from this tree through global route (top-g38) reads -39.0 ps on 286
endpoints at the end of the stage; the seven endpoints that its report
lists are scan-enable pins, which the flow SDC times at the core period and
sign-off holds constant in func. It has 2,684 hold buffers (3,082 in
top-g37). Its route, top-r16, took 2 h 9 min on 12 threads (part of it
stopped while top-s15 ran beside it), peaked at 42.5 GB, and ended its 30
iterations with two spacing markers against partition obstructions
(``u_writer/net9093``, ``net6727``), which the ECO routes again: setup
-77.5 ps on 120 endpoints and hold -6.0 ps on 32 in the stage's report. Its
ECO (top-e4) printed, before its incremental route:

.. code-block:: text

   eco: 120 setup and 32 hold endpoints miss on the routed database
   eco: 617 threshold swaps (149 of them hold buffers a delay step down), then 2 setup and 8 hold endpoints miss
   eco: 39 hold endpoints below 8 ps
   eco: 2 nets in router markers of the route stage
   eco: after repair_design 0 slew and 0 capacitance misses
   eco: 456 nets to route again

Its incremental route died with the session that started it, and ran
again from the ECO's saved database (``6_4_eco_placed.odb``) in the next:
53.8 minutes on 6 threads, 20.7 GB peak. It ended with one violation that
60 stubborn-tile iterations did not clear, and the stage then stopped
without writing a database, so top-e4 has no sign-off:

.. code-block:: text

   violation type: Short
     srcs: obstruction: ... net:u_writer/net9093
     bbox = (27.0240, 143.1040) - (27.1150, 143.1360) on Layer M6
   eco: the incremental route ends with 1 violations

``u_writer/net9093`` runs from a repair buffer at the corner of the row and
column channels (x 118.6 um, y 134.7 um) to a buffer in the west column at
x 25.5 um, y 146.6 um. In top-r16 it ran west on M6 in the row channel, up
on an M7 track at x 27.088 um, which lies 0.064 um inside ``u_slice0``'s
west edge (x 27.024 um), and back down to M6 there: the V6 landing sits
inside the top's M6 obstruction over the partition. The west column's VSS
stripe on M7 stands at x 26.0 to 26.5 um, beside that edge. The same net
held one of top-r16's two markers. The ECO now leaves such markers in its
database, as the route stage does, for the sign-off's routing check to
judge (``flow/scripts/eco.tcl``, ROUTE ATTEMPT); the cause in the west
column is not fixed. The pending rows keep top-s15's figures.

Flat timing: why the joined lane path reads worse
-------------------------------------------------

Flat timing of top-r14 with slice-r12 (eighth pass) read -50.0 ps into
``u_slice3``'s lane register, where the top's sign-off read -3.2 ps at the
pin and the partition +17.2 ps inside. The partition view gives each lane
pin one setup number (``lane_data[248]``: -190.7 ps rise, -194.1 ps fall in
``hrm_slice_slow``), written with the partition's SDC at an ideal input
transition. The drop reaches the south pins with 372 ps of slew at SS, and
in flat timing the partition's BUFx6f input buffer behind the pin then takes
about 95 ps (216.3 ps from the drop buffer's output to the buffer's, of which
about 122 ps is wire). A view that carries the pin's real transition, or a
drop short enough to stay under the kit's 320 ps, would close the gap;
neither was done. Flat timing was not run on the ninth pass.

Clean-clone run of the eighth-pass flow (stopped)
-------------------------------------------------

``make signoff TOP_RECORD=--record`` ran in a clean clone of 1ccced0 with an
empty ``build/`` at the start of this pass. The partition (run slice-r13)
gave a final netlist and three Liberty views and an abstract byte-identical
to slice-r12's; the top's synthesis, scan and placement databases were
identical to top-r14's, and its global route read the same figures (-77.77
ps, hold -2.89 ps). The run was stopped in the top's detailed route to free
the machine for the runs above; its sign-off steps did not run.
