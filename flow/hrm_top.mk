FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD ?= build/hrm_top
TOP_OUT := $(abspath $(TOP_BUILD))
TOP_CONFIG := flow/hrm_top/config.mk
TOP_SDC ?= constraints/hrm_top_flow.sdc
SLICE_VIEWS ?= build/hrm_slice/views
SLICE_GDS ?= $(patsubst %/views,%,$(SLICE_VIEWS))/6_final.gds
TOP_ROUTE_THREADS ?= 12
# The ECO's incremental route took 2 h 45 min on 6 threads at 21.6 GB (top-e7).
TOP_ECO_THREADS ?= 10
# The top reads its own copy of the partition abstract (flow/scripts/top_abstract.py).
TOP_SLICE_LEF := $(TOP_OUT)/hrm_slice.lef

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	SDC_FILE=$(TOP_SDC) \
	SLICE_VIEWS=$(SLICE_VIEWS) \
	TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
	SLICE_GDS=$(SLICE_GDS) \
	RESULTS_DIR=$(TOP_OUT) \
	LOG_DIR=$(TOP_OUT)/logs \
	REPORTS_DIR=$(TOP_OUT)/reports \
	OBJECTS_DIR=$(TOP_OUT)/objects \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_STAGE = env time -f '$(2): %e s, %M kB peak' \
	$(TOP_ORFS) NUM_CORES=$(3) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

TOP_RTL := rtl/hrm_pkg.sv $(wildcard rtl/hrm_top*.sv) rtl/hrm_ram_256x32.sv rtl/hrm_mbist_march.sv \
	rtl/hrm_clock_gate.sv rtl/hrm_clock_mux.sv rtl/hrm_reset_sync.sv
# The partition's views count by content, as the sources do (stamps.mk): a
# partition run that writes the same views again reruns nothing here.
TOP_VIEWS := $(TOP_SLICE_LEF) $(call stamp,$(SLICE_VIEWS)/hrm_slice_slow.lib $(SLICE_VIEWS)/hrm_slice_fast.lib)
TOP_SETUP := flow/scripts/setup.tcl flow/common.mk $(TOP_CONFIG) flow/hrm_top/layer_rc.tcl $(TOP_VIEWS)

.PHONY: top-synth top-floorplan top-place top-groute top-image top-early check-floorplan clean-top \
	top-cts top-groute-repair top-route top-eco top-final top-gds top-views top-route-image top-signoff top-signoff-shift top-drc \
	top-power-sources

top-synth: $(TOP_BUILD)/1_synth.odb
top-floorplan: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/5_place.odb
top-groute: $(TOP_BUILD)/6_groute.odb
top-cts: $(TOP_BUILD)/6_1_cts.odb
top-groute-repair: $(TOP_BUILD)/6_2_groute.odb
top-route: $(TOP_BUILD)/6_3_route.odb
top-eco: $(TOP_BUILD)/6_4_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-views: $(TOP_BUILD)/views/hrm_top.lef

# The slice views come from the partition flow.
$(SLICE_VIEWS)/hrm_slice_slow.lib $(SLICE_VIEWS)/hrm_slice_fast.lib: $(SLICE_VIEWS)/hrm_slice.lef

$(TOP_SLICE_LEF): $(call stamp,$(SLICE_VIEWS)/hrm_slice.lef) flow/scripts/top_abstract.py
	mkdir -p $(dir $@)
	python3 flow/scripts/top_abstract.py $(SLICE_VIEWS)/hrm_slice.lef $@

# SYNTHESIS
# The platform flow tracks its sources but not our settings, so its results
# are cleared first. Synthesis maps without SLVT, as the partition does, so
# that SLVT cells come only from timing repair.
$(TOP_BUILD)/1_synth.odb: $(TOP_RTL) $(TOP_SDC) $(TOP_SETUP)
	$(TOP_ORFS) clean_synth
	TMPDIR=/tmp $(TOP_ORFS) NUM_CORES=4 synth DONT_USE_CELLS='$(TOP_DONT_USE) *_ASAP7_75t_SL'
	cp $(TOP_BUILD)/1_2_yosys.v $(TOP_BUILD)/1_synth.v

# FLOORPLAN AND POWER GRID
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.odb flow/scripts/floorplan_top.tcl flow/scripts/pins_top.tcl $(TOP_SETUP)
	$(call TOP_STAGE,flow/scripts/floorplan_top.tcl,2_floorplan,4)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/scripts/pdn_top.tcl $(TOP_SETUP)
	$(call TOP_STAGE,flow/scripts/pdn_top.tcl,3_pdn,4)

