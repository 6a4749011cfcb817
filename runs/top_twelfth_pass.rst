Top twelfth pass: the top laid out again on the RTL of commit 90c87d9 (runs slice-r14 on)
==========================================================================================

Why
---

Commit 90c87d9 changed the top's RTL after freeze (design review C10 and
C11): warp completion now waits for launches still in the launch buffer or
the outcome register, the warp counts take a record finish one edge later,
and the AXI read register is left out of the core reset. The partition is
unchanged. The top was laid out again from synthesis, as a new run of the
eleventh pass's flow, not as an ECO on the earlier database, which was no
longer on the machine. No ECO patch or metal change of an earlier layout is
needed for this one.

The builds of the eleventh pass were lost with the machine, so the partition
was rebuilt first, from the committed files.

Partition rebuild (slice-r14) and sign-off (slice-s21, slice-s21s)
------------------------------------------------------------------

``make slice-gds slice-abstract`` on 8 threads (``SLICE_THREADS``), commit
4a1550a's files, which for the partition are those of release 1.0 (the ECO
script's new iteration cap is set by the top only). Each stage read as
slice-r12 does in ``release_1_0.rst``: setup +0.8 ps at placement, -0.6 ps
after the tree, -6.7 ps at global route (hold -1.0 ps), +11.4 ps routed and
+6.4 ps after the ECO (hold +5.9 ps), whose 37 threshold swaps, 6 buffers
taken down a size and 96 nets routed again match, with DRT-1231 stopping
its first two route attempts and the third clean. The synthesized netlist
has 17,397 cells and the final one 20,958 (SLVT 1.9%). The stages took
77 minutes in all, 27.5 of them in the detailed route (10.4 GB peak).

The earlier records give no checksums of slice-r12's files, so byte
identity with it is not shown. These are slice-r14's, for the next rebuild
to compare::

   378cf2c5001ba1190d0743ef775e92d1ec0d9b39a307ebcd3d3163a3f8e3b242  6_final.v
   524781841bd181440afecd354435f7daf830b66772b7e5e99cc4a6b36a4c795c  views/hrm_slice.lef
   3f3b6c6658f359a7568617c95ff27043b364a2e230448d79c84f6e1738bfc083  views/hrm_slice_slow.lib
   87c1e1ca02375a9c96ef427a1d4881b06e815eb07662ebca333330febdbdbc39  views/hrm_slice_fast.lib
   47811017cb8abfd44995b8a2cb983afdb222bc8d4ef91cf462b330808fae415b  views/hrm_slice_typical.lib

``make slice-signoff`` and ``make slice-signoff-shift`` (signoff 1.6d):

.. code-block:: text

   SIGNOFF PASS hrm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hrm_slice-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   setup +11.0 ps, hold +4.0 ps (38,044 timed endpoints, 5 exceptions)
   power 15.80 mW, IR drop 0.52% (sustained); 6.61 mW, 0.28% (shift)

These are slice-s20's figures; the command now counts 29 checks where it
counted 28.

Top to global route (top-p29, top-c35, top-g42)
-----------------------------------------------

``make top-groute-repair`` on slice-r14's views, commit 4a1550a:

.. code-block:: text

   run      stage        setup WNS    TNS         hold       cells    cell area   note
   top-p29  placement    0.0 ps       0           -          -        -
   top-c35  tree         -76.1 ps     -0.53 ns    +7.7 ps    30,588   4,234.2 um2  1,395 hold buffers (2.4% of area)
   top-g42  GR, repair   -243.5 ps    -1.30 ns    -15.9 ps   32,294   4,437.7 um2  2,835 hold buffers (5.6%); overflow 0

Of the 16 setup endpoints of top-g42, the five that the stage's report
lists at SS are scan links into ``u_slice3`` and ``u_slice2``
(``u_slice3/scan_in[5]`` -243.5 ps), which the flow SDC times at the core
period and no sign-off mode does; the report lists no more. The one hold
miss is ``u_slice1/lane_box[0]`` (-15.9 ps at FF), left to the ECO. The
eleventh pass's top-g41 (RTL before 90c87d9) read -100.0 ps on 52
endpoints, the listed ones scan paths too, hold -2.4 ps, 2,646 hold
buffers.

