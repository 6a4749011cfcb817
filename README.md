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

![routed hrm_top (twelfth pass, run top-e9 on top-r19): four partitions in a 2x2 array, top logic in the strips, lane bits dropping straight on M7 over both rows with relays in the row channel](runs/hrm_top_route_r19.png)

**Release 1.0 is commit 010a8ea.** Its figures come from one `make signoff`
in a clean clone of that commit with an empty `build/` (runs slice-r12 to
top-s9s, 3 h 47 min, [runs/release_1_0.rst](runs/release_1_0.rst)). The
RTL has changed since, so release 1.0 is not the current design.

The block is **not signed off**. The partition is: its layout (slice-r14,
rebuilt from the committed files with the figures of slice-r12) passes the
sign-off command on both workloads (`SIGNOFF PASS`, 29 checks, runs
slice-s21 and slice-s21s). The top, laid out again on the RTL of commit 90c87d9
(route top-r19 and ECO top-e9, both with no router violation), is
`SIGNOFF FAIL` on both workloads with 27 checks passed (top-s21,
top-s21s): setup misses by 6.8 ps at SS in func and mbist on one lane bit,
`trv_data[349]` into `u_slice3`, behind three hold buffers, and `macros`
stays open on its pending row. Hold (+3.6 ps at FF), routing, the
electrical and clock checks, DRC, LVS, equivalence and IR drop (1.17%,
0.71% shift) pass. The flow reads the input delays' reference clock
18.9 ps earlier than sign-off, so its ECO saw that lane bit met
([runs/top_twelfth_pass.rst](runs/top_twelfth_pass.rst)).

Flat timing of both netlists passes 7 of 8 sessions and misses hold in
capture at FF by 2.5 ps, a path that the top's sign-off reads through the
partition view at +3.6 ps; the scan-link proof, the netlist simulations
(scan shift, BIST, four-state reset) and the 25 measured targets pass.

The RTL was frozen at commit 611d05e. The changes C3, C4, C9, C10 and C11
of the closure review ([doc/design_review.rst](doc/design_review.rst))
came after it; the last two, at commit 90c87d9, change the top only: warp
completion waits for launches still on their way to the warp counts, and a
register read accepted as the core reset enters returns the register. The
top's layout of the twelfth pass is a new top run on that RTL, not an ECO
of an earlier database, so no ECO patch or metal change applies to it. Each
pass's runs and figures are in [runs/runs.rst](runs/runs.rst) and its
records.

The floorplan uses a die of 224.208 x 262.44 um (die_area 58,841 um²),
derived in the plan from partitions of 91.584 x 98.28 um at 56% and the
strips around them, and both outlines stand as `die_area_um2` goals in the
locked limits.

## Targets and results

Figures come from the twelfth pass ([runs/top_twelfth_pass.rst](runs/top_twelfth_pass.rst)):
the partition of slice-r14 and the top of top-e9, on commit d12ded6's
files in the working tree, not a clean-clone release run;
[runs/runs.rst](runs/runs.rst) gives each run's commit.