# SCAN AND PLACEMENT
# The chains pass the four partitions in the RTL, and the shared scan stage
# adds the top segment from u_slice3's chain outputs to scan_out.
TOP_SCAN := SCAN_IN_FORMAT='u_slice3/scan_out[%d]' SCAN_CLOCK=core_clk \
	SCAN_AVOID_END='*meta_n* *enable_meta_q*'

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/scripts/scan.tcl $(TOP_SETUP)
	$(call TOP_STAGE,flow/scripts/scan.tcl,4_scan,4) $(TOP_SCAN)

$(TOP_BUILD)/4_chains.odb: $(TOP_BUILD)/4_scan.odb flow/scripts/scan_top.tcl $(TOP_SETUP)
	$(call TOP_STAGE,flow/scripts/scan_top.tcl,4_chains,4)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_chains.odb flow/scripts/place_top.tcl $(TOP_SDC) $(TOP_SETUP)
	$(call TOP_STAGE,flow/scripts/place_top.tcl,5_place,8)

# GLOBAL ROUTE, FOR CONGESTION ONLY
$(TOP_BUILD)/6_groute.odb: $(TOP_BUILD)/5_place.odb flow/scripts/groute_top.tcl $(TOP_SETUP)
	$(call TOP_STAGE,flow/scripts/groute_top.tcl,6_groute,8)

# CLOCK TREE AND ROUTING
# These stages load the slow and the fast corner together.
TOP_BACK_END := flow/scripts/setup_corners.tcl flow/common.mk $(TOP_CONFIG) flow/hrm_top/layer_rc.tcl $(TOP_SDC) $(TOP_VIEWS)

$(TOP_BUILD)/6_1_cts.odb: $(TOP_BUILD)/5_place.odb flow/scripts/cts_top.tcl flow/scripts/clock_balance.tcl \
	flow/scripts/hold_allowance.tcl $(TOP_BACK_END)
	$(call TOP_STAGE,flow/scripts/cts_top.tcl,6_1_cts,6)
	$(call TOP_STAGE,flow/scripts/cell_report.tcl,6_1_cells,4) STAGE_DB=6_1_cts.odb

$(TOP_BUILD)/6_2_groute.odb: $(TOP_BUILD)/6_1_cts.odb flow/scripts/groute_repair_top.tcl flow/scripts/clock_balance.tcl \
	flow/scripts/hold_allowance.tcl $(TOP_BACK_END)
	$(call TOP_STAGE,flow/scripts/groute_repair_top.tcl,6_2_groute,6)
	$(call TOP_STAGE,flow/scripts/cell_report.tcl,6_2_cells,4) STAGE_DB=6_2_groute.odb

$(TOP_BUILD)/6_3_route.odb: $(TOP_BUILD)/6_2_groute.odb flow/scripts/route_top.tcl flow/scripts/route.tcl $(TOP_BACK_END)
	$(call TOP_STAGE,flow/scripts/route_top.tcl,6_3_route,$(TOP_ROUTE_THREADS)) ROUTE_END_ITER=30

# ECO ROUND
# As in the partition, the last setup and hold misses of the routed database
# are repaired in place. With nothing to repair the database is written
# unchanged.
# The top's threshold swaps run while up to 1,000 endpoints lie under the
# setup aim, in up to four rounds of the worst 100 each: on the routed top of
# top-r20, with the SDC read after the extraction, 651 endpoints lay under
# the 30 ps aim and 80 below zero, most of them u_launch/active_q behind the
# fan-out of u_launch/head_bank (-39.9 ps); with the earlier limit of 300 the
# swaps did not run at all.
# The top's round repairs on the routed database as the partition's does. It
# aims setup 30 ps above zero, since sign-off extracts the wires itself and
# read the lane bits 3.2 ps short where the stage saw them met (top-s13). It
# judges hold with the test modes' allowances, as global route does, and
# with the allowances of the top's input paths for the test modes and for
# flat timing (HOLD_INPUT_ALLOWANCES, hold_allowance.tcl), takes hold buffers
# on missing paths a delay step down where the hold through them allows it,
# and repairs slew on the routed wires (42 misses at SS in top-s13).
$(TOP_BUILD)/6_4_eco.odb: $(TOP_BUILD)/6_3_route.odb flow/scripts/eco.tcl flow/scripts/net_names.tcl \
	flow/scripts/hold_allowance.tcl $(TOP_BACK_END)
	$(call TOP_STAGE,flow/scripts/eco.tcl,6_4_eco,$(TOP_ECO_THREADS)) ECO_SWAP_ENDPOINTS=1000 ECO_SWAP_ROUNDS=4 \
	  ECO_ROUTE_END_ITER=30 ECO_REPAIR=1 ECO_SETUP_MARGIN=30 ECO_HOLD_ALLOWANCE=1 ECO_REPAIR_DESIGN=1 ECO_HOLD_CELL_STEPS=1 \
	  HOLD_INPUT_ALLOWANCES=1
	$(call TOP_STAGE,flow/scripts/net_names.tcl,6_4_names,4)

