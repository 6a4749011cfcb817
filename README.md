# tolentino-hrm: ray-tracing hit-record merger

The hit-record merger sits in each GPU shader core between the traversal unit
and the vector register file. It takes up to four traversal results a cycle on
144-bit lanes, keeps the closest hit of each of 1,024 rays in flight, answers
every box result with a prune bit within eight cycles, and writes a
four-register hit or miss record when a ray is done. It is built in ASAP7 for
900 MHz as four hardened partitions (`hrm_slice`, 256 rays and three SRAM
macros each) under a top level (`hrm_top`) that holds the lane distributor,
the launch table with four destination banks, the record writer, the
AXI4-Lite registers and the test and BIST control.

![routed hrm_top (eleventh pass, run top-e7 on top-r18): four partitions in a 2x2 array, top logic in the strips, lane bits dropping straight on M7 over both rows with relays in the row channel](runs/hrm_top_route_r18.png)

**Release 1.0 is commit 010a8ea.** Its figures come from one `make signoff`
in a clean clone of that commit with an empty `build/` (runs slice-r12 to
top-s9s, 3 h 47 min, [runs/release_1_0.rst](runs/release_1_0.rst)).

The block is **not signed off**. The partition is: its release layout
(slice-r12) passes the sign-off command on both workloads (`SIGNOFF PASS`,
runs slice-s20 and slice-s20s). The top (top-r11) passes DRC, LVS, IR drop,
equivalence with the RTL, the level checks and the router (no marker), and
its sign-off (top-s9, top-s9s) is `SIGNOFF FAIL`: setup misses by 73.6 ps at
SS, hold in capture by 53.6 ps, and the clock port skew, clock slew and 78
slew limits miss, all listed in `signoff/pending`. Flat timing fails in 7 of
8 sessions. The project's own netlist simulations and targets pass.

After the release, commit a51068c made the top's hold repair see the test
modes' allowances ([runs/top_seventh_pass.rst](runs/top_seventh_pass.rst)),
and the eighth pass (commits 43bae0c to 78be737,
[runs/top_eighth_pass.rst](runs/top_eighth_pass.rst)) drove each lane bit
straight down to the south row from a drop buffer above its north pin,
balanced the clock at each register's active edge, timed the reset pins as
capture does, declared the scan links between partitions false in func and
mbist with a proof on the netlists, and let the top's ECO swap thresholds in
two rounds. Its routed top (top-r14, sign-off top-s13 and top-s13s) fails
only `record` (run without `--record`), with every other miss on a pending
row: setup -3.2 ps on 17 lane bits and -11.1 ps at `scan_out[2]`, capture
hold -0.4 ps on one reset input, port skew 71.5 ps, clock slew 137.1 ps,
42 slew limits and one router marker; IR drop 1.27% and func and shift hold
pass. These are not release figures: the release stays 1.0.

The ninth pass ([runs/top_ninth_pass.rst](runs/top_ninth_pass.rst)) holds
the scan-out lockup latches at their pins, gives far `axi_clk` registers
trunks of their own, gives the reset inputs the AXI hold margin, and lets
the top's ECO repair slew and hold on the routed wires with the test modes'
allowances. Its routed top (top-r15, ECO top-e3, sign-off top-s15 and
top-s15s, working tree before this commit) passes port skew (28.9 ps),
output setup, hold in every mode, the slew limits and the router (no
marker), and fails setup by 107.2 ps on 4 endpoints, three of them from
one lane bit behind six hold buffers that the ECO put on it, and clock slew
(155.7 ps at TT) at the writer's hold gates.

The tenth pass ([runs/top_tenth_pass.rst](runs/top_tenth_pass.rst), commits
ca9ec33 and 9c56f2b) cuts each lane drop with a BUFx6f relay in the row
channel; the south lane pins see 102 ps of slew at SS on average at global
route, against 290 ps before. Its routed top (top-r17, ECO top-e5,
sign-off top-s17 and top-s17s, commit 9c56f2b's files in a working clone
on the partition of slice-r12) is the first that meets every timing and
electrical check of the sign-off command: setup +13.2 ps at SS, hold
+5.1 ps at FF in every mode, clock slew 36.3 ps, port skew 29.6 ps, no slew
miss, no router marker, IR drop 1.01% (0.71% shift), DRC, LVS and
equivalence pass. Both runs are still `SIGNOFF FAIL`: `slack` and `clocks`
failed only on their pending rows, which nothing filled any more and which
are now removed, `record` because the runs were not recorded, and `macros`
stays open on its pending row. Flat timing fails 2 of 8 sessions (func and
mbist at SS, -27.4 ps on 11 control inputs of the south partitions); the
own checks otherwise pass. No clean-clone `make signoff` of this flow has
run, so these are not release figures. The sign-off times the partitions by
their views, which `write_timing_model` writes without the partition SDC's
derates, so its figures on paths into a partition read up to 30.9 ps better
than flat timing's (see the open list).

