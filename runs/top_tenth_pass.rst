Top tenth pass: lane relays in the row channel (runs top-p27 on)
================================================================

Diagnosis
---------

Flat timing of top-r14 with slice-r12 read the lane bits into ``u_slice3``'s
lane register 50.0 ps short, where the top's sign-off read -3.2 ps at the
pin and the partition +17.2 ps inside (``top_eighth_pass.rst``,
``top_ninth_pass.rst``). The partition view gives each lane pin one setup
number, written at an ideal input transition, and each drop reached its
south pin with about 372 ps of slew at SS: the BUFx12f drop buffer drove
about 213 um of M7 and two pins, 60.9 fF, and the extracted M7 reads 20
ohm/um and 0.22 fF/um (top-r13), not the kit figures of 12.5 ohm/um and
0.147 fF/um on which the drop had been sized. The partition's BUFx6f input
buffer then took about 95 ps behind the pin.

Change
------

- ``flow/scripts/place_top.tcl``: each of the 1,152 drops is cut in the row
  channel, straight below its north pin, by a BUFx6f relay
  (``lane_relay_N``, net ``lane_relay_net_N``): the drop buffer drives the
  north pin and about 105 um of M7 to the relay, the relay the other half to
  the south pin. The relays are staggered over the channel's 36 rows as the
  drop buffers are over the north strip, and their nets are held from
  buffering until placement ends, like the drop nets.
- ``flow/scripts/eco.tcl``: the ECO's hold repair leaves the relay nets
  alone, as it leaves the drop nets.

Placement, tree and global route (top-p27, top-c32, top-g39)
------------------------------------------------------------

On the floorplan and scan databases of top-r16 (commit ba90de1's flow), the
placement (top-p27) read -1.70 ps and the tree stage (top-c32) -14.03 ps and
+8.47 ps hold, as top-c31. Global route with repair (top-g39), against
top-g38, the same flow without relays:

.. code-block:: text

                          top-g38        top-g39
   setup WNS              -38.98 ps      -29.97 ps
   setup TNS              -3,914.2 ps    -207.1 ps
   setup endpoints        286            41
   hold buffers           2,684          2,707
   overflow               0              0

The worst endpoints of top-g39 are the scan-enable pin of a writer hold
gate (-30.0 ps) and the scan links from ``u_slice2`` into ``u_slice3``
(-16.8 ps), which the flow SDC times at the core period; the worst lane bit
is ``trv_data[229]`` into ``u_slice3`` at -14.9 ps, behind an HB4xp67 hold
buffer of 212.4 ps on its port net. Its pin sees 94.1 ps of slew.

The slew at the partitions' lane pins, at SS, on a fresh global route of
each stage's database (probe ``laneslew``, placement-stage parasitics from
the global route, 576 pins a partition):

.. code-block:: text

                 top-g38 mean / max       top-g39 mean / max
   u_slice0       55.1 /  84.4 ps          41.1 /  66.2 ps
   u_slice1       60.0 / 181.3 ps          44.2 / 116.1 ps
   u_slice2      291.4 / 455.4 ps         102.4 / 149.3 ps
   u_slice3      288.7 / 657.2 ps         103.0 / 164.9 ps

Route, ECO and sign-off (top-r17, top-e5, top-s17, top-s17s)
------------------------------------------------------------

These runs are of commit 9c56f2b's files in a working clone: the stages up
to the route match ca9ec33, and the ECO ran with 9c56f2b's ``eco.tcl``. The
partition is slice-r12's.

- **Route (top-r17).** 54.8 minutes on 12 threads, 43.0 GB peak, no
  violation after its iterations. The stage report read setup -57.5 ps on
  97 endpoints and hold -5.7 ps on 14 (top-r16: -77.5 ps on 120, -6.0 ps on
  32). The worst lane bit, ``trv_data[164]`` into ``u_slice3``, read
  -39.6 ps: the relay, a BUFx6f, drove 35.4 fF extracted (24.4 fF at
  global route) in 95.3 ps, and an HB4xp67 hold buffer on the port net
  took 215.3 ps.
