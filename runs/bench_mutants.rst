Bench mutants
=============

The first mutant run on the passing bench (``signoff run
signoff/hrm_top.toml --only mutants,coverage``, commit c31a297) caught 25 of
30 mutants over all modules, one short of the bar of 26, and 17 of 20 in
control logic. Coverage passed. The tool's lines::

    FAIL  mutants      1 of 2 items passed, 345 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
          note: survivor 13 (all): rtl/hrm_slice.sv:327: ... in the logic of u_slice0.mbist_fail
          note: survivor 16 (all): rtl/hrm_clock_mux.sv:9: ... scan_clk inverted ...
          note: survivor 27 (all): rtl/hrm_slice_slot_flags.sv:44: ... hit_slot[6] stuck at 0 ...
          note: survivor 28 (all): rtl/hrm_mbist_march.sv:85: ... fail

Four survivors lived because no macro ever failed, so the BIST fail and mask
logic was never exercised. One lived because a hit flag written to the wrong
slot was never read back after the forwarding window, and one because test
mode was only used for shifting, which RTL cannot observe.

The bench got better tests, and the design was not changed:

- A bench package, read by the three macro models, makes a chosen macro type
  misread. BIST runs five times (no fault, a closest-array cell that cannot
  hold a 1, a stuck bit in every 256x32 macro, a stuck payload bit, and no
  fault again), and each run checks ``mbist_fail`` and the STATUS mask
  exactly (0x0000, 0x0249, 0xF492, 0x0924, 0x0000).
- Every slot is swept with a hit at 5.0, a much later hit at 7.0, boxes at
  6.0 (pruned) and 4.0 (kept) and a done, next to partner slots with no hit.
- The shift run ends in test mode with the four scan clocks pulsed together
  as the functional clock and checks records and answers on every slice.

========= ============ =============== ==================
commit    bench time   mutants, all    mutants, control
========= ============ =============== ==================
c31a297   0.96 s       25 of 30        17 of 20
9e18296   1.50 s       29 of 30        19 of 20
========= ============ =============== ==================

Two survivors remain and are listed as weaknesses of the bench:

- Saturation of a 16-bit error counter. Reaching it takes 65,535 events,
  which the gate-level repeats of the bench cannot afford.
- ``element == LAST_ELEMENT`` inverted in one slice's payload engine. Only
  that engine's own done rises early. The slice reports done when all three
  of its engines are done, and the instance engine walks the same 256 words
  in step, so no port changes. A mutant copy of the RTL confirmed this.

Not run: the bench on netlists (gatesim), which waits for the routed
databases.

Port reset copies and writer output gates (bench-4)
---------------------------------------------------

Commits b81d022 and 9199720 give each port group its own copy of the reset
synchronizer's second stage and split each write port's output clock gate
into four (review rows C3 and C4). All 11 runs pass on the RTL, and the
partition's bench passes through the top as before. A copy loaded one cycle
late (from ``sync_n`` in place of ``meta_n``), tried in a scratch clone,
failed all 11 runs, among them:

.. code-block:: text

   BENCH ERROR edge 1111: core domain in reset: trv_ready 1111 launch_ready 1 prune_valid 0000 rbw_valid 00 launch_done_valid 0
   BENCH ERROR edge 1125: first cycle after core reset: lanes taken 0000, launch taken 0

The edits redrew 15 mutants in the modules they touched. One new survivor
is left:

.. code-block:: text

   note: survivor 19 (all): rtl/hrm_top_prune.sv:42: u_prune.g_answer[2].u_answer_gate.enable stuck at 1

With the gate always open, the answer register reloads the slice's held
answer fields, which change only together with the slice's valid. By the
RTL, the one visible difference comes after a core reset: the top's answer fields are
cleared, the slice's are not, and the mutant shows the slice's last answer
on ``prune_ray``, ``prune_tag`` and ``prune_skip`` while ``prune_valid`` is
low. The interface does not yet say what these fields hold between answers,
so no run checks it.

Top synthesis (``make top-synth``, Yosys statistics) before and after:

================================== ========== ==========
figure                             a677b95    9199720
================================== ========== ==========
cells                              24,782     24,467
flip-flops                         3,199      3,205
clock gates                        16         22
================================== ========== ==========