The eleventh pass ([runs/top_eleventh_pass.rst](runs/top_eleventh_pass.rst),
commits 32c156e and 9eb47bd) writes the partition views with the derates
and with each input check as a table over the input slew, so that the top
reads paths into a partition as flat timing does; it repairs the top's hold
on the lane branches instead of the lane trunks, with the flow SDC's scan
paths out of the repair's setup guard, and makes the lane relays BUFx12f.
Its routed top (top-r18, ECO top-e7, sign-off top-s19 and top-s19s, on
slice-r12 with views regenerated by 32c156e, in a working clone of 9eb47bd's
flow files) passes setup (+8.8 ps at SS) and hold (+8.8 ps at FF) in every
mode on the corrected views, with the electrical, clock, DRC, LVS, IR
(1.20% sustained, 0.71% shift) and equivalence checks, and flat timing now
passes all 8 sessions (setup +5.1 ps at SS, hold +3.8 ps at FF), as do the
scan-link proof, the netlist simulations and the targets. Both runs
are `SIGNOFF FAIL` with 26 passed: `routing` fails on 2 router markers,
spacing on M4 and M6 to the partition obstruction at `u_slice2`'s west edge
(x 27.0 um), the cause already met in top-e4 and still not fixed; `record`
fails because the runs were not recorded; `macros` stays open on its
pending row. These are not release figures.

The RTL is frozen at commit 611d05e, with the reviewed changes C3, C4 and C9
of the closure review after it. The floorplan uses a die of 224.208 x
262.44 um (die_area 58,841 um²), derived in the plan from partitions of
91.584 x 98.28 um at 56% and the strips around them, and both outlines stand
as `die_area_um2` goals in the locked limits.

## Targets and results

Figures come from the release run (commit 010a8ea) unless the last column
names another run; the top-s17 rows are of commit 9c56f2b's files and the
top-s19 rows of commit 9eb47bd's files, each in a working clone, not a
clean-clone release run; top-s17 rests on partition views without the
derates, top-s19 on views with them; [runs/runs.rst](runs/runs.rst) gives each run's commit.