Route (top-r19)
---------------

``make top-route``: 52.4 minutes on 12 threads, 43.1 GB peak. The router
converged to no violation at its 22nd iteration of the 30 allowed; no
antenna fault. Its intermediate reports show the west-edge fault of the
earlier passes again: after the fifth iteration, 10 of its 18 faults were
shorts inside ``u_slice2``'s and ``u_slice0``'s outline at x 27.0 to
27.3 um (vias from an M7 track inside the outline down to M6, and in one
net to M2, in the top's obstruction), and 6 were spacing faults between
wire ends or vias and the obstruction at x 27.024 and 214.512 um; 14
faults were left after the tenth, 13 of them at x 27.0. With the flow SDC
the stage reads setup -251.0 ps on 27 endpoints, the listed ones scan
links into ``u_slice3`` and ``u_slice2``, hold +0.9 ps, and 8 slew misses.

The cause read from the global route of top-g42: the guides of the nets in
those faults (``u_writer/net5919``, ``u_writer/net5878``, ``net5618``,
``net6605``) run M7 and M6 or M5 in the gcell column from x 26.79 to
27.36 um, which holds the partition's west edge at 27.024. The global
router counts M7 across the whole column, but M1 to M6 only on the 0.23 um
outside the partition, where a via must also keep the wide-metal spacing
of 0.072 um to the obstruction. The detailed router then ran those nets
down M7 tracks inside the outline and landed their vias there.

A first repair, written while the route ran, closed M7 in a 0.6 um band
inside each outer west and east partition edge in the ECO stage (commit
1587bef; on top-r19 it would have routed 2 lane drops again, the only nets
with M7 in the bands). It was taken back before the ECO ran (commit
4a4eda1): the ECO script is shared with the partition, whose ECO stage
depends on its content, so the change set the partition's ECO running
again, and with it every later partition and top stage. That run was
stopped in its incremental route, before it wrote its database, but after
it had written over slice-r14's ECO log and reports and its intermediate
``6_4_eco_placed.odb``; the figures above were read before. The
partition's stamp of the ECO script was set back to the content that
slice-r14 was built with, which the revert restored. The band belongs in a top-only stage before global
routing, so that the guides see it too; it is open.

ECO (top-e8) and final database
-------------------------------

``make top-eco`` on top-r19, with the iteration cap of 30 and 10 threads
of commit 4a1550a: 33.3 minutes, 24.2 GB peak. top-e7 took 2 h 45 min on 6
threads, with two route attempts and all 64 iterations in the second; here
the cap was not reached, so what it saves is not measured.

.. code-block:: text

   eco: 27 setup and 4 hold endpoints miss on the routed database
   eco: 214 threshold swaps (19 of them hold buffers a delay step down), then 10 setup and 4 hold endpoints miss
   eco: 8 slew and 0 capacitance misses
   eco: after repair_design 0 slew and 0 capacitance misses
   eco: 206 nets to route again

The incremental route needed one attempt (no DRT-1231) and ended with no
violation at its fifth iteration (1,101, 449, 438, 8, 0). With the flow
SDC the stage then reads setup -108.2 ps on 11 endpoints, the listed ones
scan links into ``u_slice3`` and ``u_slice2``, hold +9.7 ps, no slew or
capacitance miss, 2,906 hold buffers (5.7% of the cell area). The final
database holds 32,383 cells (without taps, fill and macros), 4,444.1 um2,
SLVT 0.8%.

Sign-off of top-e8 (top-s20, top-s20s)
---------------------------------------

``make top-signoff TOP_RECORD=--record`` and the shift workload on top-e8:

.. code-block:: text

   check        result (top-s20, sustained workload)
   slack        FAIL (70 of 72): setup -7.8 ps at SS in func and mbist,
                trv_data[433] into u_lanes/ready_q, 4 of 8,963 endpoints,
                -20.5 ps in all; hold +3.5 ps (capture FF), +7.6 ps (func FF)
   routing      FAIL (6 of 7): no router violation; the pending row
                hrm_top:routing covers nothing and is to be removed
   macros       OPEN on its pending row
   record       N/A: 19 figures written to runs/signoff.csv, not compared
   the rest     PASS: electrical, clocks (clock slew 57.2 ps, port skew
                37.5 ps), corners, drc, lvs, equiv, ir (1.17% at 64.4 mW),
                crossings, gatesim, bench, mutants, coverage, sdc, levels
   verdict      SIGNOFF FAIL, 26 passed

The shift workload (top-s20s) failed the same two checks.

The flow read the failing path met. Read again in the flow's own session
with the func SDC, on the flow's extraction and on sign-off's, the data
path is the same to the picosecond (``input459`` 65.7 ps, ``place8146``
92.8 ps, ``u_lanes/_271_`` 88.4 ps and on to 1,463.3 ps from the clock
edge), and so is the required time (1,474.4 ps); the port's launch is
not. The input delay counts from the clock pin that ``at_mean_arrival``
gives as its ``-reference_pin`` when the SDC is read (``signoff help
timing``). The ECO reads the SDC before its parasitics, and there the
reference arrives at 487.5 ps; sign-off reads it after its extraction, and
there the reference (``u_writer/g_hold[1].data_q[126]``) arrives at
506.5 ps. So the lane inputs read 18.9 ps later at sign-off than in the
ECO, which aimed setup 10 ps above zero and saw this path at +11.1 ps.

Reading the SDC after the parasitics is a change to the shared stage
scripts, which sets the partition's stages running again by their content
stamps; it is open. For this pass the top's ECO aims setup 30 ps above
zero instead of 10 (``ECO_SETUP_MARGIN``, ``flow/hrm_top.mk``), the 18.9 ps
and the margin it had, and ran again on top-r19 (top-e9).

ECO aiming 30 ps (top-e9)
-------------------------

``make top-gds`` with ``ECO_SETUP_MARGIN=30``, from top-r19 again (the
ECO's database and the final ones of top-e8 were removed by hand, since
make does not see the changed setting): 65.6 minutes on 10 threads,
24.7 GB peak.

.. code-block:: text

   eco: 27 setup and 4 hold endpoints miss on the routed database
   eco: 411 threshold swaps (21 of them hold buffers a delay step down), then 10 setup and 4 hold endpoints miss
   eco: 18 setup endpoints below 30 ps
   hold repair: worst setup after -91.3 ps, 31.5 ps without the scan paths
   eco: 290 nets to route again
   eco: attempt 1 stopped on DRT-1231 at u_writer/g_hold\[1\].data_q\[69\]$_DFF_P_/SE, net net7010 loses its wires

The second route attempt ended with no violation at its fifth iteration
(1,363, 463, 458, 7, 0). With the flow SDC the stage reads setup -109.4 ps
on 12 endpoints, the listed ones scan links, hold +9.7 ps, no slew or
capacitance miss, 2,922 hold buffers (5.7% of the cell area). The final
database holds 32,399 cells, 4,445.7 um2, SLVT 1.4% (0.8% in top-e8).

Sign-off of top-e9 (top-s21, top-s21s)
---------------------------------------

``make top-signoff TOP_RECORD=--record`` and ``make top-signoff-shift
TOP_RECORD=--record`` on top-e9, commit d12ded6 (the ``hrm_top:routing``
pending row removed):

.. code-block:: text

   check        result (top-s21, sustained workload)
   slack        FAIL (70 of 72): setup -6.8 ps at SS in func and mbist,
                trv_data[349] into u_slice3/lane_data[349], 1 of 8,963
                endpoints; hold +3.6 ps (capture FF), +7.6 ps (func, shift,
                mbist FF); shift setup +128.2 ps, capture +321.0 ps
   routing      PASS (7 of 7): no router violation
   macros       OPEN on its pending row
   record       N/A: figures written to runs/signoff.csv, not compared
   the rest     PASS: electrical, clocks (clock slew 57.2 ps, port skew
                37.4 ps), corners, drc, lvs, equiv, ir (1.17% on VSS at
                64.5 mW), crossings, gatesim, bench, mutants, coverage,
                power, sdc, constrained, exceptions, levels, goals
   verdict      SIGNOFF FAIL hrm_top-sustained, 27 passed; failed: slack

   top-s21s     SIGNOFF FAIL hrm_top-shift, 27 passed; failed: slack
                (the same path); IR 0.71% at 43.6 mW

The 30 ps aim cleared the lane inputs into ``u_lanes/ready_q`` (the flow
now reads them at +38.9 ps, and sign-off no longer lists them) but left
one lane bit. Its path runs from the port through ``input365``
(77.4 ps), the drop buffer ``lane_drop_553`` (49.1 ps), three BUFx2 hold
buffers (``hold11986`` 80.2 ps, ``hold11929`` 96.1 ps, ``hold11930``
67.1 ps) around the relay ``lane_relay_553`` (22.2 ps) to the partition
pin. The flow's session reads it at +12.1 ps, under the ECO's aim, and
the ECO did not raise it; sign-off reads it 18.9 ps later, at -6.8 ps.
The hold buffers hold the pin's hold check at FF, and whether one of them
can take a faster threshold without breaking hold in any mode has not been
read. The miss is in ``signoff/pending`` (``hrm_top:slack``).

The layout picture of top-e9 is ``runs/hrm_top_route_r19.png``.

Flat timing and own checks (on top-e9)
--------------------------------------

``make flat-timing`` on top-s21 and slice-s21, 116,247 cells, none
unannotated: 7 of 8 sessions pass.

.. code-block:: text

   mode     corner  setup WNS  hold WNS
   func     SS      +23.4      +23.8
   func     FF      +171.8     +7.6
   shift    SS      +141.7     +26.1
   shift    FF      +407.2     +7.6
   capture  SS      +310.4     +26.1
   capture  FF      +407.2     -2.5    FAIL
   mbist    SS      +23.4      +23.8
   mbist    FF      +171.8     +7.6

The capture miss runs from ``u_slice2/u_drain.g_entry[0].entry_q[133]``
into ``u_launch/g_bank[2].u_dest/u_macro/addr_in[5]``, the path that the
top's sign-off reads worst in capture at FF through the partition view
(+3.6 ps): flat timing reads it 6.1 ps worse. The lane bit that sign-off
misses reads +23.4 ps flat, to ``u_slice3/landed_words[294]``, against
-6.8 ps at the partition pin through the view. The miss is in
``signoff/pending`` (``flat_timing``).

- ``make scan-path-proof``: PROVEN (32 partition scan outputs reach scan
  inputs only, 8 scan_in bits of ``hrm_slice`` reach 8 scan flop inputs
  only, 4 scan flop masters ignore SI with SE at 0).
- ``make checks-sim`` on the final netlists: scan shift through all 8
  chains (9,644 shift cycles of 5 ns; the chain map in
  ``doc/scan_chains.rst`` is rewritten with the new lengths, 2,390 to
  2,395 flops), BIST clean and with each of the three injected faults, and
  the four-state reset check pass.
- ``make targets``: 25 rows measured, none failed; top SLVT 1.4% (440 of
  32,399 cells), top hold buffers 5.7% of cell area (2,922 buffers).
- ``make top-views`` failed in its first session, ``7_views_slow``:
  ``views.tcl`` line 67 stops on STA-2204 (``get_property NULL is not an
  object``) while it collects the launch and capture clocks of the top's
  ports. The script, shared with the partition, was changed in the
  eleventh pass to rewrite each input check from the level's own timing,
  and the records of the tenth and eleventh passes name no run of it on
  the top; the top's hand-off views are not written. Mending it is a change to a shared stage script
  (see the ECO script above) and is open.
- DRC ran in the full sign-off runs (PASS, 3 of 3).

Not run in this pass: a clean-clone ``make signoff`` (release), and
``make handoff``.
