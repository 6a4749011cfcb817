Fourteenth pass: the top's ECO allows for the input paths' test modes and flat timing (runs top-e12 to top-s24s)
=================================================================================================================

Why
---

The thirteenth pass (``top_thirteenth_pass.rst``) left one own check
failing: flat timing missed hold at FF by 2.1 ps in shift and capture, from
``s_axi_awvalid`` into ``u_axi/write_index[2]``, a path that the top's
sign-off read at +2.7 ps (top-s22). Flat timing reads the SDC on both
netlists together, so ``at_mean_arrival`` picks the input delays'
reference register among the partitions' registers too; its pick clocked
4.8 ps before sign-off's. This pass reads how much less hold every input
path of the top has in each sign-off mode and in flat timing than in the
flow's own timing, and has the top's ECO allow for it on every such path.

Measurement (probe on top-e11)
------------------------------

A probe session on top-e11's ECO database with its extraction, the flow SDC
read after it, as the ECO reads them, timed every hold path from a data
input at FF without the test-mode allowances, and the figures were joined
by endpoint with the top's sign-off (top-s22, each mode at FF):

.. code-block:: text

   inputs into the top's registers       flow    func   mbist   shift   capture   flat
   s_axi_awvalid -> u_axi/write_index[2]  40.9    -      -       2.7     2.7       -2.1 (shift, capture)
   launch_warp[5] -> u_launch/transit_warp 10.0   10.7   10.7    5.9     5.9       6.5 (func)
   every AXI request endpoint             flow - 38.1 to 38.2 in shift and capture, flow +/- 0.1 in func
   every other input endpoint             flow - 4.0 to 4.3 in shift and capture, flow + 0.6 to 0.8 in func;
                                          in capture scan_en into the SE pins flow - 7.5 (141 ps or more left)
                                          and the two resets into their synchronizers flow - 10.5 (25.5 ps left)

The flow's func timing follows sign-off's func within 1 ps. The test
modes count the AXI requests from the mean arrival of ``scan_clk0`` at the
top's registers, where func counts them from that of ``axi_clk`` at the AXI
registers, and the other inputs from ``scan_clk0`` where func takes
``core_clk``. ``hold_allowance.tcl`` allowed 20 ps of the 38.2 at the AXI
registers' clock pins and nothing for the other inputs. Flat timing reads
each input path a further 4.8 ps (shift, capture) or 4.2 ps (func) worse.
The paths into the partitions' pins are not affected: the capture allowance
on their clock pins holds them, and flat timing read them 82 ps or more
(top-e11).

The same probe showed that ``set_min_delay`` from a port adds its value to
the path's hold requirement and keeps the reference pin's latency (10.0 ps
to 3.0 ps with 7 ps on ``launch_warp[5]``), and that, with the new minimum
delays set, ``find_timing_paths`` over the whole design lists none of the
AXI request paths under 10 ps while a query of the ``axi_clk`` group lists
them (``s_axi_awvalid`` at 0.9 ps); ``repair_timing -hold`` sees them.

Change (commit 5009780)
-----------------------

