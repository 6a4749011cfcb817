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

![routed hrm_top (fourteenth pass, ECO top-e12 on route top-r20): four partitions in a 2x2 array, top logic in the strips, lane bits dropping straight on M7 over both rows with relays in the row channel](runs/hrm_top_route_e12.png)

**Release 1.0 is commit 010a8ea.** Its figures come from one `make signoff`
in a clean clone of that commit with an empty `build/` (runs slice-r12 to
top-s9s, 3 h 47 min, [runs/release_1_0.rst](runs/release_1_0.rst)). The
RTL has changed since, so release 1.0 is not the current design.

The block is **not signed off**: the top's sign-off leaves one check open
on its pending row. The partition (slice-r15) passes the sign-off command
on both workloads (`SIGNOFF PASS`, 29 checks, runs slice-s22 and
slice-s22s). The top (route top-r20, ECO top-e12) passes every check of
the command but `macros` on both workloads: `SIGNOFF OPEN`, 28 checks
passed, `macros` open (runs top-s24 and top-s24s). Setup
is met at SS in every mode (+8.2 ps at worst, in func and mbist) and hold
at FF (+2.4 ps at worst, in capture),
and routing, the electrical and clock checks, DRC, LVS, equivalence and IR
drop (1.19%, 0.71% shift) pass. `macros` stays open because the top is
laid out with its own copy of the partition abstract
(`hrm_top:macros` in `signoff/pending`).

Flat timing of both netlists passes all 8 sessions (setup +5.0 ps at SS,
hold +2.7 ps at FF), and the scan-link proof, the netlist simulations
(scan shift, BIST, four-state reset) and the 25 measured targets pass.
The figures are those of the fourteenth pass
([runs/top_fourteenth_pass.rst](runs/top_fourteenth_pass.rst)), whose
top ECO holds every input path of the top to the hold that the test modes
and flat timing leave it (`hold_allowance.tcl`).

The RTL was frozen at commit 611d05e. The changes C3, C4, C9, C10 and C11
of the closure review ([doc/design_review.rst](doc/design_review.rst))
came after it; the last two, at commit 90c87d9, change the top only: warp
completion waits for launches still on their way to the warp counts, and a
register read accepted as the core reset enters returns the register. The
layout is a run of both levels' flows on that RTL (the partition of the
thirteenth pass, the top's route of the thirteenth pass and its ECO stage
run again in the fourteenth), not an ECO of an earlier database, so no
ECO patch or metal change applies to it. Each pass's runs
and figures are in [runs/runs.rst](runs/runs.rst) and its records.

The floorplan uses a die of 224.208 x 262.44 um (die_area 58,841 um²),
derived in the plan from partitions of 91.584 x 98.28 um at 56% and the
strips around them, and both outlines stand as `die_area_um2` goals in the
locked limits.

## Targets and results

Figures come from the thirteenth and fourteenth passes
([runs/top_thirteenth_pass.rst](runs/top_thirteenth_pass.rst),
[runs/top_fourteenth_pass.rst](runs/top_fourteenth_pass.rst)): the
partition of slice-r15 (files of commit afab3a1) and the top of top-e12
(ECO on commit 5009780's files, sign-off on 1e4ec5d's, which changed a
probe and a comment) in the working tree, not a clean-clone release run;
[runs/runs.rst](runs/runs.rst) gives each run's commit.

