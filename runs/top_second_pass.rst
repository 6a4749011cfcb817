Top second pass: clock root, leaf balance and routing fixes (runs top-p12 to top-r4)
====================================================================================

The first top sign-off (top-s1) failed on five separate causes. Each was
traced in the reports of top-s1 and of the routed database top-r2, and the
fixes went into one new pass of the top from its power grid on.

Causes
------

- Shift and capture hold missed by up to 471 ps, and the port skew in shift
  was 425 ps against 250 ps. The partition muxes stood at their clk pins and
  the top muxes at the west ports. The ``core_clk`` tree had its first levels
  before its mux, while the ``axi_clk`` balance (21 delay buffers) came after
  its mux. In shift ``scan_clk0`` skips the ``core_clk`` levels, so the
  ``axi_clk`` registers came 0.53 ns after the ``core_clk`` registers:

  .. code-block:: text

     u_launch/active_q[804]/CLK       0.5436  (scan_clk0 through u_core_clock_mux)
     u_axi/rvalid_q/CLK               1.0656  (scan_clk0 through u_axi_clock_mux and 21 delay buffers)
     hold/shift/SS   -0.39704 ns  s_axi_rready to u_axi/rvalid_q/D

- The top registers spread over 140 ps at FF, and the gated prune registers
  came 111 ps after the mean (port skew 0.1115 ns against 0.05555 ns).
- Lane bits to the south row missed setup by up to 252 ps. Placement read
  them at +5.1 ps. The channel repeaters (BUFx2) drove about 103 um of M7 to
  the south-row pins, and the extraction of 596 such straight nets gave a
  median of 20 ohm/um and 0.22 fF/um after pin loads, where global-route
  timing used the platform's 12.5 ohm/um and 0.147 fF/um. A repair buffer in
  the north strip fed two repeaters 96 um apart, and their inputs saw up to
  0.93 ns of slew (193 slew misses).
- The 29 router faults were M6 shorts and spacing faults between top wires
  and partition supply straps, in the 0.4 um strip along each partition edge
  that the partition view leaves free.
- VSS dropped 1.834% against the top's share of 1.8%, at the west edge
  (1.836, 136.62), about 48 um from the first column of VSS bumps.
- LVS found the partition cell in the merged GDS unlike its library. Both
  levels name a via ``VIA56_2_2_66_58`` but draw its M6 enclosure 66 nm and
  88 nm, and the GDS merge added the top's drawing to the partition's cell.

Fixes
-----

- All six clock muxes stand at one root where the channels cross, and every
  delay comes after them (``cts_top.tcl``). Early leaves get delay buffers up
  to the 95th percentile of the top register arrivals, and the partition
  clock nets and the ``axi_clk`` root are delayed to the top mean. Clock nets
  are held from repair. After global route the same balance runs again on
  the routed wires (``groute_repair_top.tcl``).
- Channel repeaters are BUFx4, and none are put in the west column or the
  east strip, where they had added two buffers to launch and reset paths.
  Global-route timing takes the measured M7 values (``layer_rc.tcl``).
- M1 to M6 are closed 0.3 um beyond the partition edges without pins.
- The bump grid starts a quarter pitch in (VDD 12.5 um, VSS 37.5 um in x).
- ``partition_cells.py`` gives the partition its own copy of any cell whose
  drawing differs between the levels, after the merge.

Failed attempts
---------------

- A feed buffer at the strip edge in front of each channel repeater (run
  top-p12) placed at -1.55 ps, but the global route overflowed 2,288 times
  (M6 1,635, in the row channel and the north strip, on the feed and repeater
  nets) against 882 in top-g12, and its slack before repair fell to -572 ps,
  with lane bits that detoured to the south row (45 fF, 498 ps of slew at
  ``u_slice2/lane_data[502]``). The run was stopped in global route and the
  feeds dropped (top-g13).