| target | requirement | measured | run |
|---|---|---|---|
| `core_clk` 900 MHz, setup at SS with 5% OCV | slack at least 0 | partition +11.0 ps; top **-6.8 ps** on one lane bit, `trv_data[349]` into `u_slice3` (func and mbist) | slice-s21, top-s21 |
| hold at SS and FF | slack at least 0 | partition +4.0 ps at FF; top +7.6 ps func, shift and mbist, +3.6 ps capture at FF | slice-s21, top-s21 |
| within 5% of the period at placement | WNS at least -56 ps | partition +0.8 ps; top 0.0 ps | slice-r14, top-p29 |
| sustained throughput | at least 4,000 results per kilocycle | 4,000 | top-s21, targets |
| prune latency | at most 8 edges | largest box latency 8 edges (11 bench runs) | targets |
| partition size | estimated 21,000 cells; planned 17,397 from RTL freeze (synthesized at `FIFO_DEPTH` 13) | 17,397 synthesized, 20,958 routed | slice-s21 |
| top size | estimated 18,000 cells of its own; planned 24,770 from RTL freeze (synthesized) | 25,188 synthesized on the RTL of 90c87d9, 32,399 placed and routed (with 1,152 lane drops and 1,152 relays) | top-s21, targets on top-e9 |
| SLVT share | at most 25% of cells | partition 1.9%, top 1.4%, routed | targets on top-e9 |
| hold buffers | under 10% of cell area | partition 6.2%, top 5.7%, routed | targets on top-e9 |
| partition utilization | 56% at the start | 55.6% of the scan netlist on the final core | targets |
| channels between partitions | at most 10 um | 4.32 and 9.72 um | targets |
| top global route | no overflow | 0 at global route; no router violation after the route and the ECO | top-g42, top-r19, top-e9 |
| static IR drop, partition share | at most 0.6% | 0.52% on VSS at 15.80 mW, sustained workload; 0.28% at 6.61 mW, shift | slice-s21, slice-s21s |
| static IR drop, top share | at most 1.8% | 1.17% on VSS at 64.5 mW, sustained workload; 0.71% at 43.6 mW, shift ([runs/ir_drop.rst](runs/ir_drop.rst) for the grid) | top-s21, top-s21s |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | bench-6, top-s21 |
| coverage | 90% of lines and branches | 100% and 100% | bench-6, top-s21 |
| sign-off in four modes, both levels | SIGNOFF PASS | partition: SIGNOFF PASS on both workloads, 29 pass; top: **SIGNOFF FAIL** on both workloads, 27 pass: slack (the lane bit above), macros open; routing, electrical, clocks, drc, lvs, equiv and ir pass | slice-s21, slice-s21s, top-s21, top-s21s |
| flat timing, every mode and corner | pass | **7 of 8 sessions pass**: capture at FF misses hold by 2.5 ps (a `u_slice2` drain entry into a destination bank's address pin); setup +23.4 ps at SS, where the top's sign-off reads the lane bit at -6.8 ps through the partition view | flat timing on top-s21 |

Every miss is listed in `signoff/pending` with its figure. SRAM timing and
power rest on the kit's typical-only macro views and are estimates; the
top counts each partition at 9.3 mW (its logic plus the specification's
SRAM estimates).

## Status

Closed: specification, plan and review table (R1 to R11, S1 to S3, P1, P2,
L1 to L5, F1 to F5, and C1 to C11 of the closure review); full RTL of both
levels; the reference model and the bench; constraints for the four modes
at both levels; the partition flow from synthesis to GDS and views, signed
off; the top flow from synthesis to GDS, with both sign-off variants (its
views step fails, see below); the CI checks with coverage; the own checks (flat timing, targets,
scan shift, four-state reset, BIST on netlists, chain map), `make signoff`
and `make handoff`, run from a clean clone for release 1.0.

Open, in the order we expect to work on them (figures of the twelfth pass,
[runs/top_twelfth_pass.rst](runs/top_twelfth_pass.rst)):

- Setup at the top: one lane bit, `trv_data[349]` into `u_slice3`, misses
  by 6.8 ps at SS in func and mbist (top-s21; pending row `hrm_top:slack`).
  Its path holds three BUFx2 hold buffers (243 ps) for the pin's hold at
  FF; a threshold step on one of them, judged on sign-off's extraction in
  every mode, is the next try.
- The flow reads the SDC before its parasitics, so the clock pin that
  `at_mean_arrival` gives the input delays as their reference arrives
  18.9 ps earlier in the flow's sessions than in sign-off (top-e8), and the
  flow reads every input path that much better. The top's ECO aims setup
  30 ps above zero to cover it; reading the SDC after the parasitics is a
  change to the shared stage scripts, which sets the partition's stages
  running again by their content stamps, so it waits for a partition run.
- The partitions' outer west edge: the global route's gcell column over it
  offers M7 across the column but the lower layers only on the 0.23 um
  outside, and the detailed router drops vias from M7 inside the outline
  into the top's obstruction before it clears them (10 such shorts at the
  fifth iteration of top-r19, none left at its 22nd; markers left in the
  eleventh pass). An M7 band closed inside those edges before global
  routing, in a top-only stage, is the fix to try.
- `make top-views` stops on STA-2204 in `flow/scripts/views.tcl` (line
  67) on the top; the eleventh pass changed the script for the
  partition's input checks, and no record names a run of it on the top
  since. The top's hand-off views, and so `make handoff` and `make
  signoff`, do not complete on this pass.
- The macros check: the top is laid out with its own copy of the partition
  abstract without the M6 obstruction (pending row `hrm_top:macros`).
- A release from one `make signoff` of the current flow in a clean clone
  has not been run. The twelfth pass's sign-off runs wrote their figures to
  `runs/signoff.csv` (`record` not applicable: written, not compared).
- The flow SDC still times the scan links between partitions and the scan
  enable at the core period, which no sign-off mode does. Hold repair
  leaves those paths out of its setup guard (`hold_allowance.tcl`), so the
  flow's own reports read them far short (-109.4 ps into `u_slice3` after
  top-e9) while sign-off times them at the 5 ns scan period. The top's tree
  stage is not bit-exact from run to run.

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
