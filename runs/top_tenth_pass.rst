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
