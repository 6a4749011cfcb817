Runs
====

Every run that decided something is in this table, failed ones included.
Slack is at the SS corner with the flow SDC (5% derates, 10% on the macros,
33 ps setup uncertainty), with ideal clocks before the clock tree. Cell area
excludes taps, fill and macros. A dash means the stage was not reached.

Partition ``hrm_slice``
-----------------------

=========== ================================ ========= ======== ======== ====== ======== ===== ========== ========================================
run         RTL                              stage     WNS ps   TNS ns   hold   overflow DRC   cell area  note
=========== ================================ ========= ======== ======== ====== ======== ===== ========== ========================================
slice-p1    FIFO 12, type decode in slice    placement -114.9   -173.2   -      -        -     -          first synthesis: 18,702 cells
slice-p2    FIFO 12, type decode in slice    placement -92.2    -125.7   -      -        -     -          input buffers, pins interleaved by bit
slice-p3    FIFO 12, type decode in slice    placement -56.8    -62.6    -      -        -     3,034 um2  second repair round; SLVT 27.7% of cells
slice-p4    FIFO 13, ``lane_box``, 0a6443a   placement -54.9    -60.0    -      -        -     3,188 um2  SLVT 11.7%; 19,406 cells placed
slice-p5    lane register, FIFO of 13        placement +3.6     0        -      -        -     3,362 um2  SLVT 0.0%; 19,774 cells; 95.904 x 102.6 um
slice-p6    register as last 4 FIFO places   placement -25.1    -0.08    -      -        -     2,901 um2  count outputs miss; 17,226 cells
slice-p7    count outputs 600 ps, 611d05e    placement +0.1     0        -      -        -     2,893 um2  SLVT 0.1%; 17,136 cells; 91.584 x 98.28 um
slice-p8    as slice-p7, 385e9d0             placement +0.1     0        -      -        -     2,893 um2  the same run on a new machine: same figures
=========== ================================ ========= ======== ======== ====== ======== ===== ========== ========================================

Records: ``slice_fifo_depth.rst`` (the depth from the first count),
``slice_lane_path.rst`` (the lane input path) and ``lane_register.rst``
(runs slice-p5 to slice-p7).

Bench and mutants
-----------------

=========== ======== ================================== ================ =================== ============
run         commit   bench (11 runs)                    mutants, all     mutants, control    coverage
=========== ======== ================================== ================ =================== ============
bench-1     c31a297  pass, 4,000 results per kilocycle  25 of 30 (fail)  17 of 20            pass
bench-2     9e18296  pass, 4,000 results per kilocycle  29 of 30         19 of 20            100% lines and branches
bench-3     611d05e  pass, 4,000 results per kilocycle  29 of 30         19 of 20            100% (551 lines, 204 branches)
bench-4     9199720  pass, 4,000 results per kilocycle  28 of 30         19 of 20            100% (563 lines, 212 branches)
bench-5     29afb8d  pass, 4,000 results per kilocycle  29 of 30         19 of 20            100% (565 lines, 212 branches)
bench-6     90c87d9  pass, 4,000 results per kilocycle  30 of 30         20 of 20            100% (575 lines, 212 branches)
bench-7     07b60b3  pass, 4,000 results per kilocycle  30 of 30         20 of 20            100% (575 lines, 212 branches)
=========== ======== ================================== ================ =================== ============

Record: ``bench_mutants.rst``.

Partition back end
------------------