- **ECO (top-e5).** 53.3 minutes on 6 threads, 21.1 GB peak; the
  incremental route ended with no violation.

  .. code-block:: text

     eco: 97 setup and 15 hold endpoints miss on the routed database
     eco: 633 threshold swaps (119 of them hold buffers a delay step down), then 3 setup and 6 hold endpoints miss
     eco: after repair_design 0 slew and 0 capacitance misses
     eco: 383 nets to route again
     6_final: worst slack max -11.34  setup violations 3   (u_slice2/scan_in[0], [7], [4], scan links the flow SDC times at the core period)
              worst slack min 7.72    hold violations 0

- **Sign-off (top-s17 sustained, top-s17s shift).** Both runs: SIGNOFF
  FAIL, 25 passed; failed ``slack``, ``clocks`` and ``record``; open
  ``macros``. ``slack`` and ``clocks`` failed only on their pending rows,
  which no item filled any more ("nothing fails under the pending row
  hrm_top:slack: remove the row"); both rows are removed. ``record`` failed
  because the runs were not made with ``--record``.

  .. code-block:: text

     setup/func/SS       +13.2 ps   u_slice3/scan_out[7] to u_lanes/ready_q/SI
     setup/mbist/SS      +13.2 ps
     setup/shift/SS     +172.2 ps   setup/capture/SS +1,854.7 ps
     output_setup/SS     +56.5 ps   rbw_valid[1]
     hold, every mode     +5.1 ps   at FF (u_regs/read_data[31] to u_axi/s_axi_rdata[31], shift and capture)
     port skew func SS    29.6 ps of 55.6 ps (core_clk); axi_clk 15.3 ps
     clock slew TT        36.3 ps of 60 ps, 0 of 3,215 pins over (155.7 ps in top-s15)
     slew limits          0 pins over (worst 317.5 ps of 320 ps at channel_repeater_147/A)
     routing              0 violations, 0 shorts, 0 opens
     IR drop, sustained   VDD 0.89%, VSS 1.01% at lane_relay_862 in the row channel; 63.71 mW
     IR drop, shift       VDD 0.65%, VSS 0.71%; 43.45 mW
     DRC, LVS, equivalence pass

The gate copies of the tree stage (top-c31, top-c32) took the writer's
hold gates from 155.7 ps of clock slew to under 36.3 ps, and the drop-net
hold guard with the relays kept every lane bit met.

Own checks on top-e5
--------------------

- Flat timing (``make flat-timing``, 115,342 cells, none unannotated): 2 of
  8 sessions fail (3 of 8 in the eighth pass, 7 of 8 at release 1.0).

  .. code-block:: text

     func     slow  FAIL   -27.4 ps   11 endpoints   hold +25.1 ps
     mbist    slow  FAIL   -27.4 ps   11 endpoints
     func/mbist fast, shift slow/fast, capture slow/fast   PASS
     worst: controls  u_launch/slice_launch_slot[4] -> u_slice3/u_slot_flags.g_group[9].u_group_gate.u_icg/ENA
            flat -27.4 ps, partition +101.4 ps, top +24.3 ps

  The lane class no longer fails (-50.0 ps in the eighth pass), nor
  capture hold at FF (-8.0 ps). The control inputs of the partitions
  (``rst_n``, ``launch_valid``, ``launch_slot``, ``rec_ready``,
  ``prune_en``, ``mbist_start``) reach their pins with 200 to 310 ps of
  slew (global route, top-g39, probe ``inslew``), and the partition's
  BUFx6f input buffer behind ``launch_slot[4]`` took 117.1 ps with its
  wire in flat timing, against an input view written at an ideal
  transition.
- Scan-link proof (``make scan-path-proof``): PROVEN, 32 partition scan
  outputs reach scan inputs only, 8 ``scan_in`` bits reach 8 scan flop
  inputs only.
- DRC of the merged GDS (``signoff run --only drc``): pass.
- Targets (``make targets``): 25 rows, none failed; top SLVT share 1.3%,
  hold buffers 5.8% of cell area (2,782 buffers), 31,494 cells.
- Netlist simulations on both final netlists (``make checks-sim``): the
  scan shift through all eight chains (9,636 shift cycles of 5 ns, every
  sample matches), BIST clean and with a fault in each macro kind, and the
  four-state reset run (19 control outputs known from cycle 8): all pass.

The layout picture of top-e5 is ``runs/hrm_top_route_r17.png``: the drops
run straight on M7 over both rows, and the relays stand in the row channel.

Slew limit on the control inputs in the ECO (top-e6, top-s18, top-s18s; failed)
------------------------------------------------------------------------------

An attempt at the control class of flat timing, run from top-r17's routed
database in a working clone and not kept in the flow. The ECO read copies
of the partition views in which ``rst_n``, ``launch_valid``,
``launch_slot``, ``rec_ready``, ``prune_en`` and ``mbist_start`` carried
``max_transition : 120`` ps, written by a small generator that stopped on a
pin name that the views lack and on views that already carry a limit (both
seen to fail once); every other stage and the sign-off read the views as
written. The ECO found 40 slew misses, inserted 42 buffers in 27 nets and
routed 448 nets again with no violation (52.9 minutes, 21.4 GB).

.. code-block:: text

   slew at the 52 control pins, SS, routed SPEF     top-e5            top-e6
   mean / max                                        183.1 / 341.6 ps  49.2 / 111.9 ps
   sign-off setup, func and mbist SS                 +13.2 ps          -11.3 ps (u_slice3/launch_slot[5], 1 endpoint)
   flat timing, func and mbist SS                    -27.4 ps, 11      -44.7 ps, 27 endpoints
   hold, clocks, electrical, routing, IR             pass              pass (IR 1.01%)

The slew went down, and the partition's input buffer behind
``launch_slot[5]`` took 60.8 ps with its wire in flat timing against 117.1
ps behind ``launch_slot[4]`` in top-e5, but the buffer that repair put in
front of the pin (``wire11714``, 61.6 ps) cost the top as much, and the
ECO's later repair, with threshold swaps and sizing only, did not win it
back. Flat timing reads the joined path 33.4 ps worse than the top's
sign-off reads it at the pin (-44.7 against -11.3 ps) with 55 ps of slew
there, against 51.7 ps worse in top-e5 (-27.4 against +24.3 ps): slew is not
the whole of the gap for this class, and its other part is not analysed.
The flow keeps top-e5's ECO.

The partition views carry no timing derate (probe ``vexp``)
-----------------------------------------------------------

The setup number of ``launch_slot[5]`` in ``hrm_slice_slow`` is 250.7 ps
(rise), and the flat path of top-e6 needs about 284.1 ps at the pin: 384.1 ps
of data from the pin (at its arrival in the top's report) to the slot gate's
enable, 47.3 ps of gate setup, less
147.3 ps of clock from the partition's clock pin to the gate. Without the
5% late derate on the data and the 5% early derate on the clock, the same
path gives 365.8 + 47.3 - 155.1 = 258.0 ps, within 7.3 ps of the view. A
probe wrote the slow view of slice-r12 three times in one session, as
``flow/scripts/views.tcl`` does, with the partition SDC's derates (0.95 and
1.05), with every derate set to 1.0, and with a late derate of 1.2: the
three files differ only in their library name, and ``launch_slot[5]`` reads
250.7 and 231.9 ps in each. ``write_timing_model`` leaves
``set_timing_derate`` out, so every arc of the partition views is written
at nominal delay, and the top's sign-off, which times the partitions by
their views as given, reads boundary paths into a partition better than
flat timing by about 5% of the partition's own data and clock delays (about
26 ps on this path). This, with the slew at the pin, accounts for the
control class of flat timing. A second probe timed slice-r12 in the same
view session with every input at zero input delay, once with the SDC's
derates and once with them at 1.0; the worst setup slack from each of its
586 input pins moves by up to:

.. code-block:: text

   launch_slot 30.9   rec_ready 29.2   launch_valid 25.7   rst_n 23.2
   scan_en     23.0   mbist_start 21.9 prune_en 19.4       lane_valid 16.2
   scan_in     15.8   lane_box 15.2    lane_data 12.5 ps

That is how much better than flat timing the top's sign-off reads the paths
into each pin class. The top's worst setup, +13.2 ps, is larger than the
lane bits' share and smaller than the control inputs', as flat timing
found. Neither the views nor the top were changed for it in this pass; a
view written with derated arcs, for each pin the period less the setup
uncertainty less the derated slack at zero input delay, would move the top's
sign-off on every partition boundary to flat timing's figures.