The drop of 315 cells is in ``u_warps`` (7,927 to 7,562), whose flops are
unchanged. Only its ``launch_done_valid`` gate moved to the port copy, so
the difference is the mapper's. Not run on these commits: gatesim,
equivalence and the layout stages, which need a routed top.

Third reset stage and answer fields (bench-5, top-p17)
------------------------------------------------------

The port copies of bench-4 loaded from the first stage ``meta_n``, which
then fed six or two flops. The crossings check failed on the placed top:

.. code-block:: text

   fail reset/core_rst_n: axi_rst_n to u_axi_reset_sync.meta_n: stage 1 of 2 (u_axi_reset_sync.meta_n)
   must feed one flip-flop of its own clock and nothing else, and feeds u_axi_reset_sync.g_port[0].copy_n,
   u_axi_reset_sync.sync_n, ...

A late-resolving ``meta_n`` could also settle differently in a copy and in
``sync_n``, so a port could open one cycle before its logic left reset.
Commit 61ad0ae loads the copies from ``sync_n`` and adds ``tree_n``, also
loaded from ``sync_n``, to drive the reset tree. Every domain now enters and
leaves reset at the third ``axi_clk`` edge after its pin changes, and the
bench models the three stages. The bench of commit 29afb8d run on the
bench-4 synchronizer failed all 11 runs, as it should:

.. code-block:: text

   BENCH ERROR edge 17: core domain in reset: trv_ready 1111 launch_ready 1 prune_valid 0000 rbw_valid 00 launch_done_valid 0

The interface now says what the answer fields hold while ``prune_valid`` is
low: the last answer, or ray ``s``, tag 0 and skip 0 after a core reset. The
model checks this every cycle, and the survivor of bench-4 is caught:

.. code-block:: text

   19,all,caught,test=axi,rtl/hrm_top_prune.sv:42: u_prune.g_answer[2].u_answer_gate.enable stuck at 1
   BENCH ERROR edge 20: slice 2 between answers: ray 1022 tag ff skip 0, expected ray 2 tag 00 skip 0

================================== ============== ==============
figure                             bench-4        bench-5
================================== ============== ==============
bench runs                         11 pass        11 pass
mutants, all                       28 of 30       29 of 30
mutants, control                   19 of 20       19 of 20
coverage, lines                    563 of 563     565 of 565
coverage, branches                 212 of 212     212 of 212
top synthesis, cells               24,467         24,499
top synthesis, flip-flops          3,205          3,207
================================== ============== ==============

The two survivors left are the known ones: ``u_regs.unknown_q`` stuck at
saturation, which takes 65,535 events, and ``element == LAST_ELEMENT`` in a
payload engine.

Placement of the top on this RTL (run top-p17, ``make top-place``) moved
all 6 copies (``port reset copies: 6 placed beside their gates``) and ended
at -1.7 ps, on ``u_prune/g_answer[2].answer_slot_q[5]`` to ``prune_ray[27]``,
a path the change does not touch. The port gating paths at placement, with
ideal clocks:

================== ========
port               slack ps
================== ========
``trv_ready[0]``   118.4
``prune_valid[2]`` 81.0
``launch_ready``   191.7
``rbw_valid[1]``   19.9
``s_axi_awready``  668.5
``s_axi_rvalid``   675.0
================== ========

The crossings check on ``5_place.odb`` and a netlist written from it passes
9 of 9 items, ``reset/core_rst_n`` with 2 crossings. The four-state reset
check on the same netlist passes (19 control outputs known from cycle 8),
and the floorplan check passes 27 of 27 (``make check-floorplan``): the 3,207
top scan flops sit on 8 chains of 400 and 401, none of which ends on
``meta_n``.