=========== ======== ============= ======== ======== ======= ======== ====== ========== ================================================
run         commit   stage         WNS ps   TNS ns   hold ps overflow DRC    cell area  note
=========== ======== ============= ======== ======== ======= ======== ====== ========== ================================================
slice-r1    d7aac9a  routed, GDS   -161.7   -238.7   +4.4    0        11,709 3,694 um2  flow report after routing; DRC is the sign-off router check
slice-s1    d7aac9a  sign-off run  -158.9   -233     +3.8    -        11,632 3,694 um2  ``signoff run signoff/hrm_slice.toml``: SIGNOFF FAIL
slice-s2    adbaf00  sign-off run  -158.9   -233     +3.8    -        0      3,694 um2  ECO stage reroutes and writes before extraction; routing, drc, lvs, structure pass
slice-r5    28068c0  routed, GDS   -13.0    -0.07    +0.5    0        0      -          lane register; ECO route stopped on DRT-1231, run with ECO_REPAIR=0
slice-s3    28068c0  sign-off run  -62.6    -        -37.4   -        0      3,268 um2  structure, equiv, rtl fail on a loop through each scan_out; lane hold in shift
slice-r6    5b6c3c0  routed, GDS   -9.1     -0.04    -0.1    0        0      -          scan_out nets renamed, 80 ps lane hold outside, repair margins; ECO_REPAIR=0
slice-s4    5b6c3c0  sign-off run  -31.7    -        -2.8    -        0      3,269 um2  26 checks pass; slack open (func SS -1.2 ps); IR 0.46%
slice-s5    5b6c3c0  sign-off run  -31.7    -        -2.8    -        0      3,269 um2  the same layout with ``--record``: runs/signoff.csv written
slice-r7    385e9d0  routed, GDS   -9.1     -0.04    -0.1    0        0      3,269 um2  repeat of slice-r6 on a new machine; ECO_REPAIR=0
slice-e1    385e9d0  ECO           -        -        -       -        665    -          DRT-1231 twice, then every signal wire removed: 665 violations left, 638 of them clock nets against the rails (57 min)
slice-e2    -        ECO           -        -        -       -        10,711 -          nets of every cell within 2 um of a changed cell routed again (5,806): DRT-1231 on the same pin, stopped
slice-s6    3941424  sign-off run  -1.2     -        -2.8    -        0      3,269 um2  on slice-r7: 26 checks pass, slack open; shift +45.2 ps with the counts' new budget; IR 0.47%
slice-s7    5039782  sign-off run  -1.2     -        -2.8    -        0      3,269 um2  the same layout with ``--record``: runs/signoff.csv written again; SIGNOFF OPEN, only slack
slice-s8    22b8efa  sign-off run  -1.2     -        -2.8    -        0      3,269 um2  the same layout again: SIGNOFF OPEN, 27 pass, only slack; record within 2% of slice-s7
slice-s9    4af6a0a  sign-off run  -1.2     -        -2.8    -        0      3,269 um2  shift-workload variant as hrm_slice-shift with ``--record``: SIGNOFF OPEN, 26 pass; 5.87 mW, IR 0.10%
slice-s10   421f84d  sign-off run  -1.2     -        -2.8    -        0      3,269 um2  slice-r7 again in make signoff (clean clone): SIGNOFF OPEN, 26 pass, only slack; 15.61 mW, IR 0.47%; shift variant 5.87 mW, IR 0.10%
slice-e3    973fe6f  ECO           -5.4     -0.02    +0.7    -        -      3,269 um2  threshold swaps on slice-r7, no new route: 7 swaps, flow SDC -9.1 to -5.4 ps setup, -0.1 to +0.7 ps hold; 40 s
slice-s12   973fe6f  sign-off run  met      -        -2.0    -        0      3,269 um2  on slice-e3, both workloads: SIGNOFF OPEN, 26 pass, only slack; setup met, hold -2.0 ps at FF on 2 scan inputs (scan_in[0]); not recorded in runs/signoff.csv
slice-e4    -        ECO           -        -        -       -        -      -          new ECO stage (own process per route attempt, swap limits in ps) on slice-r7 at one thread, new loads: 103 swaps, 55 hold buffers, 4 sized, 153 nets; stopped by hand in the first route pass
slice-p9    -        tree          -7.9     -0.03    -2.3    -        -      -          BUFx2_R as scan_in port buffer: 60 ps at SS, no hold buffer fits behind it; dropped (with dont_touch, hold repair stopped on RSZ-3009)
slice-r8    -        routed        -13.3    -0.06    -5.4    0        0      3,282 um2  tree of a1746b1: output loads by port group (23, 37, 29, 27 fF); route 43 min on 6 threads
slice-e5    -        ECO, GDS      -9.0     -0.04    +5.1    -        0      3,286 um2  tree of 75e8bb4 on slice-r8: 66 swaps, 49 hold buffers, 3 buffers sized, 103 nets routed clean at the first attempt (24 min); views
slice-s13   -        sign-off run  -31.4    -        +3.5    -        0      3,286 um2  on slice-e5, both workloads: SIGNOFF FAIL on record only (setup figure moved), slack open: scan_out[0] -31.4 ps shift/capture SS, lane_valid -3.9 ps func/mbist SS; hold met; 15.75 mW, IR 0.52%; shift 5.98 mW, IR 0.24%
slice-r9    aa797a8  ECO, GDS      -13.4    -0.05    +5.7    0        0      3,287 um2  tree to GDS again with a BUFx8 on each scan output in place of the BUFx4; views
slice-s14   aa797a8  sign-off run  -22.0    -        +3.9    -        0      3,287 um2  on slice-r9, both workloads SIGNOFF OPEN, 26 pass, slack only: scan_out[0] -22.0 ps shift/capture SS, lane_valid -7.1 ps func/mbist SS; hold met; 15.75 mW
slice-r10   39c034e  ECO, GDS      -13.4    -0.05    +5.7    0        0      3,287 um2  release run (make signoff in a clean clone): 58 swaps, 43 hold buffers; views
slice-s15   39c034e  sign-off run  -22.0    -        +3.9    -        0      3,287 um2  on slice-r10, sustained: SIGNOFF OPEN, 27 pass, slack only: scan_out[0] -22.0 ps, lane_valid -7.1 ps; 15.75 mW, IR 0.52%
slice-r11   0a461cf  ECO, GDS      +6.4     0        +5.9    0        0      3,284 um2  lockup latches held at the scan outputs, BUFx4 skew on the lane valid and box flops' clocks; tree -0.6 ps, GR -6.7 ps; ECO route met DRT-1231 twice, clean at the third attempt
slice-s17   0a461cf  sign-off run  +11.0    -        +4.0    -        0      3,284 um2  on slice-r11: SIGNOFF FAIL, 27 pass, slack fails only on the pending row that nothing fills any more; scan_out +46.5 ps shift SS; 15.80 mW
slice-s18   b4e2ae7  sign-off run  +11.0    -        +4.0    -        0      3,284 um2  the same layout without the pending row: SIGNOFF PASS, 28 pass
slice-s18s  b4e2ae7  sign-off run  +11.0    -        +4.0    -        0      3,284 um2  shift workload: every check passes but record (power 6.61 mW against the 5.87 mW recorded for slice-r7)
slice-s19s  464994e  sign-off run  +11.0    -        +4.0    -        0      3,284 um2  the same with ``--record``: SIGNOFF PASS hrm_slice-shift, 27 pass; 6.61 mW, IR 0.28%
slice-r12   010a8ea  ECO, GDS      +6.4     0        +5.9    0        0      3,284 um2  release 1.0 run (make signoff in a clean clone): netlist and views identical to slice-r11; ECO route met DRT-1231 twice, clean at the third attempt
slice-s20   010a8ea  sign-off run  +11.0    -        +4.0    -        0      3,284 um2  on slice-r12: SIGNOFF PASS, 28 pass; 15.80 mW
slice-s20s  010a8ea  sign-off run  +11.0    -        +4.0    -        0      3,284 um2  shift workload: SIGNOFF PASS, 28 pass; 6.61 mW
slice-r14   4a1550a  ECO, GDS      +6.4     0        +5.9    0        0      3,284 um2  rebuild from the committed files on a new machine (77 min on 8 threads): placement, global route, ECO and final figures as slice-r12; checksums in top_twelfth_pass.rst
slice-s21   4a1550a  sign-off run  +11.0    -        +4.0    -        0      3,284 um2  on slice-r14, signoff 1.6d: SIGNOFF PASS, 29 pass; 15.80 mW, IR 0.52%
slice-s21s  4a1550a  sign-off run  +11.0    -        +4.0    -        0      3,284 um2  shift workload: SIGNOFF PASS, 29 pass; 6.61 mW, IR 0.28%
slice-r15   518d5f0  ECO, GDS      +6.5     0        +7.3    0        0      3,278 um2  from the tree on, SDC read after the parasitics (bd7278e): tree -0.3, GR +1.0, routed -2.1 ps; ECO 41 swaps, 104 nets, DRT-1231 in 3 of 4 route attempts; fast view on shortest paths
slice-s22   518d5f0  sign-off run  +5.4     -        +7.2    -        0      3,278 um2  on slice-r15: SIGNOFF PASS, 29 pass; 15.65 mW, IR 0.45%
slice-s22s  518d5f0  sign-off run  +5.4     -        +7.2    -        0      3,278 um2  shift workload: SIGNOFF PASS, 29 pass; 6.55 mW, IR 0.28%
=========== ======== ============= ======== ======== ======= ======== ====== ========== ================================================