| target | requirement | measured | run |
|---|---|---|---|
| `core_clk` 900 MHz, setup at SS with 5% OCV | slack at least 0 | partition +11.0 ps; top +8.8 ps (release: -73.6 ps) | slice-s20, top-s19 |
| hold at SS and FF | slack at least 0 | partition +4.0 ps at FF; top +9.0 ps func and shift, +8.8 ps capture at FF (release: -53.6 ps in capture) | slice-s20, top-s19 |
| within 5% of the period at placement | WNS at least -56 ps | partition +0.8 ps; top -1.7 ps | slice-r12, top-p22 |
| sustained throughput | at least 4,000 results per kilocycle | 4,000 | top-s9, targets |
| prune latency | at most 8 edges | largest box latency 8 edges (11 bench runs) | targets |
| partition size | estimated 21,000 cells; planned 17,397 from RTL freeze (synthesized at `FIFO_DEPTH` 13) | 17,397 synthesized, 20,958 routed | slice-s20 |
| top size | estimated 18,000 cells of its own; planned 24,770 from RTL freeze (synthesized) | 24,491 synthesized, 31,547 placed and routed (with 1,152 lane drops and 1,152 relays) | targets on top-e7 |
| SLVT share | at most 25% of cells | partition 1.9%, top 1.5%, routed | targets on top-e7 |
| hold buffers | under 10% of cell area | partition 6.2%, top 5.5%, routed | targets on top-e7 |
| partition utilization | 56% at the start | 55.6% of the scan netlist on the final core | targets |
| channels between partitions | at most 10 um | 4.32 and 9.72 um | targets |
| top global route | no overflow | 0 at global route; 2 router markers after the ECO of the eleventh pass (none in top-s17) | top-g41, top-s19 |
| static IR drop, partition share | at most 0.6% | 0.52% on VSS at 15.80 mW, sustained workload; 0.28% at 6.61 mW, shift | slice-s20, slice-s20s |
| static IR drop, top share | at most 1.8% | 1.01% on VSS at 63.7 mW, sustained workload (at a lane relay in the row channel); 0.71% at 43.4 mW, shift ([runs/ir_drop.rst](runs/ir_drop.rst)) | top-s17, top-s17s |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | top-s9 |
| coverage | 90% of lines and branches | 100% and 100% | top-s9 |
| sign-off in four modes, both levels | SIGNOFF PASS | partition: SIGNOFF PASS on both workloads; top: SIGNOFF FAIL on both workloads, 26 pass: routing (2 markers at `u_slice2`'s west edge), record (not recorded), macros open; slack, electrical, clocks, drc, lvs, equiv and ir pass | slice-s20, slice-s20s, top-s19, top-s19s |
| flat timing, every mode and corner | pass | 8 of 8 sessions pass: setup +5.1 ps at SS, hold +3.8 ps at FF (release: 7 of 8 fail) | flat timing on top-s19 |

Every miss is listed in `signoff/pending` with its figure. SRAM timing and
power rest on the kit's typical-only macro views and are estimates; the
top counts each partition at 9.3 mW (its logic plus the specification's
SRAM estimates).

## Status

Closed: specification, plan and review table (R1 to R11, S1 to S3, P1, P2,
L1 to L5, F1 to F5, and C1 to C9 of the closure review); full RTL of both
levels; the reference model and the bench; constraints for the four modes
at both levels; the partition flow from synthesis to GDS and views, signed
off; the top flow from synthesis to GDS and views, with both sign-off
variants; the CI checks with coverage; the own checks (flat timing, targets,
scan shift, four-state reset, BIST on netlists, chain map), `make signoff`
and `make handoff`, run from a clean clone for release 1.0.

Open, in the order we expect to work on them (figures of top-s19, eleventh
pass, unless named):

- Flat timing, closed on the eleventh pass. On the tenth (top-e5) 2 of 8
  sessions failed (func and mbist
  setup -27.4 ps at SS on 11 endpoints, `u_launch/slice_launch_slot[4]`
  into `u_slice3`'s slot gates). Part of that gap was that
  `write_timing_model` leaves the 5% derates out of the partition views and
  writes each input check at an ideal input transition; `views.tcl` now
  rewrites each check from the partition's own derated timing as a table
  over the input slew (commit 32c156e), and read on top-e5 the new views
  give -30.0 ps on that path where the old gave +24.3 ps. On the eleventh
  pass (top-s19) flat timing passes all 8 sessions: setup +5.1 ps at SS
  (the controls +41.4 ps), hold +3.8 ps at FF; its pending row is removed.
- Router markers: top-e7 ends with 2 spacing markers on M4 and M6 between
  top nets and the partition obstruction at `u_slice2`'s west edge
  (x 27.0 um); the route stage (top-r18) left 4 at the same edge, and top-e4 (ninth pass) stopped on
  one M6 short at `u_slice0`'s west edge, beside the west column's VSS
  stripe on M7. The cause is not fixed, so the eleventh pass fails
  `routing` (pending row `hrm_top:routing`).
- The macros check: the top is laid out with its own copy of the partition
  abstract without the M6 obstruction (pending row `hrm_top:macros`).
- A release from one `make signoff` of the eleventh-pass flow has not been
  run; `record` passes only in such a run (`TOP_RECORD=--record`).
- The flow SDC still times the scan links between partitions and the scan
  enable at the core period, which no sign-off mode does. Hold repair now
  leaves those paths out of its setup guard (`hold_allowance.tcl`), so the
  flow's own reports read them far short (the scan links into `u_slice3`
  -117.0 ps after top-e7) while sign-off times them at the 5 ns scan
  period. The top's tree stage is not bit-exact from run to run.

## Outside the sign-off command

`scripts/check_flow.tcl` holds the partition flow to its constraints, macros,
supplies, pin edge, layers and scan chains, and `scripts/check_floorplan.tcl`
holds both placed levels to the floorplan and scan targets. CI runs the
floorplan check on the partition, the level it places. `scripts/flat_timing.tcl`
times both levels' final netlists and parasitics in one session a mode and
corner, `scripts/targets.tcl` measures the targets that the command does not,
and `tb/netlist/` holds the scan shift, BIST and four-state reset simulations
of both netlists (`make checks-sim`). `scripts/scan_path_proof.py` (`make
scan-path-proof`) proves the one false path of the top's func and mbist SDCs,
through the scan outputs of `u_slice0` to `u_slice2`, on both final netlists
and the kit's Liberty. Each was seen to fail on a damaged input
([runs/own_checks.rst](runs/own_checks.rst)).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `hrm_pkg` holds sizes, fields and the register map |
| `macros/` | behavioural models of the three SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `mbist`) and the flow SDCs |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages from floorplan on |
| `scripts/` | project checks of the flow and the floorplan targets |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | plan, interface specification, design review, integration notes and scan chain map |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3.

## Commands

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run` of the design and bench checks on the RTL |
| `make slice-place` | partition from synthesis through placement, a database a stage in `build/hrm_slice/` |
| `make top-place` | top level through placement in `build/hrm_top/` (needs the partition views) |
| `make signoff` | both levels to GDS, the sign-off run of each level on both workloads, the top DRC run and the own checks, the partition sign-off steps first, then the top's, three at a time; fails if any step fails. `TOP_RECORD=--record` writes the top's figures to `runs/signoff.csv` for a layout that is kept |
| `make handoff` | hand-off views of both levels in `build/handoff/LEVEL/`: `6_final.gds`, the abstract LEF, Liberty at SS, TT and FF (`LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib`), the final netlist `6_final.v`, the SPEF `6_final.spef` (one file serves every corner: the kit has one set of extraction rules) and the SDC of each mode (`LEVEL_func.sdc`, `_shift`, `_capture`, `_mbist`); none is committed |
| `.ci/run` | the landing checks, about 10 to 16 minutes on 8 threads |

`build/` holds every generated file and is never committed.