Not run: gatesim, the clock tree, routing and sign-off timing of this RTL,
so the prune answer slack after the tree (C3's failing case) is still open.

Warp completion and reads at reset entry (bench-6, commit 90c87d9)
------------------------------------------------------------------

The model now settles the warp side of each launch one edge late, once it
knows whether ``launch_done_valid`` rose for that warp at the launch's edge,
and a warp's last flag is cleared by its report, not by its completion. The
``by_launch`` exemption of the report order is gone, and two warps that
complete at one edge must be reported in successive cycles, lowest first.
The random traffic sends late launches to warps that wait for their report.

The directed cases of ``+test=launch`` and ``+test=resets`` failed on the
RTL before 90c87d9, for example::

   second last launch at W+0: warp 20 reported 2 times from edge 319, last write at W = 316
   launch at W+1: warp 22 reported 1 times up to the new ray's write at edge 516 and 0 times after it, first at 469, W = 466
   completions at W = 1069: warp 3 reported 1 times, first at 1073, warp 40 1 times, first at 1072
   read of 000 accepted at edge 28, core reset entered at edge 28: response 0 data 00000000, expected OKAY and 48524d31

The random runs failed too (6 errors with seed 1, 4 with seed 2). On
90c87d9 all 11 runs pass. The first mutant run on the repaired RTL left two
survivors, which the bench now catches:

- ``rtl/hrm_top_warps.sv``, ``transit_valid[2]`` stuck at 1 for warp 50:
  that warp was never reported while the outcome register held its number.
  A sweep now completes every warp 0 to 63 alone.
- ``rtl/hrm_top_regs.sv``, the saturation compare of SLICE_ERR1's
  unknown-type count: ``+test=axi`` now drives the unknown-type counters
  and LAUNCH_REFUSED past 0xFFFF (about 66,700 cycles, 4 to 6 s).

``signoff run signoff/hrm_top.toml --only lock,design,bench,mutants,coverage``
on 90c87d9: bench 19 of 19 items, mutants 30 of 30 (all) and 20 of 20
(control), coverage 575 of 575 lines and 212 of 212 branches.

Open weaknesses:

- A launch for a warp every cycle holds that warp's report as long as it
  lasts, as the interface now allows, so the 16-cycle bound is not a hard
  bound in cycles.
- The model lets a report break the lowest-first order only for a warp that
  a launch taken after its completion holds back. It allows a launch held
  by a bank read two more cycles than one that is not. An RTL that held a
  launch longer would be flagged.
- The inactive-slot counters' saturation is not tested (another 65,536
  cycles).
- Random traffic takes back 4 to 9 completions a run, and the order excuse
  is used once, in a directed case.

Reset during BIST (bench-7, commit 07b60b3)
-------------------------------------------

A lost reset on the first flop of the ``mbist_en`` synchronizer
(``rtl/hrm_top_mbist.sv``, ``enable_meta_q``, the reset assignment removed)
passed all 11 runs of bench-6. It is not in the check's draw at the
default seed. With that reset gone, the flop keeps its value through a core
reset. When ``mbist_en`` was high before the reset and falls inside it, the
synchronized enable is high for one edge after the release, and
``trv_ready`` and ``launch_ready`` fall for one cycle with ``mbist_en`` low.
The interface specification (Resets: every port accepts transfers in the
first cycle after a reset ends; Memory BIST: the readies are low only while
``mbist_en`` is high, three edges late) rules that out. No run reset the core
domain while that flop was high.

``+test=bist`` now starts one more BIST after its fault runs, and resets
the core domain 40 edges into it. ``mbist_en`` falls once the reset is
entered, and the reset is released 8 edges later. For 16 edges after the
release the run asserts that ``trv_ready`` is 1111, ``launch_ready`` is 1,
and ``mbist_done`` and ``mbist_fail`` are 0. The slot sweeps follow, as
before.

The mutant was tried on a scratch copy of the sources with line 41 of
``rtl/hrm_top_mbist.sv`` emptied (``signoff run signoff/hrm_top.toml --only
bench``): 18 of 19 items, ``test=bist`` fails::

   BENCH ERROR edge 13104: edge 2 after the release of a reset during BIST, with mbist_en low: trv_ready 0000 launch_ready 0 mbist_done 0 mbist_fail 0
   BENCH ERROR edge 13105: trv_ready low although every FIFO and box queue has room
   BENCH ERROR edge 13105: launch_ready low with no record in flight

The last two errors come from the bench's edge monitor, which catches the
fault too, now that a run reaches it.

``signoff run signoff/hrm_top.toml --only lock,design,bench,mutants,coverage``
on 07b60b3 (bench-7): bench 19 of 19 items in 38 s, mutants 30 of 30
(all) and 20 of 20 (control), coverage 575 of 575 lines and 212 of 212
branches. The draw is the same as bench-6's, since the RTL did not change.

Not run: gatesim with this bench. It runs the bench on the top's
synthesized and final netlists, which this machine did not have; the
sign-off runs top-s24 and top-s24s ran it with the bench of 1e4ec5d.
The netlist simulations of ``tb/netlist/`` (four-state reset, BIST) do
not reset the core domain during BIST either.