Records: ``slice_first_signoff.rst`` (both runs), ``slice_threshold_swaps.rst`` (runs slice-e3 and slice-s12) and ``slice_eco_route.rst`` (runs slice-e4 to slice-s13).

Top
---

=========== ======== ============= ======== ======== ======= ======== ====== ========================================================
run         commit   stage         WNS ps   TNS ns   hold    overflow DRC    note
=========== ======== ============= ======== ======== ======= ======== ====== ========================================================
top-p0      b192319  placement     -173.4   -3.8     -       -        -      first placement, before ``lane_box``; lanes to ``u_slice2`` -173 ps
top-p1      d7aac9a  placement     -159.1   -3.3     -       -        -      routed partition views; lanes -153 ps, ready +98 ps, prune out -86 ps
top-g1      d7aac9a  global route  -274.0   -134.2   -       50,404   -      overflow mostly on M3 (28,049)
top-p2      73a8d0e  placement     -167.3   -2.24    -       -        -      final top flow: channel repeaters by script, lane logic kept in the north strip; SLVT 31.5%
top-g2      73a8d0e  global route  -206     -172.8   -       1,050    -      M8 opened with zero capacity; TNS is mostly ``scan_en`` timed as data
top-p3      -        placement     -2.1     -0.03    -       -        -      lane register in the partitions (first version); lanes -1.6 ps; SLVT 27.9%
top-g3      -        global route  -158.9   -127.6   -       1,280    -      lanes to ``u_slice2`` -108.3 ps, routed on M2 along the south strip
top-g3r     -        GR repair     -122.6   -45.5    -       -        -      repair on global-route parasitics, on a copy of top-g3
top-p4      611d05e  placement     -99.1    -0.98    -       -        -      south row in R0, SLVT-free synthesis; writer split between the rows
top-g4      611d05e  global route  -235.7   -28.7    -       11,472   -      overflow over the north row and in the row channel
top-p5      -        placement     -17.2    -0.07    -       -        -      writer cells moved into the south strip after placement
top-g5      -        global route  -208.1   -146.1   -       35,247   -      writer crowded at the ends of the south strip
top-p6      -        placement     -0.95    -0.002   -       -        -      writer held in the south strip by a region; SLVT 0.4%
top-g6      -        global route  -224.7   -199.9   -       19,732   -      south row in R0 dropped after this run
top-p8      -        placement     -4.3     -0.01    -       -        -      south row MX, a channel repeater for each far partition pin
top-g8      -        global route  -202.9   -30.2    -       3,656    -      overflow in the north strip and the column channel at its mouth
top-r1      faac36b  tree, GR      -893.2   -120.3   -188.4  9,883    -      after the tree -30.1 ps, +6.7 ps hold; first global route, repair stopped after 50 min
top-p9      385e9d0  placement     -4.3     -0.01    -       -        -      repeat of top-p8 (placed partition views): same figures
top-g9      385e9d0  global route  -202.9   -30.2    -       3,656    -      2,036 in the north strip, where the active array had spread
top-p10     e0dd4bf  placement     -3.9     -0.01    -       -        -      launch pins beside the south row (placed views)
top-g10     e0dd4bf  global route  -317.6   -128.1   -       1,391    -      north strip 0
top-p11     e0dd4bf  placement     +5.1     0        -       -        -      routed partition views (slice-r7); ``ready_occ`` +79.5 ps
top-g11     e0dd4bf  global route  -364.2   -35.1    -       1,580    -      lane bits to the south row detour round full M7 columns
top-g12     203772d  global route  -119.8   -9.9     -       882      -      M7 keeps all its tracks
top-r2      203772d  tree, GR      -293.7   -4.5     -19.7   189      -      tree -21.5 ps, hold -97.8 ps (repair stopped at 50 buffers); GR repair 25 min
top-r2      c354cad  routed, final -244.3   -20.4    -26.0   -        29     -          first routed top: 15,767 to 29 violations in 64 iterations (M6 shorts at the partition edges); 31,412 cells; 193 slew misses
top-s1      667586f  sign-off run  -337.6   -        -471.3  -        29     4,021 um2  first top sign-off: SIGNOFF FAIL, 18 pass; IR 1.834% VSS; power 27.1 mW; shift variant 7.51 mW, IR 0.55%; drc 16 M6 bends
top-r3      -        tree, GR      -136.0   -84.9    -113.2  374      -      hold repair allowed to cost setup: tree -75.3 ps, +6.9 ps hold (1,947 buffers); at GR hold -140.6 ps on 1,214 endpoints; stopped, dropped
top-p12     eb85879  placement     -1.6     -0.01    -       -        -      -          muxes at one root, feed buffer in front of each channel repeater, BUFx4 repeaters, M7 values from extraction, edge keep-outs, bumps a quarter pitch in
top-g13     eb85879  global route  -572.0   -712.9   -130.8  2,288    -      -          the same, with the new tree: feed and repeater nets overflow the row channel; stopped, feeds dropped
top-p13     b974b19  placement     +1.3     0        -       -        -      -          no feeds, no repeaters in the west column and east strip
top-c13     b974b19  tree          -58.3    -0.51    +6.6    -        -      4,275 um2  leaf balance (1,214 delay buffers); partitions within 3 ps of the top registers at SS
top-r4      22b8efa  GR, repair    -399.3   -9.33    -7.0    283      -      4,965 um2  clock balance again after global route (1,492 buffers); lane_data[52] detours; clean-clone make signoff; detailed route stopped at 806 violations after 22 iterations
top-c14     be4aecf  tree          -17.1    -0.05    +7.1    -        -      4,121 um2  partition clock nets delayed with BUFx12 (3 to 7 each); partitions within 4.7 ps of the top registers at SS; hold buffers 4.8%; global route stopped after probe top-r4p
top-r4p     be4aecf  probe route   -        -        -       -        851    -          top-r4's global route with the obstructions at the partition outlines: 17,024, 3,412, 2,683, 1,063 to 851 violations after 10 iterations, 747 of 956 within 1.6 um of the column channel; stopped
top-p14     24e9a68  placement     -        -        -       -        -      -          column channel closed by a placement blockage: check_placement failed on the 1,456 taps inside it (DPL-0033)
top-p15     8ed1538  placement     +7.2     0        -       -        -      -          rows under 3 um dropped: no cells in the column channel beside the partitions; 964 channel repeaters
top-c15     8ed1538  tree          -35.0    -0.32    -68.2   -        -      4,126 um2  south-strip leaf buffers driven over u_slice2 from the row channel (135 ps at FF on placement estimates); 36 hold endpoints; hold buffers 4.2%
top-r5      8ed1538  GR, repair    -458.2   -16.78   -1.5    -        -      5,057 um2  clock batches 1,782 and 555 buffers, latency 860 ps at SS; worst a prune answer register fed through the reset tree and three channel crossings; 272 endpoints; hold buffers 7.0%, SLVT 5.6%, 37,024 cells; clean-clone make signoff
top-r5c     be4aecf  GR, repair    -406.1   -11.39   -12.1   -        -      5,036 um2  comparison: the tree of top-c14 (column channel rows kept) through the same GR stage; worst a lane bit to u_slice3, no prune path among the five worst; 197 endpoints; SLVT 6.1%
top-r5      844da6b  routed, final -383.1   -12.26   -18.8   -        54     5,057 um2  detailed route capped at 30 iterations (85 min on 12 threads): 17,268 to 381 after 9, 101 after 29, 54 at the end, mostly M6 at the column channel edges beside the north row; flow SDC on the extraction at SS and FF; 235 setup and 137 hold endpoints, 130 slew misses
top-s2      cfd0d36  sign-off run  -389.6   -        -18.8   -        67     5,057 um2  make signoff with TOP_RECORD=--record: SIGNOFF FAIL, 17 pass; DRC 0 (top-d2); one LVS short; power, IR and levels read the partition report while the partition run had emptied it
top-s2s     cfd0d36  sign-off run  -        -        -       -        -      -          shift workload, run alone after the kernel stopped it for memory in make signoff: SIGNOFF FAIL; 74.0 mW, IR 1.56%
top-s3      421f84d  sign-off run  -389.6   -        -18.8   -        67     5,057 um2  make signoff of top-r5, partition steps first: hrm_top SIGNOFF OPEN, 19 pass; 101.4 mW (72.6 mW macros), IR 2.22% VSS; shift hold -545.2 ps, capture hold -645.5 ps from the axi_clk registers 0.6 ns late; shift variant FAIL on the unused IR row only
top-s4      d38bb97  sign-off run  -389.6   -        -18.8   -        67     5,057 um2  the same layout as variants -sustained (SIGNOFF OPEN, 19 pass) and -shift (SIGNOFF OPEN, 20 pass, 74.0 mW, IR 1.56%)
top-c16     4ea3850  tree          -29.8    -0.15    -66.5   -        -      -          mux cells FIRM, scan clocks through one root buffer each, mux inputs balanced in front of the muxes, delay before clock gates; top registers 627.0 ps; capture probe: axi_clk 401.9 ps, core_clk 392.8 ps (740.9 and 378.7 ps on top-c15); hold buffers 4.0%
top-r6      4ea3850  GR, repair    -338.0   -92.52   -2.9    441      -      4,640 um2  on top-c16: clock batches 982 and 333 buffers, top registers 811.3 ps; 1,433 endpoints, 1,009 of them the launch active array at -121.8 ps; writer gate enables -208.8 ps; lanes to the south row worst; not routed
top-p16     d833c31  placement     -2.2     -0.004   -       -        -      -          partition scan links in the RTL, top segment last; scan shift on the placed netlist passes on 8 chains and fails with two links swapped; 27,111 cells
top-c17     -        tree          -19.9    -0.03    +8.7    -        -      3,876 um2  trunk tree: BUFx16f trunks from the root to the partition pins, the strips' registers and gates and the axi_clk registers, tree builder below the trunk ends only, one delay per branch (93 buffers); top registers 467.7 ps at SS; hold buffers 3.4%
top-g17     -        probe GR      -217.4   -44.12   -84.1   171      -      -          global route of top-c17, no repair: top registers 514.8 ps; the north strip's gates moved 76 to 104 ps on their unbuffered net
top-c18     -        tree          -4.3     -0.00    +8.5    -        -      3,837 um2  wide rule on every trunk, banks one level above a leaf through a BUFx12: top registers 438.5 ps; hold buffers 2.8%
top-g18     -        probe GR      -        -        -       -        -      -          global route of top-c18: the wide rule dropped (GRT-0273) on eight trunks along the row channel; stopped after 23 minutes
top-c19     cae9026  tree          -0.1     -0.00    +9.2    -        -      3,828 um2  wide rule only on trunks over the array, gate trunk ends built as trees: top registers 462.1 ps, 64 delay buffers; hold buffers 2.6%
top-g19     cae9026  probe GR      -212.9   -75.30   -65.7   270      -      -          global route of top-c19: top registers 500.0 ps; then the stage's branch delays (36 buffers): 543.1 ps, setup -352.6 ps, hold -38.6 ps, no repair
top-p17     4329cda  placement     -1.7     -0.002   -       -        -      -          port copies and tree_n loaded from sync_n; crossings pass 9 of 9 on the placed netlist; 27,162 cells
top-p18     6f0c882  placement     +1.7     0        -       -        -      -          a BUFx4 at each partition output whose net reaches past 20 um (331), on the partition of slice-s12
top-c20     6f0c882  tree          -15.8    -0.02    -30.4   -        -      4,030 um2  the fourth-pass tree on top-p18; hold buffers 3.4%
top-r7      6f0c882  GR, repair    -371.4   -122.5   -136.5  46       -      4,237 um2  M1 to M6 closed over the column channel: first global route overflow 46 (M6 15, 336 in top-r6); leaf batches left u_slice0 152.7 ps early; stopped in hold repair after 40 min
top-p19     4ffb324  placement     -2.0     -0.002   -       -        -      -          trunk tree, reset copies, split writer gates, scan links in the RTL, new top grid; 322 output buffers
top-c21     4ffb324  tree          -33.5    -0.04    +8.2    -        -      3,838 um2  trunk tree on top-p19: top registers 468.5 ps at SS, partitions within 11.8 ps; hold buffers 2.6%
top-r8      4ffb324  GR, repair    -288.3   -10.32   -15.0   10       -      -          186 endpoints (1,433 in top-r6), top registers 554.4 ps; lanes to the south row and u_slice2 prune answers worst, at FF too; hold buffers 3.7%
top-r8      4ffb324  routed        -177.8   -7.06    -16.9   -        97     4,075 um2  30 iterations in 2 h 13 min: column channel M6 shorts gone, 81 Rect Only markers on the wide clock trunks (M5, M4, M2); 251 setup, 65 hold endpoints, 149 slew misses
top-s6      4ffb324  sign-off run  -198.6   -        -65.3   -        97     4,075 um2  on top-r8, both variants SIGNOFF FAIL (18 and 19 pass): equiv, rtl, drc, levels fail, ir fails on the sustained workload; 63.9 mW; failing items not yet read
top-p20     39c034e  placement     -2.1     -0.002   -       -        -      -          release run on slice-r10: 392 output buffers
top-c22     39c034e  tree          -79.0    -0.37    +8.6    -        -      -          top registers 472.2 ps at SS; hold buffers 2.8%
top-r9      39c034e  GR, repair    -444.0   -10.32   -11.9   1,431    -      -          first GR overflow 1,431 (M7 1,368 over u_slice3), prune answers of u_slice2 worst at -411.4 ps; route stopped after an hour to free memory for top-r10
top-g20     -        probe GR      -        -        -       177      -      -          placed partition views, committed placement: lane bits routed round the east strip by the placer's buffers
top-g21     -        probe GR      -        -        -       32,610   -      -          drop buffer above each north pin and a channel repeater above each south pin
top-g22     -        probe GR      -        -        -       329      -      -          one BUFx12f drop buffer a pin: 1,045 of 1,152 drops detoured
top-g23     -        probe GR      -        -        -       48,250   -      -          placer's buffers left virtual: 1,515 channel repeaters
top-g24     -        probe GR      -        -        -       276      -      -          placement buffers left behind by the north-strip move taken out (71); placement -19.1 to -1.3 ps
top-g25     39c034e  probe GR      -        -        -       1,431    -      -          top-c22 through DEF, same abstract: channel nets median detour 52.7 um
top-g26     39c034e  probe GR      -        -        -       0        -      -          top-c22 through DEF, abstract without M6 obstruction: M7 resources 923,968 to 1,427,149, median detour 7.6 um
top-g27     0a461cf  probe grid    -        -        -       -        -      -          grid with the partition obstructions drawn first, on slice-r10 views: same M7 to M9 shapes over the partitions
top-p21     0a461cf  placement     -1.7     -0.01    -       -        -      -          on slice-r11: 68 placement buffers taken out, abstract without M6 obstruction
top-c23     0a461cf  tree          -17.6    -0.09    +7.9    -        -      -          top registers 489.4 ps at SS
top-r10     0a461cf  GR, repair    -27.8    -0.22    +9.5    0        -      -          first GR -120.1 ps, overflow 0; 13 setup endpoints, no hold endpoint; stage 10 min (69 in top-r9)
top-r10     0a461cf  routed        -81.2    -1.84    -0.7    -        1      -          route 66 min on 12 threads (43.9 GB peak), 1 marker; ECO 106 threshold swaps
top-s8      464994e  sign-off run  -86.4    -        -62.0   -        1      -          on top-r10 with ``--record``: SIGNOFF FAIL, 19 pass; equiv, rtl, ir, lvs fail only on stale pending rows, macros on the abstract copy; drc and levels pass; 62.0 mW, IR 1.17%
top-s8s     464994e  sign-off run  -86.4    -        -62.0   -        1      -          shift workload with ``--record``: SIGNOFF FAIL, 20 pass, the same; 43.4 mW, IR 0.71%
top-p22     010a8ea  placement     -1.7     -0.01    -       -        -      -          release 1.0 run on slice-r12: the same database as top-p21
top-c24     010a8ea  tree          -17.6    -0.09    +7.9    -        -      -          same report as top-c23, database 15 bytes different
top-r11     010a8ea  GR, repair    -64.1    -0.67    -5.0    0        -      -          first GR -138.4 ps (top-r10 -120.1 ps); 24 setup endpoints
top-r11     010a8ea  routed        -73.6    -0.46    -4.4    -        0      -          route 57 min on 12 threads (43.0 GB peak), no violation; ECO 351 threshold swaps
top-s9      010a8ea  sign-off run  -73.6    -        -53.6   -        0      -          on top-r11 with ``--record``: SIGNOFF FAIL; routing fails only on its stale pending row; slack, clocks, electrical, macros open; 62.3 mW, IR 1.17%
top-s9s     010a8ea  sign-off run  -73.6    -        -53.6   -        0      -          shift workload with ``--record``: the same; 43.5 mW, IR 0.71%
top-g28     -        probe GR      -40.0    -0.38    +1.4    -        -      -          from top-c23: test-mode hold allowances, tree margin 25 ps; 6,735 hold buffers, 43 min
top-g29     -        probe GR      -19.5    -0.07    -0.8    -        -      -          margin 15 ps and the kit's hold buffers; 3,594 hold buffers; capture FF -11.4 ps one corner
top-g30     -        probe GR      -27.8    -        -       -        -      -          setup margin 30 ps: no gain at setup repair, stopped
top-g31     -        probe GR      -53.7    -        -       -        -      -          slew margin 40%, capacitance margin 20%: 26 ps worse at setup repair, stopped
top-g32     a51068c  GR, repair    -19.5    -0.20    -6.6    -        -      -          the committed stage from top-c23: SDC read again after the balance; capture FF -8.1 ps one corner (top-r10 -60.9 ps)
top-r12     a51068c  routed        -87.8    -2.38    -0.1    -        1      -          route of top-g32 on 12 threads, 1 violation; ECO 64 threshold swaps
top-s10     a51068c  sign-off run  -87.7    -        -12.8   -        1      -          on top-r12: SIGNOFF FAIL, 23 pass; record fails (no ``--record``), the rest on pending rows; capture hold FF -12.8 ps on 7 endpoints (960 in top-s9), shift -0.1 ps; port skew 88.5 ps, clock slew 142.6 ps, 34 slew limits
top-p23     43bae0c  placement     +1.1     0        -       -        -      -          a BUFx12f drop buffer above each north lane pin driving its south twin straight on M7 (1,152); 421 partition output buffers
top-c25     43bae0c  tree          -18.6    -0.09    +9.0    -        -      -          registers measured at their active edge; 94 delay buffers, target 481.9 ps
top-g33     43bae0c  GR, repair    -41.9    -0.44    -23.3   0        -      -          first GR -88.8 ps, -3.57 ns (top-g34 -121.3, -17.36); 43 of 1,152 drops over 1.3x length; 3,099 hold buffers; worst a lane bit into u_slice3 behind two HB4xp67 on its port net
top-c26     -        tree          -17.6    -0.09    +7.9    -        -      -          the new balance and reset constraints on the placement of top-p21: east branch 526.6 ps at its active edge
top-g34     -        probe GR      -77.4    -        -       0        -      -          global route of top-c26: first GR -121.3 ps, -17.36 ns; setup repair ended at -77.4 ps (10 endpoints); stopped in hold repair for the route of top-g33
top-r13     43bae0c  routed        -106.5   -2.23    -2.3    -        0      -          route of top-g33: 43 min on 12 threads (25.0 GB peak), no violation; ECO 84 threshold swaps; drops 206.7 um of M7, 60.9 fF and 374.6 ps of slew at the south pin
top-s11     49b273d  sign-off run  -106.4   -        -14.8   -        0      -          on top-r13: SIGNOFF FAIL, 21 pass; IR 2.09% at the drop rows (new), constrained (exception over u_slice3's crossings), routing (stale row), record; scan links and reset ports pass; port skew 59.9 ps, clock slew 244.6 ps, 40 slew limits; 62.5 mW
top-s11s    49b273d  sign-off run  -106.4   -        -14.8   -        0      -          shift workload: 22 pass; IR 0.71% at 43.3 mW; routing, constrained, record fail
top-e1      ff30bd4  ECO           -68.2    -0.27    -2.3    -        0      -          ECO of top-r13 with two swap rounds over up to 300 endpoints: 474 threshold swaps, 108 to 9 setup endpoints, all scan links in the flow SDC
top-s12     ff30bd4  sign-off run  -0.4     -        -14.8   -        0      -          on top-e1: SIGNOFF FAIL, 22 pass; setup -0.4 ps on 2 endpoints (u_slice3 scan outputs into u_regs), no lane bit; IR 2.12%; constrained passes; hold, clocks, electrical as top-s11
top-p24     ff30bd4  placement     -1.4     -0.001   -       -        -      -          the flow without drops, on the new flow SDC
top-c27     ff30bd4  tree          -34.3    -0.12    +8.7    -        -      -          on top-p24
top-g35     ff30bd4  probe GR      -37.0    -        -       0        -      -          global route of top-c27: first GR -151.3 ps, -66.80 ns; setup repair ended at -37.0 ps (11 endpoints); stopped in hold repair when the drops came back
top-p25     78be737  placement     -0.8     -0.001   -       -        -      -          drop buffers staggered over 36 rows (12 in top-p23)
top-c28     78be737  tree          -14.9    -0.08    +7.5    -        -      -          98 delay buffers, target 481.9 ps
top-g36     78be737  GR, repair    -77.8    -0.20    -2.9    0        -      -          first GR -95.0 ps, -2.53 ns; 23 endpoints, worst scan_out[2], lanes -15.1 ps; 2,736 hold buffers
top-r14     78be737  routed        -15.2    -0.03    -3.2    -        1      3,992 um2  route 57 min on 12 threads (42.8 GB peak), 1 violation; before ECO -50.1 ps, 130 endpoints; ECO 482 threshold swaps, 4 endpoints left
top-s13     78be737  sign-off run  -3.2     -        -0.4    -        1      3,992 um2  on top-r14: SIGNOFF FAIL, 23 pass, failed only record; setup -3.2 ps (17 lane bits), scan_out[2] -11.1 ps, capture hold -0.4 ps (1); IR 1.27% at 62.5 mW; port skew 71.5 ps, clock slew 137.1 ps, 42 slew limits, 1 M4 marker
top-s13s    78be737  sign-off run  -3.2     -        -0.4    -        1      3,992 um2  shift workload: the same, 23 pass; IR 0.71% at 43.4 mW
top-e2      -        ECO           -        -        -       -        -      -          hold-buffer steps on top-r14 with swaps only (ECO_REPAIR=0): 7 nets open at the stepped cells, 62 lane bits -25.5 ps in sign-off; stopped
slice-r13   1ccced0  ECO, GDS      -        -        -       0        0      -          clean-clone make signoff of 1ccced0: netlist, views and abstract byte-identical to slice-r12; run stopped in the top's route
top-p26     -        placement     -1.7     -0.002   -       -        -      -          lockup latches and port buffers held at the scan outputs
top-c29     -        tree          -14.0    -0.07    +9.3    -        -      -          113 delay buffers, target 482.6 ps; east strip of 8 latches; 2 far axi_clk trunks for the reset copies
top-g37     -        GR, repair    -2.9     -0.01    -8.8    0        -      -          first GR -57.0 ps; 3,082 hold buffers; no slew miss; final figures without the partition pins' setup uncertainty
top-r15     -        routed        -64.3    -0.66    -3.8    -        0      -          route 51 min on 12 threads (41.0 GB peak), no violation
top-s14     -        sign-off run  -24.6    -        +6.9    -        0      -          on top-r15 after its first ECO: SIGNOFF FAIL, 23 pass; 55 lane bits into u_slice2 (the ECO blind to 33 ps of setup uncertainty); port skew, output setup, hold, slew limits and router pass; clock slew 155.7 ps
top-e3      -        ECO           -102.1   -0.16    +7.0    -        0      -          ECO of top-r15 with the fixed allowances: 432 swaps (74 hold-buffer steps), slew repair, 286 nets routed again; six hold BUFx2 on trv_data[1]
top-s15     -        sign-off run  -107.2   -        +6.9    -        0      -          on top-e3: SIGNOFF FAIL, 23 pass; setup 4 endpoints (trv_data[1] three of them); routing and electrical fail on rows that cover nothing; clock slew 155.7 ps
top-s15s    -        sign-off run  -107.2   -        +6.9    -        0      -          shift workload: the same; IR 0.71% at 43.4 mW
top-c30     -        probe tree    -146.1   -        -       -        -      -          BUFx12 in front of each strip's share of a two-strip gate: those branches 546 to 677 ps, balance target 676.6 ps
top-c31     -        tree          -14.0    -0.07    +8.5    -        -      -          the gates copied for each further strip (six copies); latest branch before balance a partition's at 482.6 ps
top-g38     -        GR, repair    -39.0    -        -5.7    -        -      -          on top-c31 with the fixed allowances: 286 endpoints, the listed ones scan-enable pins; 2,684 hold buffers
top-r16     -        routed        -77.5    -        -6.0    -        2      -          route of top-g38: 2 h 9 min on 12 threads, partly stopped beside top-s15; 42.5 GB peak; 2 markers after 30 iterations
top-e4      -        ECO           -        -        -       -        -      -          ECO of top-r16: 617 swaps (149 hold-buffer steps), 120 to 2 setup endpoints before its route; 456 nets routed again; stopped on 1 M6 short at u_slice0's west edge, no database
top-p27     ca9ec33  placement     -1.7     -0.002   -       -        -      -          1,152 lane relays in the row channel, on the floorplan of top-r16
top-c32     ca9ec33  tree          -14.0    -0.07    +8.5    -        -      -          on top-p27, as top-c31
top-g39     ca9ec33  GR, repair    -30.0    -0.21    -20.7   0        -      -          41 endpoints (286 in top-g38), worst a writer gate's scan enable; south lane pins 102 ps mean slew (290 ps in top-g38)
top-r17     ca9ec33  routed        -57.5    -1.10    -5.7    -        0      -          route of top-g39: 54.8 min on 12 threads, 43.0 GB peak, no violation; relay BUFx6f drives 35.4 fF extracted
top-e5      9c56f2b  ECO           -11.3    -0.02    +7.7    -        0      4,216 um2  ECO of top-r17: 633 swaps (119 hold-buffer steps), 97 to 3 setup endpoints (scan links in the flow SDC); 383 nets routed again, no violation
top-s17     9c56f2b  sign-off run  +13.2    -        +5.1    -        0      4,216 um2  on top-e5: SIGNOFF FAIL, 25 pass; slack and clocks fail only on pending rows that nothing fills (removed), record (no --record); open macros; clock slew 36.3 ps, port skew 29.6 ps; IR 1.01% at 63.7 mW
top-s17s    9c56f2b  sign-off run  +13.2    -        +5.1    -        0      4,216 um2  shift workload: the same, 25 pass; IR 0.71% at 43.4 mW; flat timing on top-s17: 2 of 8 sessions fail (controls -27.4 ps)
top-e6      -        ECO           -11.3    -0.03    +7.8    -        0      4,223 um2  top-r17's ECO with a 120 ps slew limit on the partitions' control inputs: 42 buffers in 27 nets, pin slew 183 to 49 ps mean; not kept
top-s18     -        sign-off run  -11.3    -        +5.1    -        0      4,223 um2  on top-e6: setup -11.3 ps at u_slice3/launch_slot[5] behind a repair buffer; flat timing 2 of 8, controls -44.7 ps (27 endpoints)
top-s18s    -        sign-off run  -11.3    -        +5.1    -        0      4,223 um2  shift workload: the same
top-p28     -        placement     0.0      0.0      -       -        -      -          partition views with derates and input-slew checks (32c156e); BUFx12f lane relays; floorplan of top-r17
top-c33     -        tree          -75.0    -1.96    +8.7    -        -      4,144 um2  1,306 hold buffers; worst a scan link (u_slice2/scan_in[2])
top-g40     -        GR, repair    -110.4   -11.31   -26.7   0        -      4,352 um2  hold repair put HB4xp67 on lane trunks (251.2 ps on trv_data[96]); 501 endpoints; not routed
top-c34     -        tree          -75.0    -1.96    +8.7    -        -      4,144 um2  hold repair on the lane branches, scan paths out of its guard: same 1,306 buffers as top-c33
top-g41     -        GR, repair    -100.0   -1.08    -2.4    0        -      4,359 um2  52 endpoints, the listed ones scan paths of the flow SDC; files of 9eb47bd but for one log line
top-r18     -        routed        -77.4    -0.78    +0.5    -        4      4,359 um2  route of top-g41: 60.8 min on 12 threads, 44.2 GB peak; 4 markers at x 27.0 um (u_slice0 and u_slice2 west edges, M6 and M4); without the scan paths -53.7 ps (u_launch)
top-e7      -        ECO           -117.0   -0.66    +10.0   -        2      4,366 um2  ECO of top-r18: 315 swaps (9 hold-buffer steps), 223 nets routed again (second attempt after DRT-1231); 2 h 45 min; the listed misses scan links of the flow SDC
top-s19     -        sign-off run  +8.8     -        +8.8    -        2      4,366 um2  on top-e7, views of 32c156e: SIGNOFF FAIL, 26 pass; routing (2 markers at u_slice2's west edge), record (no --record); open macros; IR 1.20% at 64.5 mW; flat timing 8 of 8 pass (+5.1 ps, hold +3.8 ps)
top-s19s    -        sign-off run  +8.8     -        +8.8    -        2      4,366 um2  shift workload: the same, 26 pass; IR 0.71%
top-p29     4a1550a  placement     0.0      0.0      -       -        -      -          RTL of 90c87d9 (C10, C11) on slice-r14's views; synthesis 25,188 cells
top-c35     4a1550a  tree          -76.1    -0.53    +7.7    -        -      4,234 um2  1,395 hold buffers; 30,588 cells
top-g42     4a1550a  GR, repair    -243.5   -1.30    -15.9   0        -      4,438 um2  16 endpoints, the listed ones scan links into u_slice3 and u_slice2; hold u_slice1/lane_box[0]; 2,835 hold buffers
top-r19     4a1550a  routed        -251.0   -1.47    +0.9    -        0      4,438 um2  route 52.4 min on 12 threads, 43.1 GB; no violation from the 22nd iteration; at the 5th, 10 shorts inside the partitions' west edge
top-e8      4a4eda1  ECO           -108.2   -0.53    +9.7    -        0      4,444 um2  214 swaps, 206 nets routed again at the first attempt, 33.3 min on 10 threads; setup aim 10 ps
top-s20     4a4eda1  sign-off run  -7.8     -        +3.5    -        0      4,444 um2  on top-e8: SIGNOFF FAIL, 26 pass; setup 4 lane inputs into u_lanes/ready_q (input delay reference 18.9 ps later than the ECO's); routing only on its pending row; IR 1.17% at 64.4 mW
top-s20s    4a4eda1  sign-off run  -7.8     -        +3.5    -        0      4,444 um2  shift workload: the same; IR 0.71% at 43.5 mW
top-e9      d12ded6  ECO           -109.4   -0.54    +9.7    -        0      4,446 um2  top-r19 with setup aim 30 ps: 411 swaps, 290 nets routed again (second attempt after DRT-1231), 65.6 min on 10 threads
top-s21     d12ded6  sign-off run  -6.8     -        +3.6    -        0      4,446 um2  on top-e9: SIGNOFF FAIL, 27 pass; setup trv_data[349] into u_slice3 (1 endpoint, behind three hold buffers); routing passes; IR 1.17% at 64.5 mW; flat timing 7 of 8 (capture FF hold -2.5 ps)
top-s21s    d12ded6  sign-off run  -6.8     -        +3.6    -        0      4,446 um2  shift workload: the same, 27 pass; IR 0.71% at 43.6 mW
top-p30     518d5f0  placement     -0.2     0.0      -       -        -      -          slice-r15's views; synthesis as top-p29
top-c36     518d5f0  tree          -80.9    -0.60    +8.5    -        -      4,250 um2  SDC read after the estimate; 1,605 hold buffers (fast view on shortest paths); 30,763 cells
top-g43     518d5f0  GR, repair    -232.7   -1.75    -9.4    0        -      4,463 um2  19 endpoints, the listed ones scan links into u_slice3; 3,099 hold buffers
top-r20     518d5f0  routed        -233.1   -2.62    -10.9   -        0      4,463 um2  route 60.0 min on 12 threads, 43.2 GB; no violation at the 20th iteration; without the scan paths -39.9 ps (u_launch)
top-e10     518d5f0  ECO           -        -        -       -        -      -          stopped in its incremental route: 651 endpoints under the 30 ps aim, over the swap limit of 300, so no setup swap or repair ran
top-e11     afab3a1  ECO           -234.2   -1.85    +9.4    -        0      4,472 um2  top-r20 with swaps up to 1,000 endpoints: 587 swaps, 283 nets routed again at the first attempt, 51.0 min on 10 threads; the listed misses scan links
top-s22     afab3a1  sign-off run  +8.9     -        +2.4    -        0      4,472 um2  on top-e11: SIGNOFF FAIL, 27 pass; slack fails only on its pending row, which nothing fails under; open macros; IR 1.19% at 64.5 mW; flat timing 6 of 8 (hold -2.1 ps)
top-s22s    afab3a1  sign-off run  +8.9     -        +2.4    -        0      4,472 um2  shift workload: the same, 27 pass; IR 0.71% at 43.6 mW
top-s23     -        sign-off run  +8.9     -        +2.4    -        0      4,472 um2  on top-e11 with the hrm_top:slack row removed from signoff/pending: SIGNOFF OPEN, 28 pass, open macros; IR 1.19% at 64.5 mW
top-s23s    -        sign-off run  +8.9     -        +2.4    -        0      4,472 um2  shift workload: SIGNOFF OPEN, 28 pass, open macros; IR 0.71% at 43.6 mW
top-e12     5009780  ECO           -234.2   -1.85    +9.4    -        0      4,474 um2  top-r20 with the input allowances (20 ps AXI, 8 ps other inputs): 586 swaps, 147 hold buffers, 340 nets routed again at the first attempt, 43.0 min on 10 threads
top-s24     1e4ec5d  sign-off run  +8.2     -        +2.4    -        0      4,474 um2  on top-e12: SIGNOFF OPEN, 28 pass, open macros; input hold +11.9 ps; IR 1.19% at 64.5 mW; flat timing 8 of 8 (setup +5.0 ps, hold +2.7 ps)
top-s24s    1e4ec5d  sign-off run  +8.2     -        +2.4    -        0      4,474 um2  shift workload: SIGNOFF OPEN, 28 pass, open macros; IR 0.71% at 43.6 mW
=========== ======== ============= ======== ======== ======= ======== ====== ========================================================

Records: ``top_first_placement.rst``, ``lane_register.rst`` (runs top-p3
to top-g8), ``top_congestion.rst`` (runs top-p9 to top-g12), ``top_second_pass.rst`` (runs top-p12 to top-r4), ``top_third_pass.rst`` (runs top-c14 to top-s2s), ``top_fourth_pass.rst`` (runs top-s3 to top-r6), ``top_scan_links.rst`` (run top-p16), ``top_clock_tree.rst`` (runs top-c17 to top-g19), ``bench_mutants.rst`` (run top-p17), ``top_fifth_pass.rst`` (runs top-p18 to top-s6), ``top_sixth_pass.rst`` (runs top-g20 on, slice-r10 to slice-s18), ``release_1_0.rst`` (runs slice-r12 to top-s9s), ``top_seventh_pass.rst`` (runs top-g28 to top-g32, top-r12), ``top_eighth_pass.rst`` (runs top-p23 to top-s11s), ``top_ninth_pass.rst`` (runs top-e2 to top-g38, slice-r13), ``top_tenth_pass.rst`` (runs top-p27 to top-s18s), ``top_eleventh_pass.rst`` (runs top-p28 to top-s19s), ``top_twelfth_pass.rst`` (runs slice-r14 to top-s21s), ``top_thirteenth_pass.rst`` (runs slice-r15 to top-s23s) and ``top_fourteenth_pass.rst`` (runs top-e12 on). A dash in the commit column marks a run of a working tree that
was changed again before it was committed; the record gives the change.