| target | requirement | measured | run |
|---|---|---|---|
| `core_clk` 900 MHz, setup at SS with 5% OCV | slack at least 0 | partition +5.4 ps; top +8.2 ps (func and mbist) | slice-s22, top-s24 |
| hold at SS and FF | slack at least 0 | partition +7.2 ps at FF; top +2.4 ps capture, +5.9 ps shift, func and mbist at FF | slice-s22, top-s24 |
| within 5% of the period at placement | WNS at least -56 ps | partition +0.8 ps; top -0.2 ps | slice-r14, top-p30 |
| sustained throughput | at least 4,000 results per kilocycle | 4,000 | top-s24, targets |
| prune latency | at most 8 edges | largest box latency 8 edges (11 bench runs) | targets |
| partition size | estimated 21,000 cells; planned 17,397 from RTL freeze (synthesized at `FIFO_DEPTH` 13) | 17,397 synthesized, 20,963 routed | slice-s22 |
| top size | estimated 18,000 cells of its own; planned 24,770 from RTL freeze (synthesized) | 25,188 synthesized on the RTL of 90c87d9, 32,703 placed and routed (with 1,152 lane drops and 1,152 relays) | top-s24, targets on top-e12 |
| SLVT share | at most 25% of cells | partition 0.7%, top 1.1%, routed | targets on top-e12 |
| hold buffers | under 10% of cell area | partition 6.3%, top 6.2%, routed | targets on top-e12 |
| partition utilization | 56% at the start | 55.6% of the scan netlist on the final core | targets |
| channels between partitions | at most 10 um | 4.32 and 9.72 um | targets |
| top global route | no overflow | 0 at global route; no router violation after the route and the ECO | top-g43, top-r20, top-e12 |
| static IR drop, partition share | at most 0.6% | 0.45% on VSS at 15.65 mW, sustained workload; 0.28% at 6.55 mW, shift | slice-s22, slice-s22s |
| static IR drop, top share | at most 1.8% | 1.19% at 64.5 mW, sustained workload; 0.71% at 43.6 mW, shift ([runs/ir_drop.rst](runs/ir_drop.rst) for the grid) | top-s24, top-s24s |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | bench-7, top-s24 |
| coverage | 90% of lines and branches | 100% and 100% | bench-7, top-s24 |
| sign-off in four modes, both levels | SIGNOFF PASS | partition: SIGNOFF PASS on both workloads, 29 pass; top: **SIGNOFF OPEN** on both workloads, 28 pass, `macros` open on its pending row; slack, routing, electrical, clocks, drc, lvs, equiv and ir pass | slice-s22, slice-s22s, top-s24, top-s24s |
| flat timing, every mode and corner | pass | 8 of 8 sessions pass: setup +5.0 ps at SS, hold +2.7 ps at FF (capture, out of a partition's record pins) | flat timing on top-s24 |

Every miss is listed in `signoff/pending` with its figure. SRAM timing and
power rest on the kit's typical-only macro views and are estimates; the
top counts each partition at 9.3 mW (its logic plus the specification's
SRAM estimates).

## Status

Closed: specification, plan and review table (R1 to R11, S1 to S3, P1, P2,
L1 to L5, F1 to F5, and C1 to C11 of the closure review); full RTL of both
levels; the reference model and the bench; constraints for the four modes
at both levels; the partition flow from synthesis to GDS and views, signed
off; the top flow from synthesis to GDS and views, with both sign-off
variants, whose timing, routing and every other check but `macros` pass;
the CI checks with coverage; the own checks (flat timing, targets, scan
shift, four-state reset, BIST on netlists, chain map), `make signoff` and
`make handoff`, run from a clean clone for release 1.0.

Open, in the order we expect to work on them (figures of the thirteenth
and fourteenth passes, [runs/top_thirteenth_pass.rst](runs/top_thirteenth_pass.rst),
[runs/top_fourteenth_pass.rst](runs/top_fourteenth_pass.rst)):

- The macros check: the top is laid out with its own copy of the partition
  abstract without the M6 obstruction (pending row `hrm_top:macros`).
- The partitions' outer west edge: the global route's gcell column over it
  offers M7 across the column but the lower layers only on the 0.23 um
  outside, and the detailed router drops vias from M7 inside the outline
  into the top's obstruction before it clears them (8 of 17 faults at the
  edges after the fifth iteration of top-r20, none left at its 20th). An
  M7 band closed inside those edges before global routing, in a top-only
  stage, is the fix to try.
- The ECO's incremental route can stop on DRT-1231 (a pin with no access
  point) on nets it did not change; the script removes that net's wires
  and starts again, at most four times. The partition's ECO of slice-r15
  needed all four.
- A release from one `make signoff` of the current flow in a clean clone
  has not been run. The fourteenth pass's sign-off runs wrote their
  figures to `runs/signoff.csv` (`record` not applicable: written, not
  compared).
- The flow SDC still times the scan links between partitions and the scan
  enable at the core period, which no sign-off mode does. Hold repair and
  the ECO leave those paths out of setup (`hold_allowance.tcl`,
  `eco.tcl`), so the flow's reports read them far short (-234.4 ps into
  `u_slice3` after top-e12) while sign-off times them at the 5 ns scan
  period. The top's tree stage is not bit-exact from run to run.
- The top's input allowances (`hold_allowance.tcl`) are figures measured
  on one layout (top-e11): the AXI requests hold 38.2 ps less in shift and
  capture than in the flow's func timing, the other inputs 4.1 ps less,
  and flat timing, which picks the port reference among the partitions'
  registers too, 4.8 ps less again. The flow does not compute them, so a
  layout whose clock tree moves those references apart needs them measured
  again; sign-off and flat timing judge each layout.
- The ECO's own counts and lists of endpoints under its aims query
  `find_timing_paths` over the whole design, which in this OpenSTA left out
  the AXI request paths once their minimum delays were set, while a query
  of the `axi_clk` group listed them (probe on top-e11). The hold repair
  itself sees them.
- The bench's `+test=bist` resets the core domain during BIST since
  commit 07b60b3 ([runs/bench_mutants.rst](runs/bench_mutants.rst), run
  bench-7: bench, mutants and coverage on the RTL pass). The sign-off runs
  top-s24 and top-s24s ran the bench of 1e4ec5d, so `gatesim` has not
  run this case on the synthesized and final netlists. No layout of the
  current commits was on the machine to run it on.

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