``set_hold_allowances`` takes, where a level asks for it
(``HOLD_INPUT_ALLOWANCES=1``, set only on the top's ECO), minimum delays
from the data inputs to the data pins of the top's registers, clock gates
and SRAMs: 20 ps more from the 71 AXI request ports (40 of the 43 ps
allowed, with the ECO's hold aim of 8 ps on top) and 8 ps from the 634
other data inputs (8.9 ps needed). The tree and global-route stages do not
set the variable and run as before, so their databases (top-c36, top-g43)
and the route (top-r20) stand; only the ECO ran again.

ECO (top-e12)
-------------

``make top-eco`` on top-r20, commit 5009780, 10 threads: 43.0 minutes,
23.2 GB peak.

.. code-block:: text

   hold allowance: 20 ps minimum delay from 71 AXI request ports and 8 ps from 634 other data inputs to 9839 register pins of the top
   eco: 80 setup and 63 hold endpoints miss on the routed database
   eco: 586 threshold swaps (7 of them hold buffers a delay step down), then 0 setup and 27 hold endpoints miss
   eco: 3 setup endpoints below 30 ps
   eco: 51 hold endpoints below 8 ps
   [INFO RSZ-0046] Found 142 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 147 hold buffers.
   hold repair: worst setup after -233.1 ps, 23.1 ps without the scan paths
   eco: after repair 4 setup endpoints below 30 ps
   eco: after repair 0 hold endpoints below 8 ps
   eco: 340 nets to route again

The four setup endpoints left under the 30 ps aim are ``rbw_ready[0]``
into ``u_writer`` (23.1 to 29.0 ps), which now passes a hold buffer; top-e11
left none. The hold count after repair comes from the whole-design query
above, so it does not cover the AXI request paths. The incremental route
needed one attempt and ended with no violation at its fifth iteration
(1,242, 456, 444, 19, 0). The final database holds 32,703 cells (28 more
than top-e11), 4,473.9 um2, SLVT 1.1%, 3,214 hold buffers (6.2% of the cell
area); with the flow SDC it reads setup -234.4 ps on the 16 scan-link
endpoints that no sign-off mode times at the core period, and hold
+5.9 ps.

Sign-off (top-s24, top-s24s)
----------------------------

``make top-signoff TOP_RECORD=--record`` and ``make top-signoff-shift
TOP_RECORD=--record`` on top-e12, commit 1e4ec5d, signoff 1.6d:

.. code-block:: text

   SIGNOFF OPEN hrm_top-sustained (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN hrm_top-shift (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

   slack PASS (72 of 72), 44,018 timed endpoints, 15 exceptions
   setup +8.2 ps at SS, func and mbist (u_slice3/scan_out[7] into u_lanes/ready_q/SI);
         rbw_ready[0] into u_writer +12.9 ps (rbw_ready +42.4 ps at worst in top-s22)
   hold  +2.4 ps at FF, capture (u_slice2/rec_slot[7] into u_writer/g_hold[2].slot_q[7]);
         +5.9 ps in func, mbist and shift
   input hold at FF: +11.9 ps in shift and capture (s_axi_araddr[4]), +19.7 ps in func (launch_lane[3])
   IR drop 1.19% at 64.5 mW (sustained), 0.71% at 43.6 mW (shift)
   clock slew 42.7 ps, port skew 45.9 ps

The partition was not run again: slice-r15 and its sign-off (slice-s22,
slice-s22s) stand.

Flat timing and own checks (on top-e12)
---------------------------------------

``make flat-timing`` on top-s24 and slice-s22, 116,571 cells, none
unannotated: all 8 sessions pass.

.. code-block:: text

   mode     corner  setup WNS  hold WNS
   func     SS      +5.0       +24.2
   func     FF      +166.8     +5.9
   shift    SS      +161.9     +24.2
   shift    FF      +403.3     +5.9
   capture  SS      +303.3     +24.2
   capture  FF      +403.3     +2.7
   mbist    SS      +5.0       +24.2
   mbist    FF      +166.8     +5.9

The worst hold, +2.7 ps in capture at FF, runs from a partition's record
pins into the writer (flat timing's table of the paths through the
partition pins), as in the top's sign-off (+2.4 ps).

- ``make scan-path-proof``: PROVEN (32 partition scan outputs reach scan
  inputs only, 8 scan_in bits of ``hrm_slice`` reach 8 scan flop inputs
  only, 4 scan flop masters ignore SI with SE at 0).
- ``make checks-sim`` on the final netlists: scan shift through all 8
  chains, BIST clean and with each of the three injected faults, and the
  four-state reset check pass. The chain map came out as that of the
  thirteenth pass (2,390 to 2,395 flops).
- ``make targets``: 25 rows measured, none failed; top SLVT 1.1% (375 of
  32,703 cells), hold buffers 6.2% of the top's cell area (3,214 buffers).
- ``make top-views``: 2,604 input checks rewritten a corner, ``mbist_en``'s
  kept as written, the fast view's 2,462 clock-to-output tables moved to
  the shortest path by -58.1 to -10.6 ps.

The layout picture is ``runs/hrm_top_route_e12.png``.

Not run in this pass: a clean-clone ``make signoff`` (release).
