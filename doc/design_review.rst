Design review
=============

This table lists the faults found by reading the plan against the
requirements, with the fix that the design now carries for each. R1 to R11
were found in a first reading and S1 to S3 in a second, and P1 and P2 come
from the first placement of the top. L1 to L5 come from the review of the
lane register that fixes P1, and F1 to F5 from the review of the input FIFO
built into that register and of a floorplan with the south row in R0. C9
comes from the top's sign-off checks. A covering run marked planned has not
been run yet. Bench runs name the run record in which they passed
(``bench-2``, commit 9e18296). C3 and C4 come from the top's timing reports
after RTL freeze, and their layout figures are pending until the top is
rebuilt on the new RTL. C10 and C11 come from reading the top's RTL against
the interface specification after RTL freeze (commit 90c87d9); the top
layout of the thirteenth pass carries them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Ready asked for room for four more boxes in each box queue, counted
       with the words in flight. With one box per slice per cycle, ready fell
       every other cycle or more often, which gave 1.3 to 2.0 results a cycle
       in place of 4. The planned workload had no boxes and would not have
       shown it.
     - Ready is a north-strip flop computed from the occupancy after the
       accepting edge. It needs at most one box in each queue and four free
       entries in each FIFO. The workload sends about half boxes.
     - ``+test=workload`` (``results_per_kcycle`` 4000 and the ready
       assertion), bench-2
   * - R2
     - high
     - Nothing initialized the closest array. After a core reset, after BIST
       (which ends by reading zeros, that is +0.0) or after scan, the first ray
       in a slot compared against stale data. Hits did not replace, boxes were
       pruned and a ray done drained a dead ray's payload. With uninitialized
       models the prune answer was unknown.
     - Each slot has hit and instance-set flags that a launch clears. While
       they are clear, the compare uses +inf, a hit records instance 0 and a
       ray done builds a miss record without reading the payload.
     - ``+test=bist`` and ``+test=resets``, bench-2, and again on the final
       netlists of both levels from three initial register states (runs
       slice-s7 and top-s1); the four-state reset check on both final
       netlists, in which the 19 control outputs are known from cycle 8
       (runs/own_checks.rst)
   * - R3
     - high
     - Registered readies were still high at the first edge after a reset was
       asserted. A lane word or an AXI write was then taken by logic already
       in reset, and the AXI side answered OKAY for a write to a register file
       in reset. A clock-gated register with its enable low missed its
       synchronous reset.
     - Readies and valids are gated by the domain's synchronized reset, the
       same one its logic uses. The AXI readies are also gated by the core
       reset. Each clock-gate enable includes the reset.
     - ``+test=resets`` with handshake monitors, bench-2, and on the final
       netlists of both levels (runs slice-s7 and top-s1)
   * - R4
     - high
     - A launch to an active ray wrote the destination bank and the warp count
       before the slice refused it. The live ray's record then went to the
       wrong warp, which completed early, and the right warp did not complete.
     - The top checks a 1,024-bit active array before any write and counts
       refused launches. A ray's bit clears when its record is written.
     - ``+test=launch``, bench-2
   * - R5
     - high
     - The spine between the two partition rows was 23 to 33 um wide against
       the 10 um channel limit, because the 576 lane bits and the records
       crossed its centre.
     - All top logic moves to strips outside the 2x2 array. The gaps between
       partitions are channels of at most 10 um with repeaters only.
     - floorplan check (channels of 4.32 and 9.72 um) and global route of
       the north strip (at most 56% of its tracks used), run top-p1. Global
       route with the partitions' routed views left no overflow in the
       north strip (882 in all, run top-g12, and 283 in all after the
       second-pass tree, run top-r4). The first detailed route left 29
       faults, all at partition edges in the column channel and none in the
       north strip (run top-r2). With the column channel closed to cells the
       third-pass route left 54, at the column channel edges beside the
       north row (run top-r5); they stay open
   * - R6
     - high
     - Prune answers and lane ready ran from partition flops to the north
       pins without a register. The ready path missed its 578 ps by about
       80 ps, and adding a register broke the bound of 8 cycles.
     - The top has no lane register, because slices capture lane words at the
       accepting edge. The cycle gained pays for prune and ready registers in
       the north strip. A box is sampled at edge 5, or at edge 8 with three
       boxes ahead.
     - latency assertion on every box in every bench run, bench-2. Placed
       timing at SS, run top-p1: ready +98 ps, prune registers +940 ps; the
       lane paths to the south row miss (P1). Routed (run top-r2, flow SDC
       on its extraction at SS): lane inputs -244.3 ps, ready from the lanes
       -21.4 ps, ready from the occupancy counts +7.4 ps, prune registers
       +133.8 ps, prune outputs -1.4 ps. The lane inputs still miss at
       sign-off (-252.4 ps, run top-s1; -157.5 ps to ``u_slice3`` in the
       flat timing of run top-s3), and in the third pass the prune
       registers of ``u_slice2`` miss by 254.3 ps through the reset tree
       (run top-s3). Both stay open
   * - R7
     - medium
     - Two warps could complete in one cycle, but the completion port reports
       one warp and has no ready, so one completion was lost. One warp
       finishing on both write ports in one cycle needed a decrement of two.
     - Warp counts take one increment and two decrements a cycle. A
       completion sets a pending bit, and pending warps are reported one a
       cycle.
     - ``+test=launch``, bench-2
   * - R8
     - medium
     - Compared as unsigned integers, -0.0 (0x80000000) lies beyond +inf. A
       box with an entry of -0.0 was pruned, a hit at -0.0 did not replace,
       and a NaN box was pruned.
     - A distance with its sign bit set is taken as +0.0. A NaN hit does not
       replace and a NaN box is not pruned.
     - ``+test=distances``, bench-2
   * - R9
     - medium
     - In capture the four scan clock ports pulse together but are separate
       nets. A skew of 60 ps let a short path from the top to ``u_slice3``
       take the new value, so capture disagreed with the test model while
       sign-off at zero skew passed.
     - The integration notes allow at most 50 ps of skew between the ports,
       and the capture SDC adds it to the hold uncertainty between phases. The
       capture pulse follows the last shift edge by at least one shift
       period.
     - capture-mode sign-off of the top (run top-s1): hold fails by 471 ps,
       from the clock muxes' placement, not from the phase skew. With the
       muxes at one root it still failed by 645.5 ps (run top-s3), because
       the axi_clk registers came 0.6 ns after the core_clk registers
       whenever scan_clk0 passed the muxes. The fourth-pass tree balances
       the mux inputs in front of the muxes: 401.9 against 392.8 ps in the
       capture probe (run top-c16). Routed and signed off since: capture
       hold +5.1 ps at FF, and port skew 36.9 ps at SS in capture, inside
       the 50 ps of the integration notes (top-s17, ``top_tenth_pass.rst``).
       The scan shift simulation through all 8 chains passes on the final
       netlists of both levels (runs/own_checks.rst)
   * - R10
     - low
     - One warp and register field served both write ports, and one tag field
       all four answer ports. Only one write or one answer could leave in a
       cycle.
     - Each write port and each answer port has its own fields.
     - ``+test=random`` and ``+test=workload``, with both write ports and all
       answer ports busy in one cycle, bench-2
   * - R11
     - low
     - The sustained workload as planned held only hits, instance messages
       and ray dones, so it could not show a fault in the box path.
     - The workload sends one word per slice per cycle, about half of them
       boxes and one in sixteen a ray done.
     - ``+test=workload`` and its ``FIGURE`` line, bench-2
   * - S1
     - medium
     - A NaN with its sign bit set (0xFFC00000) became +0.0 under the sign
       clamp and replaced a real hit.
     - The NaN flag is taken from the raw distance, for either sign, before
       the clamp, and is carried with the message.
     - ``+test=distances`` with NaNs of both signs for hits and boxes,
       bench-2
   * - S2
     - high
     - A reset asserted asynchronously reached the AXI-domain flops at
       different times. A write strobe could survive while its address
       cleared, and the write changed configuration that an AXI reset alone
       must leave untouched.
     - Reset assertion is synchronized as well as release, and ports and
       logic use the same synchronized reset.
     - ``+test=resets`` (AXI reset alone at each phase in mid-traffic, CTRL
       unchanged), bench-2
   * - S3
     - high
     - A refused launch that carried ``launch_last`` left its warp incomplete
       for good.
     - A refused launch still records ``launch_last``. A warp completes when
       its last launch is recorded and its count is zero, in the cycle of the
       refusal too.
     - ``+test=launch``, bench-2
   * - P1
     - high
     - The south-row partitions were mirrored, so their pins faced the south
       strip and every lane bit crossed both partition rows to reach them.
       Placed at SS, the path from ``trv_data[3]`` to ``u_slice2/lane_box[0]``
       missed by 153 ps (run top-p1), with the slice's own queue path already
       taking 380 ps of the cycle. After moving to a lane register, global
       route still took the lanes to the south row down the east strip and
       along the south strip on M2, and repair left -122.6 ps (run top-g3).
     - Every lane input of a slice ends at a flop of its lane register, and
       the budget moves to 950 ps outside and 128 ps inside. A box is issued
       from the lane register when the box queue is empty, so the prune
       latency is unchanged. The south row stays mirrored, and each south-row
       pin that a net reaches across the row channel gets its own repeater
       straight above it, so the lane wire runs on M7 without a turn. The
       south row in R0 was tried (top-p4 to top-p6) and dropped, because its
       pins in the row channel and the records crossing it overflowed global
       route 11,472 to 35,247 times.
     - partition placed at +0.1 ps (slice-p7); top placement and global
       route top-p7, top-g7
   * - P2
     - medium
     - Every port-gating AND of the top takes the synchronized core reset,
       whose flop also drives the reset of the whole core domain. Placed at
       SS, the path to ``prune_valid[2]`` misses by 86 ps (run top-p1).
     - Open. Buffering in the top flow brought it to -3.8 ps (run top-p2). A
       second last stage of the synchronizer is not a fix, since the first
       stage must feed one flop only.
     - placed timing of the output paths, planned
   * - L1
     - high
     - Sized at 56%, a lane register of about 560 flops beside a FIFO of 13
       entries grew the partition to 95.904 x 102.6 um (run slice-p5), and
       the die with it.
     - The lane register serves as the last four of the ``FIFO_DEPTH``
       places, so the FIFO keeps 9 entries. The partition came to 17,136
       cells and 91.584 x 98.28 um, smaller than before the change.
     - slice-p7
   * - L2
     - medium
     - Three places in the plan still described the queue write at the
       accepting edge and the issue of the box-queue head only.
     - Plan text corrected (partition interface, stage I, verification).
     - this table's commit
   * - L3
     - low
     - The interface defined ``k`` in the prune latency as the boxes ahead in
       the box queue. Four boxes taken at one edge sit in the lane register,
       so that reading gave edge 5 for the last of them, which is answered at
       edge 8.
     - ``k`` is the number of boxes that the same edge took for the same
       slice on lower lanes. The bench checks every answer at exactly edge
       ``5 + k``.
     - all bench runs, bench-3
   * - L4
     - low
     - Under the ready rule the box queue never holds more than three boxes,
       so its full state is never reached.
     - No change. The plan names a box queue of four, and the queue is used
       in rotation, so every entry is written and read. The unreachable full
       state costs no uncovered line or branch (coverage 100%, bench-3).
     - bench-3 coverage
   * - L5
     - low
     - A box taken one edge after a closer hit on the same ray is now issued
       ahead of the hit and answered 0 where the old design forwarded the hit
       and answered 1.
     - No change. The interface allows the answer, and the case needs a box
       within one cycle of a hit on the same ray. The bench sends it and
       checks the 0, and that boxes 1 to 3 cycles behind a hit answer 1.
     - ``+test=repeat``, ``+test=shift``, bench-3
   * - F1
     - high
     - Counts that include the words taken at the last edge cannot come
       straight from a flop without a popcount and an add on the lane pin
       path, which the 128 ps budget does not hold.
     - The slice adds the queue counts and the lane register's words after
       the flops, and the two count outputs get 600 ps outside (478 ps in the
       slice). Placed at SS they have +2.8 ps; in the top they feed only the
       ready compare.
     - slice-p7, top-p4
   * - F2
     - medium
     - The plan did not say how the lane register holds waiting words. A hold
       mux on the 576 data flops would break the 128 ps pin budget.
     - A clock gate with an enable from registered state holds the data
       flops. Only the valid and box flag flops carry a mux.
     - slice-p7 (lane inputs +0.1 ps)
   * - F3
     - low
     - "Four free entries" read against the 9-entry FIFO gives a different
       ready threshold than four free places of ``FIFO_DEPTH``.
     - Both documents say places, lane register included.
     - ``+test=workload`` ready assertion, bench-3
   * - F4
     - low
     - At a depth of 7 the FIFO has 3 entries, so four waiting words never
       fit and ready stays low for good.
     - The plan gives eight as the least depth, and the RTL stops elaboration
       below it.
     - elaboration check in ``hrm_slice``
   * - F5
     - low
     - The plan counted 779 partition pins, before the four box flags.
     - Corrected to 783 pins over 75.2 um.
     - this table's commit
   * - C3
     - high
     - The prune answers of ``u_slice2`` miss setup by 214.2 ps (top-r6).
       Every port ready and valid was ANDed with the core domain's
       synchronized reset, which reaches the north strip from the west
       column through the reset buffer tree and three channel crossings.
     - Each port group gates with its own copy of the synchronized reset
       (``u_core_reset_sync/g_port[0..4]``, ``u_axi_reset_sync/g_port[0]``),
       kept in synthesis and placed among the gates it feeds. The copies
       and ``tree_n``, which drives the reset tree, form a third stage loaded
       from ``sync_n``, so the ports switch at the edge at which their logic
       enters or leaves reset. The first version loaded the copies from the
       first stage ``meta_n``, which failed the crossings check and let a
       late-resolving ``meta_n`` open a port one cycle before its logic left
       reset. A domain now enters and leaves reset one ``axi_clk`` period
       later.
     - ``+test=resets`` and the reset monitors of every run, bench-5;
       crossings on the placed top (``reset/core_rst_n`` passes), top-p17;
       prune answer timing after the clock tree pending
   * - C4
     - high
     - The enables of the writer's output clock gates miss setup from
       ``rbw_ready`` by 389.6 ps (top-s4) and 208.8 ps (top-r6). One gate
       held all 73 output flops of a write port, so its clock pin came a
       whole subtree ahead of its registers.
     - Four gates a port, one for each output word (value 32 flops, lane
       mask 16, warp and register 14, ray and last flag 11), each placed
       among its registers. A registered ``rbw_ready`` would also close the
       path but changes the port's behaviour, so it was not taken.
     - ``+test=random`` with ``rbw_ready`` stalls and every other run,
       bench-4; layout figure pending
   * - C9
     - medium
     - The top's chains started in the top segment, and the scan stage joined
       ``u_slice0`` to ``u_slice3`` in series after synthesis, while the RTL
       tied the 32 partition scan inputs low. equiv and rtl compare the
       inputs of every hardened block, so both failed on those 32 pins, and
       ``[[inserted]]`` can name only top ports. The design could not reach
       sign-off on those two checks.
     - The RTL carries the links: ``scan_in`` into ``u_slice0``, each
       partition's ``scan_out`` into the next one's ``scan_in``, and
       ``u_slice3`` on to the top segment, which the scan stage inserts in
       front of ``scan_out``. The step from phase 3 to phase 0 passes
       ``u_slice3``'s own lockup latch with 1.25 ns of hold and 3.75 ns of
       setup, as every other step, so no latch is added. Stitching rewires
       only ``scan_out``.
     - run top-p16 (placed): floorplan check of the chains, and the scan
       shift simulation on the placed netlist through all 8 chains (9,632
       cycles), which fails on chains 5 and 6 with their ``u_slice2`` links
       swapped. equiv and rtl need the routed top and have not run on this
       RTL. Layout figures pending
   * - C1
     - high
     - The top registers sat at 811.3 ps at SS after 982 and 333 delay
       buffers on the routed wires (top-r6), against 287 ps of insertion in
       the partition. At 5% derate that much latency costs boundary paths
       about 80 ps, and the leaf-by-leaf balance added hold buffers,
       congestion and clock power, and left ``u_slice0`` 152.7 ps early
       after global route in top-r7.
     - A designed trunk tree. From the mux root where the row and column
       channels cross, BUFx16f trunks run to each partition clock pin, to
       the registers and clock gates of each strip and to the ``axi_clk``
       registers, with a double-width rule where they cross the array. The
       delay that the partition insertion calls for is put once on each
       branch, in front of its end buffer or gate, and clock gates stand
       among their registers. The stage after global route balances the
       same branches.
     - top-c19 (tree: 462.1 ps, 64 delay buffers, 1.22 mW clock power
       against 623.6 ps, 597 and 2.33 mW in top-c16); routed figures in
       ``top_fifth_pass.rst``. The balance measured every register at the
       rising edge, while the scan-out lockup latches act on the falling
       one, which reaches them later through the delay buffers; it now
       measures each register at its active edge, as the port-skew check
       does: port skew 88.5 to 59.9 ps against 55.6 ps (top-s10, top-s11),
       ``top_eighth_pass.rst``. The scan-out lockup latches are now held
       at their pins through placement and form the east strip's branch,
       and registers far from the ``axi_clk`` group get trunks of their
       own: port skew 71.5 to 28.9 ps and ``scan_out[2]`` -11.1 ps to a
       pass (top-s13, top-s15). Clock slew then failed at the writer's hold
       gates, whose registers lie in two strips (155.7 ps at TT); the tree
       stage now copies such a gate for each further strip (tree probe
       top-c31), ``top_ninth_pass.rst``. Routed with the copies (top-r17,
       ECO top-e5): clock slew 36.3 ps at TT with no pin over 60 ps, port
       skew 29.6 ps, and the ``clocks`` check passes (top-s17,
       ``top_tenth_pass.rst``)
   * - C2
     - high
     - ``u_slice1/rec_valid`` drove 43.6 fF of wire in 430.8 ps from the
       partition's own output cell (top-r6), and its slow edge made the
       next gate 253.3 ps long. 1,009 bits of the launch active array
       failed behind it.
     - At the top, a BUFx4 at every partition output whose net reaches past
       20 um (331 of 704 pins), placed at the pin. In the partition, outputs
       are loaded by port group with the largest load that the routed top
       shows (23 to 37 fF, top-r5), so the partition sizes its own drivers.
     - top-p18 (placement); routed figures in ``top_fifth_pass.rst``;
       partition loads in ``slice_eco_route.rst``. The lane bits to the
       south row kept missing after that (-120 to -400 ps at global route)
       because the global router halves M7 over every gcell that a macro's
       M6 obstruction covers, which left 4 tracks a gcell over the array
       for 6 lane pins a gcell. The top now reads the partition abstract
       without its M6 obstruction and closes M6 with its own obstructions:
       overflow 1,431 to 0 on the same database (top-g25, top-g26), and
       global-route setup -444.0 to -27.8 ps with the placement fix of
       the prune answers (top-r9, top-r10); ``top_sixth_pass.rst``. The
       lane bits into the south row still missed by 87.7 ps routed
       (top-s10): the placer's timing repair had buffered them round the
       array through the east strip, about 400 um for a 210 um drop. The
       top now puts a BUFx12f drop buffer above each north lane pin that
       drives its south twin straight down on M7 (206.7 um of M7 in
       213.2 um of wire), and the top's ECO swaps thresholds over up to
       300 missing endpoints in two rounds; the drop rows' IR drop is the
       new cost. ``top_eighth_pass.rst``: top-r13, top-e1 and top-s12
       (setup -0.4 ps at SS, no lane bit; IR 2.12%). Global-route repair
       now keeps slew 20% inside the limit and the top's ECO repairs slew
       on the routed wires: 42 slew misses at SS to none (top-s13,
       top-s15). The drops reach the south lane pins with 372 ps of slew,
       which the partition view, one setup number a pin at an ideal
       transition, does not carry; that is why flat timing reads the lane
       bits 47 ps worse than the top's sign-off (``top_ninth_pass.rst``).
       Each drop is now cut by a BUFx6f relay in the row channel: south
       lane pins 290 to 102 ps of mean slew at SS at global route (top-g38,
       top-g39); routed, setup +13.2 ps at sign-off and no lane bit in flat
       timing's misses (top-s17, -50.0 ps in top-r14's flat timing). The
       control inputs still reach the partition pins with 200 to 310 ps and
       miss flat timing by 27.4 ps (``top_tenth_pass.rst``)
   * - C5
     - medium
     - VSS dropped 2.22% at the west edge against the top's 1.8% (top-s3).
       The bank grid's halo equalled the placement keep-out, so the core M5
       stripes stopped 0.05 um short of the rail under a destination bank,
       which was then fed along M1 and M2. The power check also took every
       SRAM at the kit's Liberty figure, 10.1 mW a partition against the
       specification's 3.6 mW.
     - The bank halo is halved, M8 straps are widened to 1.8 um every 6 um
       and the M7 offset is derived from the column channel. At the top each
       partition counts its logic power plus the specification's SRAM
       estimates (9.1 mW). The partition keeps the Liberty figure, which the
       configuration cannot lower and which is the higher one on the
       sustained workload.
     - top-s5p probe on the routed top-r5 with the new grid: 1.56% VSS,
       1.42% VDD; routed figures in ``top_fifth_pass.rst``
   * - C6
     - medium
     - 67 router markers on the third pass (top-s2): 51 M6 shorts at the
       column channel edges beside the north row, and 11 M6 jogs over
       ``u_slice0`` on partition supply pins, where every M7 track left in
       the channel was taken and two grid straps stood in it. Two of the
       jogs made the LVS short from VDD to VSS.
     - M1 to M6 are closed over the column channel beside the partitions,
       and the M7 straps are offset so that no strap lands in the channel.
     - top-r7 (first global route overflow 46 against 441 in top-r6, M6 15
       against 336); routed figures in ``top_fifth_pass.rst``
   * - C7
     - medium
     - Repair that adds cells to the routed partition stopped on DRT-1231
       (slice-e1, slice-e2), so the ECO stage ran with threshold swaps only
       and the partition's last hold miss (-2.0 ps at FF from
       ``scan_in[0]``, slice-s12) stayed open. A second
       ``detailed_route`` in the same session reuses the router's design
       from the first and stops on the same pin. The stage also converted
       ``-slack_max`` to ps a second time, so it swapped only cells on
       paths at or below 0 ps.
     - Each route attempt of the ECO stage runs in an openroad process of
       its own; an attempt that stops on DRT-1231 removes the named nets'
       wires, writes the database and hands over to the next (at most
       four). The slack bound is passed once. Hold is repaired wherever an
       endpoint is short of 8 ps, and buffers on such paths are taken down
       a drive strength where that gains.
     - slice-e5 (49 hold buffers added and routed clean in the first
       attempt; flow hold +5.1 ps), slice-s13 and slice-s14 (sign-off hold
       +3.5 and +3.9 ps at FF); ``slice_eco_route.rst``. In slice-r11 the
       route met DRT-1231 in its first two attempts and routed clean in
       the third (42 hold buffers), and the partition signed off (slice-s18);
       ``top_sixth_pass.rst``
   * - C8
     - high
     - Top hold was -545.2 ps in shift and -645.5 ps in capture at SS
       (top-s4), and hold repair saw the functional SDC only. On the
       fourth-pass tree at global route capture still had 286 endpoints,
       worst -43.4 ps at FF (top-r6).
     - The shift and capture clocks now run through the functional muxes at
       the root onto the same trunks, so they inherit the balance. A repair
       of every mode in one session was tried with OpenSTA modes and stops
       in OpenROAD 26Q2 on the reference-pin input delays of the mode SDCs
       (ORD-2018), so it is not in the flow. Capture still missed by
       -62.0 ps on 978 endpoints (top-s8) and -53.6 ps on 960 (release
       1.0, top-s9): the capture SDC adds 50 ps of port skew between
       phases, which func does not have. The global-route repair now
       sees it in the func session as a hold uncertainty on the clock pins
       of ``u_slice1`` to ``u_slice3`` and a minimum delay from them,
       frees the kit's hold buffers for hold repair, and reads the SDC
       again on the balanced tree (a51068c). On the same tree, the routed
       top-r12 reads capture hold -12.8 ps at FF on 7 endpoints, shift
       -0.1 ps on 1, against -62.0 ps and -9.6 ps in top-s8. The flow SDC
       now times the reset pins as capture does, and ``axi_rst_n`` holds
       by +16.4 ps in capture at FF (top-s11); capture then missed by
       14.8 ps on 35 outputs of ``u_slice1`` into the writer and prune
       registers after the route of top-r13. The reset inputs now carry the
       AXI margin, and the top's ECO repairs hold with the allowances set:
       hold passes in every mode (capture FF +6.9 ps, top-s15; -0.4 ps in
       top-s13). Setting the allowances had taken the 33 ps setup
       uncertainty off the partition clock pins, which the ECO then missed
       (top-s14, -24.6 ps on 55 lane bits); each pin now gets it back, and
       the stage stops if setup moves. The ECO's hold repair with the
       allowances put six BUFx2 on one lane bit (top-e3, -107.2 ps in
       top-s15); drop and relay nets now take no hold buffer there: hold
       +5.1 ps at FF in every mode with setup +13.2 ps (top-s17).
     - sign-off of the routed fifth pass, ``top_fifth_pass.rst``; probes
       top-g28 to top-g32 and routed run top-r12, ``top_seventh_pass.rst``;
       top-s11, ``top_eighth_pass.rst``; top-s14 and top-s15,
       ``top_ninth_pass.rst``; top-s17, ``top_tenth_pass.rst``
   * - C10
     - high
     - A launch reached the warp counts two edges after it was taken, and a
       record finish one edge after its last write, so a launch taken at the
       last write's edge or the next one arrived after the report had been
       loaded. A refused second last launch gave a second report, a warp was
       reported while a new ray of it was still to be written, and a warp
       completed by a refused last launch at another warp's last write was
       reported after it.
     - The warp counts take a finish one edge later, so that it meets a
       launch taken at the same edge. The reporter passes over a pending
       warp while a launch for it is in the launch buffer or the outcome
       register. A launch taken before the edge at which ``launch_done_valid``
       rises for its warp counts toward that completion.
     - ``+test=launch`` (cases of a second last launch, a launch at and after
       the last write, two completions at one edge, launches held by a bank
       read) and the late launches of ``+test=random``, bench-6; top
       layout top-e12, whose netlist passes equivalence with the RTL and
       gate-level simulation in sign-off run top-s24
       (``top_fourteenth_pass.rst``)
   * - C11
     - medium
     - A read accepted at the edge at which the core domain enters reset
       returned 0, because the core reset cleared the read register before
       the front end took its value.
     - The read register is left out of the core reset.
     - ``+test=resets`` (ID and CTRL read at the reset entry edge), bench-6;
       top layout top-e12, sign-off run top-s24 as for C10