- With clock nets held to M4 to M7, global route was still in rounds of
  extra iterations after 14 minutes, dropping non-default rules one net at a
  time. It was stopped and the restriction dropped without a result.

Results
-------

The pass ran as one ``make signoff`` in a clean clone (commit 22b8efa for
the top from global route on, b974b19 before; the partition repeated
slice-r7 exactly, and the top's synthesis, placement and tree matched a
working run of the same scripts file for file).

=================================== ================== ==================
figure                              first pass         second pass
=================================== ================== ==================
placed WNS                          +5.1 ps (top-p11)  +1.3 ps (top-p13)
slack after tree and repair         -21.5 ps (top-r2)  -58.3 ps (top-c13)
hold after tree and repair          -97.8 ps           +6.6 ps
top registers after the tree        spread over 140    626 to 762 ps
                                    ps at FF           at SS
global-route overflow               882 (top-g12)      283 (top-r4)
slack after global-route repair     -293.7 ps          -399.3 ps
setup endpoints missing             94                 213
TNS                                 -4.50 ns           -9.33 ns
hold after global-route repair      -19.7 ps           -7.0 ps
hold buffers, share of cell area    4.8%               7.2%
SLVT share of cells                 4.0%               6.8%
cells                               31,412             36,557
=================================== ================== ==================

After the tree the partitions met the top registers within 3.1 ps at SS
and 18.3 ps at FF. Global route then moved the top registers to 674 to
839 ps and the partitions to 656 to 745 ps. The two batches after global
route added 1,492 delay buffers and left the top registers at a mean of
820 ps, the partitions 6 to 37 ps before them at SS and up to 32 ps after
them at FF, and ``axi_clk`` 13 ps before them.

What is left at global route:

- ``lane_data[52]`` of ``u_slice2`` misses by 399 ps and of ``u_slice3`` by
  326 ps. A repair buffer in the north strip still drives two channel
  repeaters 96 um apart (64.7 fF), and the repeater to ``u_slice2`` drives
  47.5 fF where a straight drop is about 23 fF, so its wire detours, with
  529 ps of cell delay and 463 ps of slew at the pin.
- The scan enable of the writer's clock gates misses by up to 222 ps. The
  flow SDC times ``scan_en`` at the core clock, and the gates' clock pins
  now come 300 ps before the registers whose leaves were delayed. Sign-off
  holds ``scan_en`` constant in ``func`` and ``mbist`` and times it over
  5 ns in ``capture``, so this miss is the flow's own.
- The last delay buffer of each partition clock net is a BUFx4 at the root
  that drives the whole wire to the clk pin (38 fF), so the pin sees
  233 ps of slew at SS. The last buffer should be a tree buffer near the
  pin.
- The leaves balanced on placement estimates spread again on routed wires,
  and the clock latency grew from about 650 to 820 ps at SS, which costs
  cross-boundary paths about 80 ps in derates.

Detailed route (in progress)
----------------------------

The detailed route of top-r4 came down from 19,222 violations after its
first iteration to 940 after its sixteenth and 806 after its twenty-second,
about 4 minutes an iteration by then. It was stopped there, since it would
not have reached the end of its 64 iterations in this session and was not
heading for a clean result. Of the markers in its fifteenth-iteration report, 601 name the new
partition-edge obstructions as one source, most of them on M2 and M6 at
x = 122.63 um, the west edge of the obstruction around ``u_slice1`` in the
4.32 um column channel:

.. code-block:: text

   violation type: Short
           srcs: obstruction: ... net:net10202
           bbox = (122.6280, 147.6360) - (122.8910, 147.6540) on Layer M2

The keep-out therefore costs more than the 29 faults it was meant to
remove. It should cover only M5 and M6, where those faults were, or leave
the column channel's edges open to the wires that it carries. This
was seen too late for another route in this pass, and this layout has no
GDS and no sign-off run. The clean-clone ``make signoff`` that carried the
pass therefore stopped in the top's detailed route.
