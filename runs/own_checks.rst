Project checks seen to fail
===========================

Each check that the project writes was run once on a damaged input, in a
build-folder copy, and failed there.

=========================== ============================================== ===================================================
check                       damaged input                                  result
=========================== ============================================== ===================================================
``scripts/check_flow.tcl``  SDC with ``launch_valid`` renamed              stops at ``5_place``: ``port 'launch_vld' not
                            ``launch_vld``                                 found``, exit 2
``scripts/check_flow.tcl``  SDC without the output delays                  ``FAIL check_setup found unconstrained or
                                                                           unclocked objects``, exit 2
``check_floorplan.tcl``     top database with ``u_slice1`` and             24 passed, 3 failed: ``channels ... 10.32 um``,
                            ``u_slice3`` moved 6 um east and               ``top pin edges: trv_data[5] on south``,
                            ``trv_data[5]`` moved to the south edge        ``hrm_top keep-outs``; exit 1
=========================== ============================================== ===================================================

On the undamaged databases ``check_flow.tcl`` passes on the placed partition
and ``check_floorplan.tcl`` passes 27 of 27 on both placed levels (runs
slice-p4 and top-p2). A clean checkout ran ``.ci/run`` from an empty HOME in
16 minutes with exit 0.

Chain ends and synchronizers
----------------------------

With the lane register in the partition, the floorplan check failed every
chain of the partition in CI: ``chain 0 ends on synchronizer stage
landed_words[385]``. It took any register fed from a port for the first
stage of a synchronizer, and the lane register is fed from ports. The check
now also asks that the register's output reach nothing but the D pin of one
other register, through inverters and buffers. On the placed top it then
finds the first stages of both reset synchronizers
(``u_core_reset_sync/meta_n``, ``u_axi_reset_sync/meta_n``) and not the lane
or ready registers, and the partition passes 10 of 10. It does not find
``u_mbist/enable_meta_q``, whose input passes the reset gate, so that
synchronizer is kept off the chain ends only by the scan stage's own list
(``SCAN_AVOID_END``). Sign-off's crossings check passed on the partition in
run slice-s3.

Checks added for the first full pass
------------------------------------

Each was run once on a damaged copy in a build folder and failed there:

- ``scripts/flat_timing.tcl``: a partition sign-off folder without
  ``parasitics/FF.spef`` gave ``func fast FAIL missing file``, exit 1; a
  netlist with one cell renamed gave ``4 unlinked cells``, exit 1.
- ``scripts/targets.tcl``: a missing top database and a workload log with
  ``results_per_kcycle 3900`` gave ``8 of 17 rows failed or could not be
  measured``, exit 1.
- ``make scan-sim``: a partition netlist with one scan input tied low gave
  ``3598 of 7239 samples wrong`` on chain 7 and ``NETLIST FAIL scan``.
- ``make reset-sim``: a top netlist with the driver of ``launch_ready`` left
  open gave ``launch_ready is z`` and ``RESET FAIL``, exit 1.
- BIST on the netlists: a fault with no expected mask gave ``mbist_fail is
  1, expected 0``, exit 1.
- ``scripts/chain_map.tcl``: a partition database with one scan input
  disconnected stopped with ``feeds 0 chain elements``, exit 1.

The same simulations pass on the placed top (run top-p8) with the routed
partition (run slice-r6): all 8 chains, the reset check and BIST with three
injected faults. Flat timing and the targets script have not run on final
databases, because the top has none.

On the top after its tree and repair at global route (run top-r2, netlist
written from that database) with the final partition (run slice-r7), the
same simulations pass again: all 8 chains shift through at the lengths and
polarities of the regenerated chain map (2,387 to 2,392 flops, 9,632 shift
cycles of 5 ns), the 19 control outputs are known from cycle 8 after reset,
and BIST of the 16 macros passes clean and gives the masks 0249, f492 and
0924 with the three injected faults. That netlist is not the final one: the
top's detailed route had not finished.

On the final databases of both levels (runs top-r2 routed and slice-r7) the
scan shift passes through all 8 chains (9,632 shift cycles of 5 ns), the
reset check passes (19 control outputs known from cycle 8) and BIST of the 16
macros passes clean and with the three injected faults. Flat timing ran
there too, in 8 sessions over 115,152 cells with every net annotated, and
failed all 8: func setup -289.2 ps at SS on lanes to the south row, and hold
-388.5 ps at SS in shift and capture from the skew of the top's clock tree.

Proof of the scan-link false path
---------------------------------

``scripts/scan_path_proof.py`` (``make scan-path-proof``) proves the false
path through the partitions' scan outputs that the func and mbist SDCs
declare: every load reached from a partition scan output in the top netlist,
through buffers and inverters, is an SI pin of a scan flop or a partition's
``scan_in``; every load of ``scan_in`` inside the partition is an SI pin; the
SE pin of each of those flops and each partition's ``scan_en`` comes from the
``scan_en`` port through buffers and an even number of inverters; the kit's
next-state function of each scan flop master met does not depend on SI with
SE at 0 (all input values tried); and both SDCs hold ``scan_en`` at 0 and
carry the exception through partition scan outputs only. The exception names
the scan outputs of ``u_slice0`` to ``u_slice2``: in its first form it also
named ``u_slice3``'s, whose links into the top segment include two crossings
into ``axi_clk`` registers, and sign-off's ``constrained`` check failed on
them for want of a bound (run top-s11 on top-r13). On the final netlists of top-r12 and slice-r12 it
printed ``PROVEN: 32 partition scan outputs reach scan inputs only, 8 scan_in
bits of hrm_slice reach 8 scan flop inputs only, 3 scan flop masters ignore
SI with SE at 0``. Each damaged input below, in a build-folder copy, gave
``NOT PROVEN`` and exit 1:

================================================ ===========================================================
damaged input                                    result
================================================ ===========================================================
top netlist with the net of ``u_slice1``         ``partition_pin_net_178 reaches
``scan_out[7]`` also on the D pin of             u_axi/ar_pending_q$_SDFF_PN0_/D (SDFHx2_ASAP7_75t_R),
``u_axi/ar_pending_q``                           which is not a scan input``
partition netlist with the SE pin of             ``hrm_slice: landed_words[501]$_DFF_P_/SE is not held at 0
``landed_words[501]`` behind an inverter         by scan_en``
a copy of the kit's RVT sequential Liberty with  ``SDFHx2_ASAP7_75t_R takes SI with SE at 0: (!D * !SE) +
SI in the SE-low term of SDFHx2's next state     (SI * !SE) + (SE * !SI)``
func SDC without the exception                   ``bad_func.sdc has no false path through the partition scan
                                                 outputs`` (the wording of the first version of the script)
func SDC with ``u_axi/*`` added to the exception ``bad_func2.sdc: u_axi/* in the false path is not a
                                                 partition's scan outputs``
================================================ ===========================================================

Partition view checks
---------------------

``flow/scripts/views.tcl`` rewrites each input check of a partition view from
the partition's own timing with the derates on (``top_eleventh_pass.rst``),
and stops the stage when a written check and its nominal slack do not sum to
one figure for every check of one type and clock. Its first ordering wrote
the model before it took the slacks, which moves the session's slacks at a
changed input slew; on slice-r12 at SS the stage then stopped with ``views:
the model and this session disagree on 1895 checks`` (0.05 to 0.7 ps apart),
exit 1. With the slacks taken first it passes at SS, FF and TT: 1,078.000 ps
for setup and -8.000 ps for hold on all 2,344 checks.