# FILL, NETLIST AND GDS
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_4_eco.odb flow/scripts/final.tcl $(TOP_BACK_END)
	$(call TOP_STAGE,flow/scripts/final.tcl,6_final,6)
	$(call TOP_STAGE,flow/scripts/cell_report.tcl,6_final_cells,4) STAGE_DB=6_final.odb

# The kit's cell layouts and the partition GDS are merged with the DEF. The
# fake SRAMs have no layout and stay empty. The merge adds the partition's
# cells to top cells of the same name, so the partition's own drawing of each
# shared cell is restored afterwards to keep it as in its library.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(SLICE_GDS) flow/scripts/partition_cells.py flow/scripts/wire_ends.py
	env time -f '6_gds: %e s, %M kB peak' $(TOP_ORFS) do-gds
	klayout -zz -r flow/scripts/partition_cells.py -rd gds=$@ -rd partition=$(SLICE_GDS)
	klayout -zz -r flow/scripts/wire_ends.py -rd gds=$@

top-route-image: $(TOP_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(call TOP_STAGE,flow/scripts/image.tcl,6_image,4) STAGE_DB=6_final.odb IMAGE_PIXELS=1600 OR_ARGS=-gui

# The IR sources follow the die outline, so the sign-off configuration reads
# a committed copy, which this target renews after a floorplan change.
top-power-sources: $(TOP_BUILD)/3_pdn.odb
	( echo "# Generated by make top-power-sources from the bump points that flow/scripts/pdn_top.tcl writes."; \
	  echo "[power]"; cat $(TOP_BUILD)/power_sources.toml ) > signoff/hrm_top.power.toml

# TOP_RECORD=--record writes the run's figures to runs/signoff.csv, for a
# layout that is kept; the file is then committed.
TOP_RECORD ?=

top-signoff: $(TOP_BUILD)/6_final.gds
	signoff run signoff/hrm_top.toml --out $(TOP_BUILD)/signoff -j 8 $(TOP_RECORD)

top-signoff-shift: $(TOP_BUILD)/6_final.gds
	signoff run signoff/hrm_top.toml --out $(TOP_BUILD)/signoff-shift -j 8 $(SHIFT_WORKLOAD) $(TOP_RECORD)

# The DRC deck alone, in a folder of its own; the full sign-off runs it too.
top-drc: $(TOP_BUILD)/6_final.gds
	signoff run signoff/hrm_top.toml --only drc --out $(TOP_BUILD)/signoff-drc -j 4

# HAND-OFF VIEWS
# One session a corner, as for the partition.
$(TOP_BUILD)/views/hrm_top.lef: $(TOP_BUILD)/6_final.odb flow/scripts/views.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call TOP_STAGE,flow/scripts/views.tcl,7_views_slow,4) FLOW_CORNER=slow
	$(call TOP_STAGE,flow/scripts/views.tcl,7_views_fast,4) FLOW_CORNER=fast
	$(call TOP_STAGE,flow/scripts/views.tcl,7_views_typical,4) FLOW_CORNER=typical

top-image: $(TOP_BUILD)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(call TOP_STAGE,flow/scripts/image.tcl,5_image,4) STAGE_DB=5_place.odb IMAGE_PIXELS=1600 OR_ARGS=-gui

# CHECKS
check-floorplan: $(TOP_BUILD)/5_place.odb $(SLICE_BUILD)/5_place.odb
	TOP_DB=$(TOP_BUILD)/5_place.odb SLICE_DB=$(SLICE_BUILD)/5_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl

top-early: $(TOP_BUILD)/1_synth.odb
	signoff run signoff/hrm_top.toml --early $(TOP_BUILD)/1_synth.v --out $(TOP_BUILD)/early

clean-top:
	rm -rf $(TOP_BUILD)
